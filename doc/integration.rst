Hornby-CDR integration notes
============================

.. |run| replace:: eighteenth pass (a clean build, stage inputs of commit 04f3e70 and records of commit
   52a6427, run record Eighteenth pass: the search's runs at every k, and the release build)
.. |ir run| replace:: power and IR runs of the eighteenth pass's top (make ir-corners)

Hornby-CDR is delivered to the chip as one hard block, ``hornby_cdr``, 3,337.92 x 1,666.98 um on IHP SG13G2. It
contains four instances of the lane partition ``cdr_quad`` in strips along its west side, and a column on its east
side for the top's own logic (the rate search engine and the command and status interface). Samples enter on the
west edge and recovered bits leave on the east edge. The streams, clocks, resets and scan ports are on the south
edge under the column. The function, floorplan and physical rules are specified in the Hornby-CDR specification,
and every port, packet and register in the Hornby-CDR interface specification.

The |run| built both levels with ``make -j2 signoff``, after the top's figures had been recorded with ``--record``.
Both levels passed sign-off, the partition on 29 checks and the top on 30, and both levels' release runs (``signoff
run --release``, 30 and 31 checks against the locked limits) passed too. Every one of the project's own checks
passed, flat timing in both modes at both corners included. The clock-layer check found none of the top's 194 clock
trunks below Metal5 and none of the partition's 178 below Metal4. This build is release 1.4. The hand-off views,
the power and IR runs at the other corners and the figures below come from the same build. The items left unchecked
are listed under What was not checked. Every measured figure names its run in its table title or sentence. Figures
that rest on the SRAM's typical-only power model or on its abstract are marked as estimates.

The measured figures of the |run| are generated. ``scripts/integration_figures.py`` prints each of them, in the
form used here, from the run's build folder (``make integration-figures FIGURES_BUILD=<folder>``). It reads the
sign-off reports, the final databases, the project's own check reports and the hand-off views, and it ends on a
FAIL line when a report, section or value is missing or cannot be read. The late clock arrival at the partition
pins is in no report, so the script times the top's sign-off layout for it with the run's parasitics and
constraints.

Release 1.4
-----------

Release 1.4 lays out both levels again from RTL that changes the rate search engine and fixes three faults of
release 1.3 (design review, sections Review of release 1.3 and Faults found by verification from the
specification). At every k the search takes a lane's peaks as runs of bins instead of five-bin windows when the
lane's first window peak lies at bin 8 or above, leaves out a run cut by bin 255 where a peak came before it, fits
one peak of each multiple with each weighted four times the one below it, and doubles its tolerance across
spacings of two unit intervals or more (specification, sections Peaks, Unit interval and Rated baud rate).

.. list-table:: Changes at the ports and in the register map in release 1.4
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - ports of ``hornby_cdr`` and ``cdr_quad``
     - none
   * - ``SEARCH_THRESHOLD``
     - a peak is a run of bins that starts above a quarter of the setting and holds a bin above it, at every
       k where the lane's first window peak lies at bin 8 or above, instead of a five-bin window around a bin
       above the setting at k = 0 to 6
   * - ``SEARCH_MIN_COUNT``
     - compared with the total of a run wherever runs are the peaks, instead of the five-bin total at k = 0
       to 6 (interface specification, section Top registers)
   * - ``SEARCH_TOLERANCE``
     - doubled, up to 0x400, for spacings of two unit intervals or more; a setting above 0x400 is used as set
   * - ``BIN_SHIFT``
     - software should place the unit interval at 9 to 25 bins, or at 8 to 25 bins at k = 0, instead of 8 to 25
       bins at every k
   * - ``RESCAN``
     - a rescan of 16 lanes takes at most 6,899 cycles instead of 5,491
   * - ``RESCAN_DONE``
     - one that had not left ``sts_data`` in full when ``rst_ctrl_n`` fell follows the ``RESET`` packet
   * - ``STATUS`` of a lane
     - lock reads 0 from the cycle after an alignment, also while the lane is disabled
   * - other registers and packets
     - none
   * - partition origins
     - x = 45.60 um instead of 54.72 um; the strips keep their pitch and height
   * - partition and top views
     - written from the new layouts of both levels

