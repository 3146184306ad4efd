Hornby-CDR interface specification
==================================

Hornby-CDR is seen by the chip through its sample inputs, its recovered-bit outputs, and two 32-bit
valid/ready streams that carry command and status packets. Each of the four partitions is seen by the top
through its sample and recovered-bit ports and two internal buses, ``cfg_`` for lane registers and ``hs_``
for histogram access. This document specifies everything that can be observed at those ports. The function
behind them is given in the Hornby-CDR specification.

A transfer on a valid/ready stream takes place at a rising clock edge at which both valid and ready are 1.
The block holds ``sts_valid`` and ``sts_data`` unchanged from the cycle in which it raises ``sts_valid``
until the transfer, unless a reset intervenes. It does not require the controller to hold ``cmd_valid``.
All ports are sampled and driven on the rising edge of the clock named for them.

Top-level ports
---------------

Lane n (0 to 15) uses ``smp_data[16n+15:16n]``, ``rec_bits[4n+3:4n]``, ``rec_count[3n+2:3n]`` and
``rec_lock[n]``. Scan bits 8q to 8q+7 serve partition q, and bits 32 to 35 the top's own chains.

.. list-table:: Ports of ``hornby_cdr``
   :header-rows: 1
   :widths: 22 8 10 20 40

   * - Port
     - Dir
     - Edge
     - Clock and budget
     - Function
   * - ``smp_data[255:0]``
     - in
     - west
     - ``clk_core``, input 2.8 ns
     - 16 sample words, bit 0 of each word earliest
   * - ``rec_bits[63:0]``
     - out
     - east
     - ``clk_core``, output 3.4 ns
     - recovered bits, bit 0 of each lane's field earliest, unused bits 0
   * - ``rec_count[47:0]``
     - out
     - east
     - ``clk_core``, output 3.4 ns
     - number of valid recovered bits of each lane, 0 to 4
   * - ``rec_lock[15:0]``
     - out
     - east
     - ``clk_core``, output 3.4 ns
     - lock flag of each lane
   * - ``cmd_data[31:0]``
     - in
     - south
     - ``clk_ctrl``, input 4.5 ns
     - command word
   * - ``cmd_valid``
     - in
     - south
     - ``clk_ctrl``, input 4.5 ns
     - command word valid
   * - ``cmd_ready``
     - out
     - south
     - ``clk_ctrl``, output 4.5 ns
     - command word accepted
   * - ``sts_data[31:0]``
     - out
     - south
     - ``clk_ctrl``, output 4.5 ns
     - status word
   * - ``sts_valid``
     - out
     - south
     - ``clk_ctrl``, output 4.5 ns
     - status word valid
   * - ``sts_ready``
     - in
     - south
     - ``clk_ctrl``, input 4.5 ns
     - status word accepted
   * - ``clk_core``
     - in
     - south
     - 133 MHz
     - core clock
   * - ``clk_ctrl``
     - in
     - south
     - 100 MHz
     - control clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - south
     - asynchronous
     - core reset, active low
   * - ``rst_ctrl_n``
     - in
     - south
     - asynchronous
     - control reset, active low
   * - ``scan_en``
     - in
     - south
     - 40 ns in ``shift``
     - scan shift enable
   * - ``test_mode``
     - in
     - south
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_in[35:0]``
     - in
     - south
     - 40 ns in ``shift``
     - scan chain inputs
   * - ``scan_out[35:0]``
     - out
     - south
     - 40 ns in ``shift``
     - scan chain outputs

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1, both clocks run at
40 ns, and the scan ports are timed at half the period each way. While ``scan_en`` is 0 the chains do not
shift, ``scan_in`` has no effect, and ``scan_out`` shows the last flop of each chain, whose value is not
specified. The chains are stitched after placement, so ``scan_out`` is 0 in the RTL and in the synthesized
netlist. The same holds for the partition's scan ports.

Recovered bits
~~~~~~~~~~~~~~

