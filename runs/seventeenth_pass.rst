Seventeenth pass: the top's column, and the release build
=========================================================

The sixteenth pass left the top at -0.276 ns in sign-off (``cmd_valid`` into the command FIFO's write enables)
with one antenna net (``cmd_data[30]``), and its column at 67.2% in synthesized cells. Four top trials from the
sixteenth pass's partition showed that the column had no room left: the global placer raised its own target
density to 0.92 to 0.98, legalization failed on registers of the command FIFO, and the worst path moved by up
to 1.2 ns between trials whose logic barely differed. The fix that closed the top was the floorplan. The
partition's outline now leaves the top a column sized for its present logic at the specification's 56%.

Causes and fixes
----------------

* ``cmd_valid`` drove the 256 write enables of the command FIFO through a decode and a tree of single- and
  double-strength buffers. The FIFO's write side now stores the input word in the free slot on every cycle
  with room, and a push only moves the pointer. The same module carried the status FIFO's full test, whose
  input ran through the increment before the compare (-0.72 ns in the sixteenth pass's routed top); both
  outcomes are now formed from registers and the valid input selects one.
* The centroid unit subtracted 2048 after its shift, a borrow chain of 16 bits after three mux levels. The
  half sample is now taken off before the shift, as 2^(11 - k), inside the sum of the cycle before, and the
  held offset is negative where its bits from 11 - k up are all ones.
* The FIFOs' read pointer drove the 8:1 mux of every bit. A one-hot copy of the slot now selects the words.
* The diodes beside the column's port buffers were legalized up to 270 um away, and their own wires raised
  ``cmd_data[30]`` to a ratio of 354. The port buffers now keep three free sites east of them until the diodes
  are placed there.
* The placer moved 149 configuration and handshake cells into the sample buffer column on the west edge,
  2.9 mm from their pins, once the column was full. A soft blockage keeps the global placer out of it.
* Legalization after the tree and in the routing steps failed on command FIFO registers (DPL-0036). The top's
  clock step retries with a wider search, and the top's ECO keeps registers at their size. The routing step's
  own legalization failed in the fourth trial, which the wider column ended.
* The column estimate of the partition's floorplan was 401 um, sized for 328,000 um2 of top logic. With the
  search's runs and weighted fit the top holds about 407,000 um2 of cells at global placement, so the estimate
  is now 456 um. The strips are 2,836.32 um long instead of 2,891.04 um, the column is 436.88 um wide instead
  of 382.16 um, and the partition keeps its pitch (51.8% estimated against 52% at its floorplan).

Top trials
----------

Each trial ran from the sixteenth pass's partition in a clone, and the flow's timing is at the slow corner
with the kit's Liberty.

.. list-table:: Top trials
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Trial
     - Placement
     - Tree
     - Global routing
     - Outcome
   * - FIFO write side and full test, port buffer room (first form, which also padded gates before the port
       buffers existed)
     - +0.013
     - -1.321
     - -1.289
     - stopped in routing. Worst path the centroid's shift into ``append_centroid``, 29 cells and 8.2 ns,
       where the sixteenth pass had 28 cells and 7.1 ns
   * - and the centroid's half sample before the shift, port buffer room after ``buffer_ports`` only
     - -0.444
     - n/a
     - n/a
     - stopped. 149 top cells in the sample buffer column, three wire stages of 1.4 to 1.5 ns into
       ``u_arbiter.cfg_wdata[118]``. A first attempt stopped at ``scan: chain 35 ends on a synchronizer``
   * - and the soft blockage, synchronizer first stages moved to the chain's start
     - +0.048
     - -0.311
     - -0.383
     - routed at -0.691 ns (``u_cmd_fifo.rd_binary[0]`` into ``rd_data``, ten fanout buffers), 0 antenna
       nets before and after repair. The ECO stopped with DPL-0036 on the resized ``rd_binary[0]`` register
   * - and the one-hot read slot and fixed register sizes in the ECO, clean build with the partition of the
       same commit
     - +0.043
     - -0.532
     - n/a
     - legalization after the tree failed on 19 command FIFO registers, and its retry moved a cell 502.5 um.
       The routing step's legalization then stopped with DPL-0036

The global placer's own target density was 0.92 in the sixteenth pass and 0.93, 0.98 and 0.97 in the trials
(``Target density ... is too low for the available free area``), against 0.85 in this pass.

Mapping was also examined. Synthesis maps the whole top in one abc run, whose slowest output takes 7,263 ps in
abc's own delay model, and area recovery relaxes every other path to that delay. A delay target of 6,000 or
4,500 ps gave the same netlist, and mapping without area recovery gave 501,638 um2 against 400,914 um2. The
synthesis was left as it was.

A third attempt at the partition's flat timing (lane 1's NCO) ran the NCO's parallel-prefix sums of commit
0e3f407 without the placement latency model: 31,888 cells, -0.381 ns at placement (lane 1's histogram
saturation flag), -0.550 ns after the tree and -1.037 ns at global routing. It was stopped. The partition of
this pass meets flat timing with the committed NCO (see below).

The build
---------

The build ran at 8 threads in a clone at /var/cache/hornby/p30/repo, started empty at commit 7ff49f6, with
``make -j2 NUM_THREADS=8 signoff``. The partition's second ECO round now ends better than it began and is
kept; the top's clock step needed no retry.

.. list-table:: Flow's own timing by stage (slow corner, flow constraints, the kit's Liberty)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Placement
     - Clock tree
     - Global routing
     - Routed
     - After repair rounds
   * - ``cdr_quad``
     - -0.460
     - -0.268
     - -0.572
     - -0.252
     - +0.008, then +0.110
   * - ``hornby_cdr``
     - +0.044
     - +0.055
     - -0.177
     - -0.061
     - +0.155 (second round equal)