Placement of the partitions
---------------------------

The four partitions are instances of one abstract, stacked from the south with ``u_quad0`` lowest, all in
orientation R0, 20 um apart. At both levels the Metal1 to Metal5 tracks start at the level's origin with a pitch
of 0.48 um across and 0.42 um up, and the TopMetal1 tracks start at 1.64 um with a pitch of 2.28 um. The rows of
the top are 3.78 um high from its core edge at y = 26.46 um. The partition pitch is 408.24 um, which is 27 times
15.12 um, or 108 rows and 972 Metal5 tracks. The x origin of 45.60 um is 95 sites and 20 TopMetal1 pitches. Every
instance therefore sees the top's rows, tracks and reserved band at the same phase, and one abstract serves all
four. The derivation of the pitch and the outline is in the specification, section Floorplan.

.. list-table:: Partition instances as built, |run|
   :header-rows: 1
   :widths: 25 25 30 20

   * - Instance
     - Lanes
     - Origin (um)
     - Orientation
   * - ``u_quad0``
     - 0 to 3
     - (45.60, 26.46)
     - R0
   * - ``u_quad1``
     - 4 to 7
     - (45.60, 434.70)
     - R0
   * - ``u_quad2``
     - 8 to 11
     - (45.60, 842.94)
     - R0
   * - ``u_quad3``
     - 12 to 15
     - (45.60, 1,251.18)
     - R0

The partition is 2,836.32 x 388.24 um. Its signal pins are on Metal3, the samples on its west edge and every
other signal on its east edge, and its supply pins are vertical TopMetal1 straps. Its abstract obstructs Metal1
to TopMetal1 across its whole width from 1.535 to 382.345 um above its origin, its reserved band included. The top
therefore routes signals in the channels and the column, and crosses a partition on TopMetal2 alone, which
carries supply straps. The channels and the gaps to the buffer column (10.88 um) and to the top's column
(10 um) hold no cells.

The block's own tracks start at its origin in the same way. An origin at a multiple of 9.12 um in x (19 sites,
four pitches of the vertical TopMetal1) and of 3.78 um in y (one row, nine Metal5 tracks) keeps the block in
phase with a chip grid that starts at the chip's origin with the same offsets.

.. list-table:: Signal pins of ``hornby_cdr`` as built, |run|
   :header-rows: 1
   :widths: 10 10 8 28 44

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - west
     - Metal3
     - 256
     - y = 191.94 to 1,469.58
     - ``smp_data``, each partition's 64 level with its own sample pins
   * - east
     - Metal3
     - 128
     - y = 286.02 to 1,501.92
     - ``rec_bits``, ``rec_count``, ``rec_lock``, each partition's 32 level with its own pins, those of
       ``u_quad3`` moved down to end 5 um below the keep-out
   * - south
     - Metal2
     - 146
     - x = 2,892.48 to 3,031.68
     - ``cmd_*``, ``sts_*``, ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Port budgets
------------

A budget is the maximum delay outside a level, counted from the mean clock arrival at that level's own port
registers, and every minimum delay is 0. The partition's budgets exceed the top's by what the top spends between
its ports and the partition's pins (port buffers, the wire across the column, and the alignment of the clocks of
the two levels), as the specification derives in section Port budgets. In ``shift`` every port of both levels has
half of the 40 ns period each way. The slacks are the worst of each group in ``func`` at the slow corner, from the
whole sign-off run of each level.