The ``rec_*`` outputs of a lane change once per ``clk_core`` cycle and carry the result of the word that was
at ``smp_data`` six cycles before. ``rec_count`` gives how many of the four bits are valid. While a lane is
disabled, and after it is enabled until its first word reaches the output, its ``rec_bits``, ``rec_count``
and ``rec_lock`` are 0. A lane that is enabled but not yet aligned to an edge gives a count of 0. The word
in which a lane aligns and the word before it carry ``rec_lock`` = 0.

Partition ports
---------------

Lane n of a partition (0 to 3) uses ``smp_data[16n+15:16n]``, ``rec_bits[4n+3:4n]``, ``rec_count[3n+2:3n]``
and ``rec_lock[n]``. Every ``cfg_`` and ``hs_`` input and output is registered inside the partition next to
its pin.

.. list-table:: Ports of ``cdr_quad``
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Edge
     - Function
   * - ``smp_data[63:0]``
     - in
     - west
     - sample words of the four lanes
   * - ``rec_bits[15:0]``
     - out
     - east
     - recovered bits
   * - ``rec_count[11:0]``
     - out
     - east
     - recovered bit counts
   * - ``rec_lock[3:0]``
     - out
     - east
     - lock flags
   * - ``cfg_valid``
     - in
     - east
     - register request, one cycle
   * - ``cfg_write``
     - in
     - east
     - 1 for a write, 0 for a read
   * - ``cfg_lane[1:0]``
     - in
     - east
     - lane in the partition
   * - ``cfg_addr[3:0]``
     - in
     - east
     - lane register
   * - ``cfg_wdata[31:0]``
     - in
     - east
     - write data
   * - ``cfg_rvalid``
     - out
     - east
     - read data valid, one cycle
   * - ``cfg_rdata[31:0]``
     - out
     - east
     - read data
   * - ``hs_freeze[3:0]``
     - in
     - east
     - freeze of each lane's histogram, a level
   * - ``hs_read``
     - in
     - east
     - histogram read request, one cycle
   * - ``hs_lane[1:0]``
     - in
     - east
     - lane to read
   * - ``hs_addr[7:0]``
     - in
     - east
     - bin to read
   * - ``hs_valid``
     - out
     - east
     - histogram data valid, one cycle
   * - ``hs_data[15:0]``
     - out
     - east
     - bin count
   * - ``clk_core``
     - in
     - east
     - core clock
   * - ``rst_n``
     - in
     - east
     - synchronized core reset, active low
   * - ``scan_en``
     - in
     - east
     - scan shift enable
   * - ``test_mode``
     - in
     - east
     - test mode
   * - ``scan_in[7:0]``
     - in
     - east
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - east
     - scan chain outputs

Configuration bus
~~~~~~~~~~~~~~~~~

The top drives ``cfg_valid`` for one cycle together with ``cfg_write``, ``cfg_lane``, ``cfg_addr`` and
``cfg_wdata``. One request can be issued in every cycle, back to back. A write takes effect in the lane in
time for a read issued in the next cycle to return the new value. A read issued in port cycle t returns
``cfg_rvalid`` = 1 with ``cfg_rdata`` for exactly one cycle, in port cycle t+3 (``CFG_LATENCY``). Writes get
no response. Requests take effect in the order they are issued.

A write issued in port cycle t reaches the lane's register in cycle t+2, and the field holds its new value
from cycle t+3. The datapath uses it as follows.

.. list-table:: Cycle from which a write issued in port cycle t acts
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Action
   * - ``CTRL`` enable = 1
     - the clock gate opens for cycle t+3, and the first word is the one at the sample port in cycle t+3
   * - ``CTRL`` enable = 0
     - the last gated edge ends cycle t+2. Words whose stage-2 cycle is t+3 or later are not counted, and the
       output register holds 0 from cycle t+4.
   * - ``CTRL.clear``, ``BIN_SHIFT``
     - the clear runs from cycle t+3 (specification, section Clear), and words whose stage-2 cycle is t+3 or
       later use the new k
   * - ``PERIOD``
     - words whose stage-2 cycle is t+3 or later use the new P, and ``align`` is 1 from cycle t+3, so a
       correction computed in cycle t+2 is dropped
   * - ``LOOP_GAIN``
     - the loop filter's stage-3 update in cycle t+3 or later uses the new value, from the word at the sample
       port in cycle t on
   * - ``LOCK_THRESHOLD``, ``LOCK_TIMEOUT``
     - the lock detector's stage-3 update in cycle t+2 or later uses the new value, from the word at the sample
       port in cycle t-1 on, because the detector compares the window mean and ``quiet`` with the field one
       cycle after the update's registers load