The floorplan check reads 52.7% of 779,693 um2 at the partition's global placement and 55.9% of 727,742 um2
at the top's, where the global placer set its own target density to 0.85. The top routed with no antenna net
left after repair (one before it).

.. list-table:: Whole sign-off runs of the build
   :header-rows: 1
   :widths: 22 40 13 13 12

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Mutants caught
   * - ``cdr_quad``, in ``make signoff``
     - SIGNOFF FAIL, 28 passed; ``record`` failed (setup and wire length moved)
     - +0.214
     - +0.098
     - 30 of 30, 20 of 20
   * - ``hornby_cdr``, in ``make signoff``
     - SIGNOFF FAIL, 27 passed; ``antenna`` and ``slack`` failed on pending rows whose misses the build closed,
       ``record`` open
     - +0.282
     - +0.128
     - 28 of 30, 20 of 20
   * - ``cdr_quad``, ``--record``, then ``--release``
     - SIGNOFF PASS, 28 checks; SIGNOFF PASS, 30 checks with the lock compared
     - +0.214
     - +0.098
     - 30 of 30, 20 of 20
   * - ``hornby_cdr``, ``--record``, then ``--release``
     - SIGNOFF PASS, 30 checks; SIGNOFF PASS, 31 checks with the lock compared
     - +0.282
     - +0.128
     - 28 of 30, 20 of 20

The top's draw set control mutant 95 aside by the tool's rule for idle RAM pins (the histogram SRAM's read
enabled in idle cycles, finding U-5) and drew another. Survivors 25 and 32 are those of earlier passes.
``signoff lock`` gave LOCK PASS.

Own checks
----------

``make -k checks flat-timing`` ran at the end of ``make signoff``. Flat timing passed in both modes at both
corners::

      PASS flat func slow partition: setup WNS 0.140 ns TNS 0.000 ns 0 violations, hold WNS 0.285 ns
      PASS flat func slow boundary: setup WNS 0.554 ns TNS 0.000 ns 0 violations, hold WNS 0.564 ns
      PASS flat func slow top: setup WNS 0.155 ns TNS 0.000 ns 0 violations, hold WNS 0.381 ns
      PASS flat func fast partition: setup WNS 4.276 ns TNS 0.000 ns 0 violations, hold WNS 0.052 ns

Every other check passed but the top's clock-layer check::

      FAIL trunk clknet_3_3_1_clk_core_regs: Metal2 30.7 um, Metal4 35.7 um, 6 vias below Metal5
      FAIL trunk layers: 1 of 115 trunk nets, 66.4 um (Metal2 30.7 um, Metal4 35.7 um) and 6 vias below Metal5 outside the pin access

The trunk stage had left that trunk and ``clknet_3_3_0_clk_core_regs`` with markers (TopMetal1 runs off their
tracks), and the ECO step routed both again without the trunk stage's obstructions. A scripted stage (commit
5a73dda) routed the one trunk again on a copy of the routed database in the trunk stage's manner. The router
crashed first (signal 11 in ``dbITerm::setAccessPoint``), and with the database's access points cleared it
routed the trunk on Metal5 and TopMetal1 with no marker, so the clock-layer check passed. Sign-off of that
layout then read 27,567 of 27,682 signal nets open (``routing``, ``lvs`` and ``parasitics`` failed), since the
trunk stage's routine marks every other net special, which loses the wires of a routed database. The stage
was taken back (commit a4ffc96), and the delivered layout is the clean build's. The miss stands in
``signoff/pending``.

Hand-off and the rest
---------------------

``make ir-corners`` ran on this build: the top's worst drop is 0.46% at the typical corner (206.8 mW) and
0.40% at the fast corner (215.9 mW), against 0.56% at the slow corner of its sign-off run. ``make worst-paths``
wrote ``runs/worst_paths.txt`` from the two sign-off runs of ``make signoff``. ``make handoff`` wrote both
levels' views, and its plain SDC timed as the constraints in all 12 level, mode and corner runs (168 PASS
lines, no FAIL). ``make integration-figures`` printed every figure with no FAIL line, and
``make checks-selftest`` saw each of its 20 self-tests fail on its planted fault. The integration notes take
their figures from that print.