.. list-table:: Port budgets and worst setup slack, |run|
   :header-rows: 1
   :widths: 26 16 16 21 21

   * - Ports
     - Top, at the die edge
     - Partition, at its pins
     - Slack at the partition pins
     - Slack at the top's ports
   * - ``smp_data``, in
     - 2.8 ns
     - 3.1 ns
     - +2.309 ns
     - +2.517 ns
   * - ``rec_bits``, ``rec_count``, ``rec_lock``, out
     - 3.4 ns
     - 4.5 ns
     - +1.688 ns
     - +1.873 ns
   * - ``cfg_*``, ``hs_*``, in and out
     - inside the block
     - 5.0 ns each way
     - +0.462 ns in (``hs_addr``), +0.695 ns out (``cfg_rdata``)
     - n/a
   * - ``scan_in``, ``scan_en``, ``test_mode``, in
     - 2.8 ns
     - 5.0 ns
     - +0.537 ns
     - +2.221 ns
   * - ``scan_out``, out
     - 3.4 ns
     - 5.0 ns
     - +0.467 ns
     - +0.519 ns
   * - ``cmd_*``, ``sts_*``, in and out, on ``clk_ctrl``
     - 4.5 ns each way
     - none
     - n/a
     - +1.481 ns in, +4.213 ns out
   * - resets
     - 7.5 ns from the pin, no hold check
     - 7.5 ns from ``rst_n``, no hold check
     - +7.022 ns (recovery)
     - +3.264 ns (recovery)

Scan bit 35 is timed on ``clk_ctrl`` and every other scan bit on ``clk_core``. Both reset pins also carry an input
delay of 2.8 ns on ``clk_ctrl``, because ``rst_core_n`` is sampled there by the synchronizer that closes the stream
ports. Every port group meets setup at both levels. In the same runs hold is met on every port path at the fast
corner, with at least +0.125 ns at the partition (``smp_data[31]``) and +0.090 ns at the top (``scan_in[33]``).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 16 44

   * - Clock
     - Period in ``func``
     - Uncertainty (setup, hold)
     - Logic
   * - ``clk_core``
     - 7.5 ns, 133 MHz (7.518 ns in the sign-off limits)
     - 0.2 ns, 50 ps
     - lanes, search engine, packet parser, executor, status packer, scan chains 0 to 34
   * - ``clk_ctrl``
     - 10 ns, 100 MHz, asynchronous to ``clk_core``
     - 0.3 ns, 50 ps
     - stream side of both FIFOs, the ``cmd_`` and ``sts_`` ports, the control reset synchronizer, scan
       chain 35

In ``shift`` both clocks run at 40 ns (25 MHz) with 0.3 ns and 50 ps of uncertainty. Every crossing between the
two clocks is inside the block, through ``async_fifo`` or ``sync_2ff``. The top's tree carries ``clk_core`` to each
partition's pin on its east edge, 99.96 um above the partition's origin.

The port budgets count from the mean arrival at the port registers, which the sign-off run measures midway
between early and late arrival (first two rows below). A chip register that exchanges data with the block should
see its clock edge about as late as those registers do, or the chip's budgets must take up the difference. The
rows marked late are late arrivals with the 5% derate. Every row uses extracted parasitics.

.. list-table:: Clock arrival in ``func``, |run|
   :header-rows: 1
   :widths: 46 18 18 18

   * - From the pin to
     - Slow
     - Typical
     - Fast
   * - top's ``clk_core`` port registers, mean (worst offset)
     - 2.625 ns (0.018 ns)
     - 1.668 ns (0.011 ns)
     - 1.149 ns (0.006 ns)
   * - top's ``clk_ctrl`` port registers, mean (worst offset)
     - 0.609 ns (0.009 ns)
     - 0.389 ns (0.007 ns)
     - 0.267 ns (0.005 ns)
   * - the four partition pins ``u_quad*/clk_core``, late
     - 0.771 to 0.803 ns
     - 0.469 to 0.499 ns
     - 0.300 to 0.325 ns
   * - skew between the four partition pins, late
     - 0.032 ns
     - 0.029 ns
     - 0.025 ns
   * - transition at the partition pins
     - 0.293 to 0.322 ns
     - 0.190 to 0.224 ns
     - 0.132 to 0.167 ns
   * - partition's port registers from its own pin, mean (worst offset)
     - 2.364 ns (0.191 ns)
     - 1.516 ns (0.129 ns)
     - 1.042 ns (0.098 ns)