Histogram bus
~~~~~~~~~~~~~

``hs_freeze[n]`` is a level that freezes the histogram of lane n. ``hs_read`` is a one-cycle request with
``hs_lane`` and ``hs_addr``. A read issued in port cycle t returns ``hs_valid`` = 1 with ``hs_data`` for
exactly one cycle, in port cycle t+5 (``HS_LATENCY``). One read can be issued in every cycle, back to back.
Each read of a frozen lane returns the bin's count and clears the bin, which is written to 0 two cycles
after its SRAM read.

.. list-table:: Freeze timing at the partition port
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Cycles
     - Rule
   * - ``FREEZE_DRAIN``
     - 6
     - at least this many cycles from the first cycle of ``hs_freeze[n]`` = 1 to the first ``hs_read`` of
       lane n
   * - release
     - 3
     - at least this many cycles from the last ``hs_read`` of lane n to the first cycle of
       ``hs_freeze[n]`` = 0

The drain wait lets the updates already issued complete, so the first read sees every count. The release
wait lets the last bin's clear complete before counting starts again. The fall of ``hs_freeze`` clears the
lane's ``hist_sat``, and so does the start of every histogram clear.

Command packets
---------------

A command packet starts with a header word, followed by its data words. Commands execute in order of
arrival. With nothing ahead of it, a command's ``cfg_`` request is at the partition port from the seventh
``clk_core`` edge after the ``clk_ctrl`` edge that accepts its last word (the eighth for a ``READ``), and its
response header is offered on ``sts_data`` from the eighth or ninth ``clk_ctrl`` edge after that acceptance.
A synchronizer that resolves a change late adds one edge to either.

.. list-table:: Command header
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [31:24]
     - marker
     - 0xA5
   * - [23:20]
     - opcode
     - see below
   * - [19:16]
     - lane
     - lane 0 to 15, ignored by top register operations
   * - [15:12]
     - reg
     - first register
   * - [11:8]
     - count
     - number of registers less one (1 to 16 registers)
   * - [7:0]
     - reserved
     - 0

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 15 15 60

   * - Code
     - Name
     - Data words
     - Action
   * - 0x1
     - ``WRITE``
     - count + 1
     - data word i is written to register (reg + i) mod 16 of the lane
   * - 0x2
     - ``READ``
     - 0
     - registers (reg + i) mod 16 of the lane, for i = 0 to count, are read and returned in a ``READ_DATA``
       packet
   * - 0x3
     - ``RESCAN``
     - 1
     - a rescan of the lanes set in bits [15:0] of the data word, with count 0
   * - 0x4
     - ``STATUS``
     - 0
     - a ``STATUS`` packet is returned
   * - 0x5
     - ``GWRITE``
     - count + 1
     - like ``WRITE``, to top registers
   * - 0x6
     - ``GREAD``
     - 0
     - like ``READ``, from top registers, returned in a ``READ_DATA`` packet

A word taken where a header is expected is dropped and counted in ``DROPPED`` unless it has the marker
0xA5, a known opcode and 0 in bits [7:0]. A ``RESCAN`` header with a count other than 0 is dropped in the
same way. Dropping continues word by word until a valid header arrives. Data words are taken as data
whatever their value, so a data word that looks like a header is still data.

Status packets
--------------

.. list-table:: Status header
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [31:24]
     - marker
     - 0x5A
   * - [23:20]
     - type
     - see below
   * - [19:16]
     - lane
     - lane of a ``READ_DATA`` packet of a ``READ``, else 0
   * - [15:12]
     - reg
     - first register of a ``READ_DATA`` packet, else 0
   * - [11:8]
     - count
     - number of data words less one, 0 for a packet with one data word or none
   * - [7:0]
     - sequence
     - number of the packet, incremented by one for each packet and wrapping at 255