The hand-off SDC (``LEVEL.MODE.CORNER.sdc``, written by ``make handoff``) is plain SDC and needs no other
tool. The constraints count each port delay from the arrival of the clock at a register near the mean of the
port registers, and each file holds that arrival as a number for its corner. Every maximum delay is counted
from the register's late arrival and every minimum delay from its early one, so the files state delays from
the clock's edge at its port, with the clocks propagated. Each file is timed in plain OpenSTA against the
constraints on the final netlist and parasitics of its corner, and its report (``sdc_check.txt``) gives the
worst slacks of both.

In the |run| the project's clock check measured late arrivals at the slow corner of 2.319 to 2.762 ns from
the partition's pin to its 2,314 registers (skew 0.444 ns), 2.758 to 3.232 ns from the block's pin to all 12,821
``clk_core`` registers of the top and the partitions (skew 0.474 ns), and 0.639 to 0.658 ns to the 349 ``clk_ctrl``
registers (skew 0.019 ns). The sign-off limit on a port register's offset from the mean is 0.5 ns in ``func`` and
1.2 ns in ``shift``. Both levels meet it in both modes, with a worst offset of 0.191 ns in the partition and
0.018 ns at the top (on ``clk_core``), both at the slow corner. The worst clock pin transition at the typical
corner is 43.4 ps at the top and 41.8 ps in the partition, within the limit of 150 ps.

Resets and test mode
--------------------

``rst_core_n`` and ``rst_ctrl_n`` are active low, asserted asynchronously and released through a synchronizer in
their own domain. The partitions receive the synchronized core reset on ``rst_n`` and pipeline it through two
flops. ``test_mode`` bypasses every synchronizer and the partitions' pipelines, and the pins then drive the flops'
resets directly. What a reset of one domain alone does, and when the ports close and reopen, is specified in the
interface specification, section Resets.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 14 34 28

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_core_n``, ``rst_ctrl_n``
     - Clocks
   * - ``func``
     - 0
     - 0
     - driven by the chip, asynchronous
     - ``clk_core`` 7.5 ns, ``clk_ctrl`` 10 ns
   * - ``shift``
     - 1
     - 1
     - held at 1 (inactive) by the tester for as long as the chains shift
     - both 40 ns

.. list-table:: Rules for the chip's reset and test control
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - While ``rst_ctrl_n`` is high, ``clk_ctrl`` must run during a core reset, and ``rst_core_n`` must stay
       low for at least five ``clk_ctrl`` cycles.
     - The core domain is reset only after ``clk_ctrl`` has closed the stream ports.
   * - After a release, the first command is sent in a cycle in which ``cmd_ready`` is 1.
     - ``cmd_ready`` returns within the time that the interface specification gives in its section Resets,
       and a ``RESET`` status packet is offered.
   * - ``test_mode`` is static, and both reset pins are held inactive while the chains shift.
     - The shift constraints hold the reset pins at 1 and time no reset path in ``shift``.

Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not a constrained mode (see What was not checked).

Scan chains
-----------

Scan is full scan with mux-D flops (``sg13g2_sdfrbpq_1``). Each chain holds flops of one clock only and needs no
lockup latch. The SRAMs are not on the chains, and the flops that capture their read data are. The chains are
stitched after placement and exist only in the final netlists. In the RTL and the synthesized netlists
``scan_out`` is tied low. Each partition's chains appear at the top's ports through buffers, with no flop between.

.. list-table:: Scan chains, |run|
   :header-rows: 1
   :widths: 22 26 16 36

   * - Top ports ``scan_in``, ``scan_out``
     - Level and its ports
     - Clock
     - Flops per chain
   * - bits 8q to 8q+7, q = 0 to 3
     - partition q, bits 0 to 7
     - ``clk_core``
     - 289, and 290 on bits 3 and 7
   * - bits 32 to 34
     - top
     - ``clk_core``
     - 1,188, 1,188, 1,189
   * - bit 35
     - top
     - ``clk_ctrl``
     - 349

The longest chain takes 1,189 shift cycles, 47.6 us at 25 MHz. In the |run| the project's scan shift simulation
passed on every chain, the top's four on its final netlist and the partition's eight on its own, with every scan
flop on a chain (2,314 in a partition, 3,914 at the top).

Power hookup and IR drop
------------------------

The supply rails are ``VDD`` and ``VSS``. A partition has Metal1 followpins, Metal2 stitches that feed the rows
under its band, Metal5 straps across the SRAMs' Metal4 supply pins above the band, and vertical TopMetal1 straps
(2.20 um at a pitch of 75.60 um) that are its supply pins. The top joins those straps from horizontal TopMetal2
straps, 3.60 um wide at a pitch of 60.00 um, 27 of each supply, which run from x = 9.12 um to 3,328.80 um and are the
block's supply pins. TopMetal1 straps in the column and in the buffer column feed the top's own rows. The chip
feeds every one of the 54 TopMetal2 straps at its west and east ends, as the specification states in section
Power grid and IR drop.

The static IR-drop limit of 3% per rail is shared out as 1.5% in the partition and 1.5% at the top, because the
drops of the two levels add. The top's share is 16.2 mV at the slow corner's 1.08 V. The sign-off run of each
level computes the drop at the power of the workload below, at the corner given in the table. The partition's
run holds its TopMetal1 pins ideal over their whole length. The top's run feeds each supply at 54 points, one
within 5 um of each end of every TopMetal2 strap, so its figure includes the drop along the straps.
``make ir-corners`` repeats the top's power and drop at the typical and fast corners. The figures are estimates,
because the SRAM's current comes from its typical Liberty and enters at the pins of its abstract.

.. list-table:: Static IR drop and current density, |run|
   :header-rows: 1
   :widths: 30 10 10 16 16 18

   * - Level
     - Corner
     - Share
     - ``VDD``
     - ``VSS``
     - Worst current density
   * - ``cdr_quad``, from its TopMetal1 pins
     - slow
     - 1.5%
     - 3.23 mV, 0.299% (estimate)
     - 3.60 mV, 0.333% (estimate)
     - 25.3% of the DC limit (Metal1)
   * - ``hornby_cdr``, from the ends of its TopMetal2 straps
     - slow
     - 1.5%
     - 6.06 mV, 0.561% (estimate)
     - 5.47 mV, 0.506% (estimate)
     - 27.5% of the DC limit (Metal1)

The combined drop adds the top's drop at a partition to the partition's own worst drop, and is held to the whole
3%. Its worst is 9.29 mV, or 0.860% of 1.08 V, on ``VDD`` at the slow corner (6.06 mV in the top and 3.23 mV in
the partition). The slow corner draws the most current, 185.7 mA a rail, and gives the largest drop at the top.

.. list-table:: The top's drop and current by corner, |ir run|
   :header-rows: 1
   :widths: 22 16 22 22 18

   * - Corner
     - Current a rail
     - ``VDD``
     - ``VSS``
     - Combined worst
   * - slow, 1.08 V, 125 C
     - 185.7 mA
     - 6.06 mV, 0.561%
     - 5.47 mV, 0.506%
     - 0.860%
   * - typical, 1.20 V, 25 C
     - 174.1 mA
     - 5.52 mV, 0.460%
     - 4.99 mV, 0.416%
     - 0.729%
   * - fast, 1.32 V, -40 C
     - 165.4 mA
     - 5.08 mV, 0.385%
     - 4.62 mV, 0.350%
     - 0.630%