.. list-table:: Status packet types
   :header-rows: 1
   :widths: 10 18 12 60

   * - Type
     - Name
     - Data words
     - Contents
   * - 0x1
     - ``READ_DATA``
     - count + 1
     - the registers read, in the order in which they were read
   * - 0x2
     - ``RESCAN_DONE``
     - 1
     - [15:0] lanes seeded, [31:16] lanes with no estimate, of this rescan
   * - 0x3
     - ``STATUS``
     - 1
     - [15:0] lock of each lane, [16] rescan busy, [23:17] 0, [31:24] low eight bits of ``DROPPED``
   * - 0x4
     - ``RESET``
     - 0
     - sent once after each reset of either domain, with sequence 0

The words of a packet are never interleaved with those of another. A packet is started whenever the
packer is free, and when more than one is waiting, ``RESET`` goes first, then ``RESCAN_DONE``, then the
executor's response. A ``RESCAN_DONE`` can therefore pass a ``READ_DATA`` or ``STATUS`` packet whose
command was executed earlier but whose header had not yet been queued. Responses to commands always leave
in command order. A ``STATUS`` packet reports the lock flags one cycle old and the rescan as busy from the
start of the rescan to its end. A ``GREAD`` reads each top register in the cycle after the previous word of its
``READ_DATA`` packet, the header first, is queued, so ``RESCAN_RESULT`` can already hold a rescan whose
``RESCAN_DONE`` follows that packet.

Top registers
-------------

Top registers are reached with ``GWRITE`` and ``GREAD``. Registers not listed read 0 and ignore writes.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 8 22 10 60

   * - Reg
     - Name
     - Access
     - Fields (reset value)
   * - 0
     - ``SEARCH_THRESHOLD``
     - rw
     - [15:0] count that a bin of a peak must exceed; a quarter of it starts a run (16)
   * - 1
     - ``SEARCH_MIN_COUNT``
     - rw
     - [19:0] total of a peak's window that at least one peak must reach for a valid estimate (64)
   * - 2
     - ``SEARCH_TOLERANCE``
     - rw
     - [11:0] tolerance of a multiple, as a fraction of the unit interval with 12 fraction bits (0x200,
       0.125)
   * - 3
     - ``RESCAN_RESULT``
     - ro
     - [15:0] lanes seeded, [31:16] lanes with no estimate, of the last rescan (0)
   * - 5
     - ``DROPPED``
     - rw
     - [15:0] dropped header words, saturating (0). Any write clears it.

Lane registers
--------------

Lane registers are reached with ``WRITE`` and ``READ`` at the top, and over the ``cfg_`` bus at the
partition. They run on the ungated clock, so they can be read and written while the lane is disabled.

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 8 20 8 64

   * - Addr
     - Name
     - Access
     - Fields (reset value)
   * - 0
     - ``CTRL``
     - rw
     - [0] enable (0). [1] clear (0), a write of 1 starts a histogram clear, and it reads as ``clearing``.
   * - 1
     - ``BIN_SHIFT``
     - rw
     - [2:0] k (0). Every write starts a histogram clear.
   * - 2
     - ``LOOP_GAIN``
     - rw
     - [3:0] KP (3), [11:8] KI (10), so the register resets to 0x0A03
   * - 3
     - ``PERIOD``
     - rw
     - [26:0] P, u15.12 (16.0). A write loads P and sets ``align``, and a value below 4.0 loads 4.0. A read
       returns the current P.
   * - 4
     - ``PHASE``
     - ro
     - [27:0] C (0)
   * - 5
     - ``LOCK_THRESHOLD``
     - rw
     - [15:0] mean phase error below which the lane locks, in samples with 12 fraction bits (0x0800)
   * - 6
     - ``LOCK_TIMEOUT``
     - rw
     - [15:0] recovered bits without an edge before lock drops (64)
   * - 7
     - ``STATUS``
     - ro
     - [0] lock, [1] ``hist_sat``, [2] ``clearing``, [3] ``align``, [4] enable
   * - 8
     - ``LIMITS``
     - rw
     - [15:0] count of limited corrections, saturating (0). Any write clears it.
   * - 9 to 15
     -
     - ro
     - read 0, writes ignored

Fields not listed read 0 and ignore writes.

Shared resources
----------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table:: Conflicts and their outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - executor and search engine on one partition's ``cfg_`` bus
     - ``cfg_arbiter`` grants the bus to one request per cycle, the engine first. A waiting request is issued
       once the bus is free, and requests take effect in the order they are granted.
   * - software ``PERIOD`` write and a seed of the same lane
     - the one granted later stays. A seed granted after a software write replaces it, and a software write
       granted after a seed replaces the seed.
   * - register read or write of a lane that is being scanned or seeded
     - executed normally, without waiting for the scan
   * - ``BIN_SHIFT`` write or ``CTRL.clear`` to a lane that is being scanned
     - the histogram is cleared, and every read issued while the clear runs returns 0. The engine converts
       the centroids with the k it took from its shadow when it started reading the lane.
   * - ``CTRL`` write of enable = 0 to a lane that is being scanned
     - the scan completes and any seed is written. The lane uses the seed once it is enabled again.
   * - ``RESCAN`` command while a rescan runs
     - the executor holds it, and the commands behind it, until the running rescan has ended and its
       ``RESCAN_DONE`` has been queued. It then runs in full, and its ``RESCAN_DONE`` follows the first one.
   * - ``GWRITE`` of a search setting while a rescan runs
     - the running rescan keeps the settings it captured at its start, and the new value applies from the
       next rescan
   * - ``CTRL`` write of enable = 1 to a lane of the mask that the engine has already passed
     - the lane is not scanned by the running rescan
   * - ``GWRITE`` of ``DROPPED`` in the cycle in which a header word is dropped
     - the count becomes 1
   * - write of ``LIMITS`` in the cycle in which a word is limited
     - the count becomes 0
   * - ``READ``, ``GREAD`` or ``STATUS`` response while ``sts_ready`` is 0
     - the packet waits. The executor takes no further command while a response it must send cannot be
       queued, so ``cmd_ready`` falls once the command FIFO is full. Nothing is lost.
   * - end of a rescan while ``sts_ready`` is 0
     - ``RESCAN_DONE`` waits and is sent in the order given in Status packets. Nothing is lost.
   * - histogram update and the start of a freeze
     - an update issued before the freeze completes before the first read allowed by ``FREEZE_DRAIN``.
       No update is issued while the lane is frozen.
   * - histogram update after a freeze ends
     - forwarding holds no value from before the freeze, so the first updates after it count from the
       cleared bins
   * - two updates of one bin in consecutive cycles
     - the second uses the forwarded count of the first. Counts are never lost.
   * - search read and the clear of the same bin
     - the clear is written on port A two cycles after the read on port B, never in the same cycle
   * - ``hs_read`` to a lane whose ``hs_freeze`` is 0
     - ``hs_valid`` is returned with ``hs_data`` = 0. The SRAM is neither read nor cleared.
   * - ``hs_read`` to a lane that is clearing
     - ``hs_valid`` is returned with ``hs_data`` = 0. The bin is not read, and the clear runs on undisturbed.
   * - histogram clear requested during a clear
     - the clear restarts from bin 0

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and may be asserted at any time, alone or together,
including in the middle of a packet on either stream. ``rst_ctrl_n`` acts at once on the control side and
reaches the core side only as a synchronous clear at a request boundary. ``rst_core_n`` reaches the control
side through a synchronizer, which closes the ports at a ``clk_ctrl`` edge, and the core domain is reset only
once they are closed. ``clk_ctrl`` must therefore run for a core reset to act while ``rst_ctrl_n`` is high,
and ``rst_core_n`` must stay low for at least five ``clk_ctrl`` cycles. While ``rst_ctrl_n`` is low, or in
``test_mode``, a core reset acts at once. The releases are synchronous inside the block.