The model leaves out the following:

* The top's run takes each partition as one node near its centre that draws the partition's whole current,
  instead of spreading that current over the partition's TopMetal1 pins.
* Each partition is counted at every corner of the top with the power of its own run (41.80 mW at the slow
  corner), so the current of a corner is mostly that power over the corner's supply. This is why the slow corner
  draws the most.
* The partition's own drop in the combined figure comes from its run at one corner (the slow corner), and
  is added to the top's drop at every corner.
* The feed points are ideal sources, so any resistance of the chip's grid up to the strap ends adds to these
  figures.

Abstract and antenna model
--------------------------

The block's abstract (``hornby_cdr.lef``, written by ``make handoff`` from the final database) gives its pins
and one obstruction on each metal layer that the block uses. It leaves the reserved bands open on Metal5 and
the keep-out open on Metal1 to Metal4, and the keep-out also lies outside its overlap outline. The cut layers
carry no obstruction, so a via is bounded by the metal on either side of it. The chip may use the openings as
follows.

.. list-table:: Obstructions of the block's abstract, |run|
   :header-rows: 1
   :widths: 22 39 39

   * - Layer
     - In the reserved bands
     - In the keep-out
   * - overlap outline
     - block
     - open: the chip may place cells
   * - Metal1 to Metal4
     - obstructed, since the block's wires cross the bands
     - open, with Via1 to Via3 between them
   * - Metal5
     - open across the whole width, with Via4 and TopVia1 made outside the block's outline
     - obstructed outside the two bands that cross it
   * - TopMetal1, TopMetal2
     - obstructed, since the supply straps cross the bands
     - obstructed, since two straps of each supply on TopMetal1 and five on TopMetal2 cross it

Both levels' obstructions, as the abstracts give them, are kept in ``runs/handoff_lef.txt``.

Every signal pin of both abstracts carries the antenna model that the kit's rules use, taken from the database
that the abstract is written from. An input pin has the gate area that its net reaches inside the level
(``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``, from the cells' and the SRAM's own LEF), and an output pin the
diffusion area of its driver (``ANTENNADIFFAREA``). Diodes on a pin's net inside the level add their diffusion
area. Every input that reaches a gate has a diode beside its pin, except ``clk_core`` of the partition and
``clk_ctrl`` of the block. The metal and cut areas of the pin's net inside the level are given per layer
(``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA``), since the kit's rule is a cumulative ratio on metal
and a ratio for each cut layer. The block's figures count only the top's own wires and not the wires inside the
partitions. Five inputs of the partition (``cfg_wdata[27]`` to ``cfg_wdata[31]``) reach no gate inside it and
carry no gate area.

Bands and keep-out
------------------

A quarter of the Metal5 tracks are reserved for the chip's routing between the front end and the trigger block,
in horizontal bands across the whole width of the block (x = 0 to 3,337.92 um). Each partition has its band over
the lower part of its SRAM row, 241.08 to 343.14 um above its origin. The top adds a band along its north edge.
Inside the bands the block has no Metal5 shape and no Via4 or TopVia1. Its wires on Metal1 to Metal4 and its
TopMetal1 and TopMetal2 straps cross the bands. The chip may route Metal5 in the bands, and must make its Via4 and
TopVia1 connections outside the block's outline.

.. list-table:: Reserved Metal5 bands in the block's coordinates, |run|
   :header-rows: 1
   :widths: 30 70

   * - Band
     - y (um)
   * - over ``u_quad0``
     - 267.54 to 369.60
   * - over ``u_quad1``
     - 675.78 to 777.84
   * - over ``u_quad2``
     - 1,084.02 to 1,186.08
   * - over ``u_quad3``
     - 1,492.26 to 1,594.32
   * - north edge
     - 1,656.48 to 1,666.98
   * - share of the 3,968 Metal5 tracks
     - 1,001 (25.2%), as the project's band check counts them