In ``test_mode`` the pin resets the core domain's registers directly, so a core reset also acts while
``clk_core`` is stopped. Every core register with a reset value then holds it, and so does every lane's loop
state: its phase, its correction and its ``LIMITS`` count start from their reset values when the lane is
next enabled, exactly as after a reset with ``clk_core`` running. The histogram clear that follows the
release starts at the first ``clk_core`` edge. The testbench's ``test_mode`` run checks this with a lane
that corrects in every word when the clock stops.

The command and status streams are not used in ``test_mode``. A core reset in ``test_mode`` bypasses the
handshake that empties both sides of the FIFOs, so ``rst_ctrl_n`` must be applied after it, before the next
command.

.. list-table:: Reset timing, counted in clock edges from the event to the edge after which the port shows
   the new value
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Time
   * - ``cmd_ready`` and ``sts_valid`` low after ``rst_core_n`` falls
     - the third ``clk_ctrl`` edge, or the fourth where the synchronizer resolves a change late
   * - ``rec_bits``, ``rec_count`` and ``rec_lock`` 0 after ``rst_core_n`` falls
     - from the sixth ``clk_core`` edge
   * - ``cmd_ready`` back after the last release
     - 9 to 12 ``clk_ctrl`` edges: 9 or 10 after a release of ``rst_core_n`` alone, 11 or 12 where
       ``rst_ctrl_n`` is released last, since its own reset synchronizer adds two edges. A synchronizer that
       resolves a change late adds one more.

.. list-table:: Ports during and after a reset of one domain
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - At the ports
     - First transfer
   * - ``rst_core_n``
     - ``cmd_ready`` and ``sts_valid`` fall within four ``clk_ctrl`` cycles, and the reset then acts. Command
       words taken in those cycles are discarded with their packets. Every lane is reset and disabled, so
       its ``rec_*`` outputs are 0, and a rescan in progress is abandoned without a ``RESCAN_DONE``. The
       histograms are cleared in the 256 cycles after the release. Packets being received or sent are
       discarded, and so is a ``RESCAN_DONE`` that has not been sent in full.
     - ``cmd_ready`` rises once the handshake between the domains has completed, four synchronizer
       crossings and two ``clk_ctrl`` cycles after the release (see the timing above). A command word is accepted in the first cycle in
       which ``cmd_ready`` is 1, and a ``RESET`` packet is offered on the status stream.
   * - ``rst_ctrl_n``
     - ``cmd_ready`` and ``sts_valid`` are 0. The lanes, their registers and histograms, and a running rescan
       with its seed writes are unaffected, so the ``rec_*`` outputs continue. Packets being received or
       sent are discarded, and a multi-word write stops at a register boundary.
     - as for ``rst_core_n``. A ``RESCAN_DONE`` that had not left ``sts_data`` in full, or whose rescan ends
       during the reset, follows the ``RESET`` packet. One that had left in full is not sent again.
   * - partition ``rst_n``
     - The ``cfg_`` and ``hs_`` inputs are ignored and no response is given. The ``rec_*`` outputs are 0.
     - Requests are accepted from the third cycle after ``rst_n`` rises, when the local reset pipeline has
       released. The top issues none earlier.

A status packet cut by a reset is not resent, apart from a ``RESCAN_DONE`` cut by ``rst_ctrl_n``. The controller recognizes the
``RESET`` packet by its marker and type and discards any packet that was cut.

The core reset acts, and the ``rec_*`` outputs of every lane become 0, only once ``cmd_ready`` and
``sts_valid`` are 0, and both stay 0 until the last release. This holds also when ``rst_core_n`` falls
while the ports are about to reopen after a reset of either domain. If it falls two ``clk_ctrl`` cycles
or more before ``cmd_ready`` would rise, the ports stay closed. If it falls later, they open and close
again within four ``clk_ctrl`` cycles of the fall, as for a core reset at any other time, and command words
taken in that time are discarded. A ``RESET`` packet offered before they close belongs to the earlier reset,
and another follows the release.