The keep-out for the chip's process monitor is the block's north-east corner, x = 3,177.92 to 3,337.92 um and
y = 1,506.98 to 1,666.98 um. It holds no cell, no row, no Metal1 to Metal4 shape of the block and no signal
wire of the top. The block's supply straps cross it, two of each supply on TopMetal1 and five on TopMetal2 (three of
``VDD``, two of ``VSS``), joined by TopVia2. The band over ``u_quad3`` and the north band lie over part of it.
In the |run| the project's band check passed on the database and the GDS of both levels, and its keep-out check,
which applies to the top and looks at Metal1 to Metal4, on the top's placed and final databases and its GDS.

Power of the sustained workload
-------------------------------

The figures of the |run| come from the sign-off power check on the testbench run ``workload`` (16 channels
counted, rescanned and locked, with register traffic). It covers 142,728 ns of simulated time on the final
netlists with extracted parasitics, in ``func`` at the slow corner (1.08 V, 125 C), with ``clk_core`` at 7.518 ns
and ``clk_ctrl`` at 10 ns. The partition's activity is that of ``u_quad0`` in this run, and the top counts each of
its four partitions at that figure. Where the top's sign-off run computes its power at another corner than the
partition's, the top's figures below come from its power run at the partition's corner (``make ir-corners``).
Glitches are not counted. All figures are estimates, because the SRAM's power comes from its typical Liberty only.

.. list-table:: Workload power at the slow corner, |run|
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - ``cdr_quad``, one instance
     - ``hornby_cdr``, whole block
   * - total
     - 41.80 mW (estimate)
     - 200.52 mW (estimate)
   * - four partitions
     - n/a
     - 167.19 mW
   * - SRAMs
     - 6.52 mW
     - in the partitions
   * - clock network
     - 12.98 mW
     - 15.93 mW, the top's own
   * - sequential cells
     - 13.15 mW
     - 16.82 mW
   * - combinational cells
     - 9.15 mW
     - 0.58 mW
   * - mean supply current at 1.08 V
     - 38.7 mA
     - 185.7 mA

The block draws about 1.7 times the 110 mA of the specification's grid estimate.

What was not checked
--------------------

The |run| left these items open or unchecked:

* Flat timing across the hierarchy was run only with the kit's Liberty under ``$PDK_ROOT``, a later revision
  than the sign-off command's own copy. It passes in both modes at both corners. In ``func`` setup is met at the
  slow corner by +0.140 ns in the partition, +0.587 ns at the boundary and +0.209 ns at the top, and hold at the
  fast corner by +0.052 ns in the partition and +0.082 ns at the top.
* Capture (``scan_en`` at 0, ``test_mode`` at 1) is not a constrained mode, and no ATPG patterns or fault
  coverage exist.
* The kit gives the SRAM's fast Liberty at -55 C only, and the fast corner times the SRAM at -55 C against cells at
  -40 C.
* Power was computed with the SRAM's typical power model and abstract, and with four partitions at ``u_quad0``'s
  activity and at the power of the partition's own run at every corner of the top. The partition's IR drop was
  computed at one corner only, and the top's with each partition as one node (see Power hookup and IR drop).
* The top's antenna check (``check_antennas`` in OpenROAD) reads the partition pins' gate and diffusion areas but
  not their metal and cut areas, so its ratios at those pins count only the top's own wires. A chip checker
  that reads the block's abstract sees the top's wires but not the partitions'.
* The hand-off SDC picks each clock's reference register in plain OpenSTA, which counts the SRAMs' clock pins
  (partition) and the partitions' clock pins (top) into the mean arrival, and OpenROAD does not. On the same
  netlist and parasitics an OpenROAD session picks other registers, and the port delays would differ by up
  to 2.6 ps (top, ``clk_core``, slow corner).
* The chip-level DRC, LVS and antenna checks with the process monitor in the keep-out, and timing of the chip's
  paths to the block's ports, are the chip's and were not run.
