Search ECO on the frozen top
============================

Weakness W-5 left the search missing 1% slower than about 16,000 samples a bit at k = 7. The search engine
lies in the top, so the fix went in as an ECO on the routed top of release 1.3, with the partitions frozen
(design review, finding U-1).

The change
----------

At k = 7 a peak is a run of bins above ``SEARCH_THRESHOLD`` that may hold three bins at or below it, widened
by three bins at each end, and its centroid is the mean of that window. At k = 0 to 6 the five-bin window
stays. The reference model was changed first (``model/search.py``), and ``model/rate_sweep.py`` measured it
over the grid and jitter profiles of release 1.3 (``runs/rate_sweep.txt``):

.. list-table:: Worst seed error at k = 7 beyond 3,200 samples a bit, four seeds a rate
   :header-rows: 1
   :widths: 34 33 33

   * - Jitter
     - Five-bin window (release 1.3)
     - Runs of bins
   * - testbench, 2.3% of the period beyond 4,300 samples a bit
     - 1.72%, 4 of 17 rates miss
     - 0.20%, no miss
   * - lane vectors, 2.5% of the period beyond 100 samples a bit
     - 1.20%, 2 of 16 rates miss
     - 0.52%, no miss
   * - uniform, 1% of the period
     - 0.32%
     - 0.07%

The 8 to 25 bin results are unchanged (140 of 140 rate and k pairs for each profile). Two other designs
were tried in the model on the same histograms before this one. Runs at every k merged the peaks of
neighbouring multiples below 8 bins, so the testbench's ``workload`` and ``search`` runs lost lanes at 5
bins (110 of 159 rate and k pairs below 8 bins missed with three bins allowed inside a run, 43 with one).
Runs with one bin allowed inside them split the wide peaks of the lane vectors' Gaussian jitter at k = 7
(worst 2.18%).

In the first trial the RTL and bench change (``eco/search_runs.patch``) was: ``peak_finder`` gains the run path beside the window,
``centroid_unit`` stores 22-bit totals, 27-bit moments and 9-bit bins and divides to 18 quotient bits at
k = 7, and ``rate_search`` passes the mode. The bench's ``search`` run adds five slow channels at k = 7 from
``model/slow_cases.py``. On the RTL of release 1.3 the run fails::

    763648.3 ns, test search: lane 0 reg 3 reads 0413f200, expected 04268600
    BENCH FAIL

On the patched RTL it passes, with the seeds bit-exact against the model::

    FIGURE slow_seed_error_pct 0.024
    BENCH PASS

``signoff run signoff/hornby_cdr_eco.toml --only lock,design,bench,mutants,coverage`` passed on the patched
copy: 12 runs in 5.2 s of simulation, lines 99.3%, branches 98.1%, mutants 29 of 30 and 19 of 20 control.
The survivors are number 32 (proved harmless by the lead limit check, finding R-7) and number 95, which keeps
the histogram's SRAM read enabled in idle cycles (finding U-5).

The stage
---------

``make eco`` applies the patch to a copy of ``rtl/`` and ``tb/`` in ``build/hornby_cdr_eco/src``,
synthesizes it with the unchanged synthesis script (14 s), and runs ``scripts/eco_cones.py``. That script
matches registers by name, simulates every register input and output port of both netlists on shared random
patterns, and takes the new netlist's cone for every endpoint whose values differ. ``eco_search.tcl`` then
works on the frozen top's ``final.odb``:

.. list-table:: The ECO's lines, trial on release 1.3's databases
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - registers new, removed, changed (all inside the three modules)
     - 177, 1, 452
   * - gates copied from the new netlist, dead gates swept
     - 3,485, 1,738
   * - new leaf buffers, trunks that took one
     - 35, 19
   * - unchanged cells moved aside for new scan flops and leaf buffers
     - 519 (336 and 183)
   * - scan chains before and after
     - 1,025, 1,025, 1,025, 337 and 1,084, 1,084, 1,083, 337
   * - nets routed
     - 5,652

The held layout had about 100 row gaps as wide as a padded scan flop (17.8 um), all away from the engine,
and the legalizer left every flop unplaced with the unchanged cells locked. Each new scan flop and leaf
buffer therefore takes the row span near its place that is free of other flops, clock cells and the grid's
Metal2 stitches and covers the least width of small unchanged cells, and those cells step aside into the
small gaps nearby. They and the removed cells are listed in ``signoff/hornby_cdr_eco.frozen.toml``, which
``make eco-frozen-except`` writes from the two final databases.

Routing follows the routing step: incremental global routing, the new trunks routed with the rest while the
other trunks are held, then ``flow/route.tcl``'s own ECO rounds for repair and antennas. The trunk stage's
obstructions below the trunk layers could not be used, since they cover the held layout's wires, so the new
trunks are judged by the clock-layer check. Two faults were found on the way: the router crashed writing pin
access points over the frozen layout's (the points are now cleared first, as the trunk stage does), and
hiding the routed nets as special ones, as the trunk stage does, destroyed their wires.

What was not finished
---------------------

The trial's detailed routing of the ECO reached its third iteration with 16,004 markers after about 50
minutes on a loaded machine, and was stopped to leave the machine to the clean build. The thirteenth pass
repeated it exactly (43,232, 18,097 and 16,004 markers after the first three iterations) and went on to
13,178 after the fourth, where the frozen top's own routing had 248. The markers of the third iteration
lie in the search engine's part of the column (x = 3,000 to 3,250 um, y = 1,400 to 1,600 um): 10,000 shorts
and 4,686 spacing faults, 3,229 of them on TopMetal1, between the copied store nets of ``centroid_unit``
(``bin_store``, ``total_store``) and with two leaf clock nets::

    violation type: Short
            srcs: net:u_search.u_centroid.bin_store\[60\] net:u_search.u_centroid.total_store\[75\]

The cause is the size of the change where it lands: 3,662 new cells and 5,652 new or rewired nets in the
densest part of the column, with the widened eight-entry stores fanning out to the divider. The next steps
are to cut the change (at k = 7 a run can take two of the store's existing entries, which leaves the store's
width as it was and keeps four runs), and to spread the new cells over the free rows around the engine
before routing. No ECO'd database has been routed to the end, so there are no figures yet for its timing,
equivalence, ``[frozen]`` check, own checks or sign-off.

Second trial: a smaller change, and the new logic's timing at placement
-----------------------------------------------------------------------

This trial ran on the thirteenth pass's partition and frozen top (copies of its databases, which equal
release 1.3's), with 8 threads for the stage and 4 to 6 for the experiments beside it. It did not reach a
routed ECO.

**The patch, cut where it lands.** The first patch widened every entry of ``centroid_unit``'s eight-entry
store, which moved every stored bit to another register: 452 of the engine's registers changed. The patch now
keeps the store of release 1.3 bit for bit, and keeps the bits that a run adds (3 of the total and 7 of the
moment an entry) in registers of their own beside it. In the same step:

* the bin stays 8 bits. A run's window can end at bin 256 or 257, but at k = 7 the centroid is a 27-bit
  value of samples times 4,096, in which the bin's ninth bit would stand at bit 27. This was found from a
  mutant of the draw in between, which held the ninth bit's store at 0 and survived the sixth bench channel
  below, although that channel puts the bin at 256; the reasoning above was not proved by a tool. The 21-bit
  offset of the first patch also wrapped differently from release 1.3 at k = 0 to 6 for a peak at bin 0 or
  1, and the 20-bit offset of release 1.3 is back;
* the run's test against the threshold and the sums that start a run are registered one cycle before the
  run's own sums, and the centroid's offset is held one cycle before its shift, so that no sum follows
  another in one cycle. This adds at most 2 cycles to a lane at k = 7 and 1 at other k; the worst rescan
  becomes 5,939 cycles (specification, section Rescan time);
* the bench's ``search`` run gains a sixth slow channel, 31,000 samples a bit (draw 5010 of
  ``model/slow_cases.py``), whose run's window ends at bin 256 with every gap below bin 254.

``signoff run signoff/hornby_cdr_eco.toml --only design,bench,coverage,mutants`` on the patched copy:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - bench
     - 16 of 16 runs, seeds bit-exact; ``FIGURE slow_seed_error_pct 0.024``, ``rescan_cycles`` 4,482
   * - coverage
     - lines 99.27% (1,361 of 1,371), branches 98.16% (534 of 544)
   * - mutants
     - 29 of 30 (survivor 32, finding R-7); control 20 of 20, with number 95 set aside by the tool's rule
       for idle RAM pins and redrawn

The import then counted, against the first trial's 177 new, 1 removed and 452 changed registers and 3,485
copied gates:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - registers new, removed, changed
     - 249, 0, 106
   * - gates copied, nets of the layout reused, dead gates swept
     - 2,689, 407, 789
   * - scan chains after
     - 1,108, 1,108, 1,108, 337

**Routing without repair.** The first form of this patch (the store kept, before the registered run test)
was imported as in the first trial and routed: at 90% of its first pass the router counted 12,671 markers,
against 27,760 at the same point in the thirteenth pass, and was stopped. A third of the markers of the
pass's report (1,910 of 6,738) lay in one 50 um square at x = 3,150, y = 1,500 um, on nets such as
``_05587_``, ``_05481_`` and ``_11436_``: nets of release 1.3 that the copied read multiplexers reuse and
that now had 100 to 131 pins each, with no buffer, since the copied cones come from synthesis before any
repair.

**Timing at placement.** All figures are the slow corner with placement parasitics, on the ECO'd layout
before routing:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Placement of the new cells
     - Worst setup slack
   * - at their pins' mean, legalized, no repair, as the first trial's stage (first form)
     - -25.93 ns, on fanouts of 46 to 55
   * - no wires at all, fanouts repaired, gate delays only (first form)
     - +1.21 ns; the new endpoints +1.2 to +1.9 ns, release 1.3's engine endpoints +1.7 to +2.0 ns
   * - the placer's quadratic optimum, overlapping, unchanged cells where release 1.3 has them; then
       ``repair_design`` and ``repair_timing`` (final form)
     - +0.11 ns, no violation
   * - spread to 75% of each 20 um bin's row room, nearest bin first, then legalized; repaired
     - -4.49 ns (first form), -6.28 ns (final form)
   * - the final form's spread, with the unchanged cells that stepped aside put back in their places
     - -4.30 ns
   * - the final form after the repair's own cells were legalized (up to 1,000 um)
     - -32.22 ns, and -32.70 ns in a repeat
   * - the same with the repair's cells legalized at a reach of 20, 50, 200 and then 1,000 um (only the last
       placed them all)
     - -5.92 ns before, -31.77 ns after

The new paths are as deep as release 1.3's own (gate delays leave 1.2 to 1.9 ns against 1.7 to 2.0), so they
need a placement as tight as the one that the placement step gave release 1.3, and the quadratic optimum
shows that one exists. What loses it is legalization into the frozen layout:

* the column around the engine is filled to 70 to 90% of its row area, and its free room lies in gaps of a
  few microns. About 30,000 um2 of new cells, more with the repair's buffers, spread over about half the
  column, and the nearest-gap legalizer puts a carry chain's gates far apart;
* a new scan flop needs a row span of 17.8 um, which the layout has only away from the engine, so small
  unchanged cells step aside for it (728 and 251 in this trial). They moved a median of 47 um and up to
  678 um, and slowed release 1.3's own paths through them. Legalized first, with the new narrow cells out of
  the rows and a reach of 20 um and up, they moved as far (median 49 um, 90% within 312 um): near the engine
  the layout has no nearer gaps that take them with their padding;
* the copied cones reuse 407 nets of release 1.3, some inside the window's adders. The worst path after
  repair runs from ``window2`` through about 40 unchanged gates of that adder, now loaded by new cells far
  away, to a new multiplexer before ``peak_total[18]``;
* the placer run with the frozen cells held diverged: an invalid step at a density of 0.75 (GPL-0305), and
  at 0.8 and 0.85 a return to its best snapshot with a wirelength of up to 7.9e9 um and a slack of
  -321 ns. Run on every small cell of the column above y = 900 um together with the new cells (8,885
  movable, density 0.8), as a re-placement of the engine's region would be, it ended its 5,000 iterations at
  an overflow of 0.56 without converging, and the legalizer then failed (DPL-0036).

The stage now puts the new cells at the quadratic optimum, grows them about their middle until the room
around holds them (by 2.36 in this trial), repairs the new logic with every cell on frozen nets held, and
stops with an error when the new logic misses setup by more than 0.5 ns at placement, instead of routing
such a layout for hours as the thirteenth pass did. In this trial it stopped there::

    eco: repair of the new logic changed 1348 cells, worst setup slack -32.701 ns
    Error: eco_search.tcl, 1463 eco: the new logic misses setup by 32.701 ns at placement, beyond 0.5 ns (2_import_failed.odb)

Runs of the same stage at 8 threads gave -32.22 and -32.70 ns, and -31.09 ns through ``make eco-import`` at
commit 407db62, so the repair and its legalization did not repeat exactly; the cause was not looked into.

Next steps, in order of what the figures above point at: legalize the unchanged cells that step aside first,
with a short reach, and only then the new cells; copy the cones instead of loading nets inside release 1.3's
adders; repair again after legalization with a short reach for the repair's own cells. If the column's
gaps still scatter the cones, the two changed units (``peak_finder`` and ``centroid_unit``) can be placed
again as a whole, their unchanged cells listed in ``[frozen]`` with that reason; the placer's failure to
converge on such a region above says that this needs another placement method than its global placement as
run here.

Third trial: the region placed again
------------------------------------

This trial ran on copies of the thirteenth pass's databases, which equal release 1.3's, with the stage at
commits ec2ed90, 8a057ad and 90c1a25, at 8 threads (6 for the second run's first trunk session), and 4 for
the experiments beside it. The experiments started from
the second trial's placed cones (``2_import_placed.odb``) unless a row says otherwise.

**Placing the region again.** The small unchanged cells of the column above a bottom edge, with no register,
clock cell, tie, diode or cell on a port's or a partition pin's net, were made movable together with the new
cells, and the placer ran in a region and group of that part of the column:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Placement
     - Result
   * - group of the movable cells only (y from 1,000 um, density 0.90)
     - converged, but the region counted 20,575 um2 of its 110,733 um2 of held cells; legalized with a mean
       displacement of 16.1 um and up to 211 um, wirelength +45%
   * - core area cut to the region instead of a group
     - stopped: a partition is wider than the core (GPL-0120)
   * - the region's held cells in the group too (y from 700 um, density 0.86)
     - converged at iteration 338 to 349 in every run; legalized with a mean displacement of 2.4 um,
       wirelength +4%
   * - the same without the placer's padding of a site on each side
     - legalized with a mean displacement of 6.6 to 8.1 um, wirelength +14 to 18%, or failed (DPL-0036)
   * - timing-driven against wirelength-driven, y from 700 um, after repair and legalization
     - -0.32 ns against -0.91 ns
   * - stronger timing weights (up to 5, 20% of the nets)
     - -1.32 ns, worse

**The repair's buffer chains.** After repair the new logic met setup (+0.04 ns), and lost it once the
repair's cells were legalized (-4.66 ns). The worst path then ran through 45 buffers in a row, each driving
the next, that ``repair_timing`` had put on one spot of a side path; legalized, they spread over up to
200 um. The stage takes such chains out (23 to 80 buffers in these runs) and repairs again without
buffering. Sizing alone, with no buffering at all, reached -1.29 ns, -1.85 ns once legalized.

**The region's size.** From y = 700 um the region is filled to 80% once the new cells are in, and the
legalized repair missed setup by 0.67 and 0.87 ns in two runs with the same settings (only the
environment's strings differed, which moves the placer's result). From y = 400 um it is filled to 77%: the
repair then met setup with 0.17 ns to spare after two rounds of sizing on the legal placement, and with
0.20 ns in the stage's own run below.

**The stage's run.** ``make eco-import`` at commit ec2ed90, then the routing steps at 8a057ad:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - cells placed again: new, unchanged (region x 2,965.9 to 3,328.8 um, y 400.0 to 1,640.5 um)
     - 2,938, 10,939
   * - new registers on leaf nets; leaf buffers added; trunks changed; farthest leaf driver
     - 249; 63; 40; 65.0 um
   * - scan chains after, links stitched
     - 1,108, 1,108, 1,108, 337; 354
   * - repair: buffers added, of them in chains and taken out; cells changed
     - 514, 54; 592
   * - setup at placement (slow, placement parasitics)
     - +0.201 ns
   * - cells added, removed; nets routed again
     - 3,461, 789; 12,308

**First complete run.** The import above, routed by the stage of commit ec2ed90 (every new net and the 40
changed trunks in one session after incremental global routing), ended its detailed routing with no marker
after 18 iterations, but each of the 40 trunks left Metal5 and TopMetal1 outside its pins' access, which the
clock-layer rule forbids. The routing step's ECO round that follows stopped twice at the same point, just
after its detailed routing, with "out of memory".

**Second complete run** (commit 8a057ad): the 40 trunks were routed alone first, with every routed net held
and the layers below Metal5 closed outside their pin windows, as the trunk stage routes them; one trunk
left Metal5 for 3.8 um of Metal4 through another trunk's window, and a second session with only its own
windows open routed it clean. The other nets then took 15 iterations (56 minutes) to no marker. With the
access points of the routing session cleared, the two ECO rounds ran: 14 and 3 new or resized cells, 13
diodes, no antenna violation left, and setup -0.167 ns, then +0.137 ns, hold +0.096 ns on the flow's own
extraction. ``signoff run signoff/hornby_cdr_eco.toml`` on it (a trial in a copy of the build, not a release
build) passed 22 checks, bench (16 of 16), coverage, mutants (29 of 30 as before), drc, ir, slack, clocks and
goals among them, and failed these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Cause
   * - routing, lvs, parasitics
     - 3,465 nets without wires. The incremental global router, given each unrouted net touched, left them
       without guides, and the detailed router then skipped them without a marker; the first run had the
       same 3,465. The ``slack`` pass therefore did not judge those nets' wires
   * - equiv
     - 101 registers' next states differ from the resynthesized patched netlist (``peak_finder``'s five
       window registers, ``centre``, ``newest``, ``pushed``, ``evaluate``, two of ``search_sequencer``'s and
       one new register). The import judges a register changed when its next state differs in random
       simulation; the patch adds pushes at bin counts 257 and 258 at k = 7, which no random lane reached, so
       these registers kept release 1.3's logic. The same fault is the likely cause of gatesim's three
       time-outs and of rtl's 598 registers, which were not looked into further
   * - frozen
     - 101 except names matched no change: the fill pattern and 95 cells of the region that the placer left
       where they were. Sign-off fails such a name, so the list now names only the cells that moved or went
   * - levels, record
     - the copied partition's verdict of the thirteenth pass (which failed ``record``), and no row in
       ``runs/signoff.csv`` yet for the ECO's configuration

The own checks on the same layout: scan shift through all four chains, padding, bands, clock layers (0 of
111 trunks off their layers), keep-out and the clock skew passed; the clocks check failed on the 3,465 nets
without parasitics, and the combined drop could not run before sign-off's IR figures existed.

**Fixes** (commit 90c1a25): the trunk session routes every net globally, and the stage stops on an unrouted
net without guides or on a net that detailed routing leaves without wires; the import's simulation adds
corner lanes, 8 times as many as the random ones, in which every bus takes the same value in all its bits,
drawn from the ends of its range and the neighbours of each power of two. With them the import names all
101 registers as changed (199 changed in all), and ``signoff run ... --only equiv`` passed on the import both
before and after the repair. The import then copied 2,908 gates, added 3,727 cells and removed 1,011, placed
3,157 new and 10,718 unchanged cells in the region, and met setup at placement with 0.203 ns to spare.

**Third complete run** (commit 90c1a25, through ``make eco-route`` in the copy of the build, at 8 threads):
the 42 changed trunks were routed alone (one routed again, none left off its layers), and every one of the
17,090 other nets got guides and was routed, with no marker after 22 iterations (54 minutes). With all
wires present, setup after routing was -3.625 ns (total -74.8 ns) and hold +0.061 ns on the flow's
extraction at the slow corner, and 11 nets broke the antenna rule. The worst path runs from
``peak_finder``'s ``active`` register through a repaired fanout tree of ``sg13g2_buf_1`` stages of 0.4 to
1.1 ns each to ``peak_bin[5]``: the placement estimate, +0.20 ns, missed the routed wires by about 3.8 ns
there. The routing step's first ECO round then resized 186 cells and stopped (DPL-0036), since the
legalizer found no room for three upsized window registers in the filled region. So the ECO with both
fixes meets setup at placement but not after routing, and has no sign-off run; the second run's sign-off
figures above were flattered by its 3,465 nets without wires.

Next steps: judge the placement with the routed wires in view (global routing's parasitics rather than the
placement estimate, which missed by 3.8 ns here), repair fanout with stronger buffers than the repair's
``sg13g2_buf_1`` trees, and leave room in the region for the routing step's upsizing (its target density
or the region's extent).

Fourth trial: the repair judged in a new session and at global routing
----------------------------------------------------------------------

This trial ran at commit b2d718e in a copy of the repository with the thirteenth pass's databases, the
stage's steps started one by one with the environment that make gives them, at 8 threads; the experiments
beside it ran at 4 threads on the third run's databases and on the release build's first import. The
trial's copy and the release build placed the region differently from the same commit and inputs (another
folder), and so did the release build at two commits that differed only in later steps of the stage's
script: the import's placement depends on the environment and the script's text, not only on its inputs.

**The import's own timing.** The third run's import closed with +0.203 ns at placement, but the same
database read again in a new session gave -2.67 ns on the placement estimate and -3.39 ns on global
routing's parasitics, against -3.625 ns after routing. The repair of the placed cones, run again in a new
session from ``2_import_placed.odb``, gave +0.04 ns, and that database read again gave +0.04 ns too. So the
import's session, after its netlist edits, timed the new logic wrongly; the cause was not found. The
repair now runs in a step of its own (``repair``) on the placed cones, with the import's lists of added
cells, region cells and touched nets.

**The 27-bit sum.** With the repair judged right, the worst path ran from ``run_total`` through the sum
``run_moment + run_total`` into ``peak_moment``: 35 gates, 4.65 ns before wires at the slow corner with no
wire load (plain OpenSTA on the synthesized netlist). Sized on global routing's parasitics it still missed
by 0.47 ns. The synthesis maps adders to Kogge-Stone carry trees, but synth's own technology-free ABC pass,
which has no delay target, rebuilt them as rippling chains. Tried on the ECO's synthesis:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Synthesis
     - Path, gates and ns before wires
   * - the frozen script
     - 35, 4.65
   * - the kit mapping with ``map -D`` at 1,000 to 5,000 ps instead of ``map -B 0.9``
     - 32 to 34, 4.65 to 4.68
   * - the kit mapping with ``balance`` first, or the ``&nf`` mapper
     - 34, 4.51; 32, 5.45
   * - the sum written as a carry select at bit 14 in the RTL
     - 35, 5.12
   * - synth's own ABC pass left out (``-noabc``)
     - 21, 2.99

The ECO's synthesis (``flow/hornby_cdr/eco_synth.tcl``) is now the frozen script run from its text with
``-noabc`` on its second ``synth`` call; the frozen top's synthesis is not changed. The two syntheses name
15 registers of the command parser differently (one names them from their output wires), and the cone
import at first counted them added and removed, and 333 registers outside the patch's modules changed. The
import now pairs by function every register left unmatched by name, named or not; then no register outside
the patch's modules changes, and on the frozen synthesis the import's output is the same as before, byte
for byte.

**Judged at global routing.** The trunk step now sizes the new logic, and the unchanged cells on its nets,
on global routing's parasitics after it routes every net globally, and stops if setup still misses by more
than 0.3 ns. On the trial's import (commit b2d718e, setup +0.202 ns at placement in the repair's session):

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Repair at global routing, on one import
     - Worst setup slack
   * - none
     - -0.682 ns (trial), -1.004 ns (release build's import)
   * - sizing and pin swaps, margin 0.2 ns, three rounds
     - -0.133 ns (trial), -0.283 ns (release build)
   * - the same with buffering in the first round
     - -0.555 ns
   * - margin 0.8 ns in the repair at placement, then as above
     - -0.351 ns
   * - margin 0.5 ns, up to five rounds
     - -0.213 ns
   * - the same with registers sized
     - -0.155 ns

The paths that limit it run through single gates of the kit's only size (``sg13g2_nand3_1``,
``sg13g2_xnor2_1``) into 0.10 to 0.13 pF of global route, some of them through unchanged logic of the region.

**The trial's routing.** The trial routed its trunks alone (one routed again), then the other nets: from
the 21st to the 35th iteration 19 to 20 markers stayed, Metal2 shorts and spacing at three spots between
abutting new gates around y = 1,100 um. It was stopped there by hand, since the release build's run from the
same commit had placed the region differently and was the one to follow.

**In the release build** (run record Fourteenth pass, commit b2d718e) the ECO routed every net with no
marker after 16 iterations and missed setup after routing by 0.341 ns (global routing's estimate after
its repair: -0.283 ns). The routing step's first repair round sized 46 cells, which left -0.235 ns before
its reroute, put 14 buffers beside slow drivers (among them the ``sg13g2_nand3_1`` into a long net above),
and stopped on DPL-0036 for three upsized window registers, as in the third trial. Commit 653a38a holds
every register at its size (``dont_touch``) through the routing step's two rounds, takes the hold off in a
release step after them, and lets the repair at global routing size registers, where the region's cells
can shift for them. Its run reached -0.191 ns at global routing, routed with no marker after 38 iterations,
and missed setup after routing by 0.352 ns (total -0.666 ns); the first repair round legalized its 16 new
or resized cells with no failure and left -0.177 ns before its reroute, which was running when the build
was stopped.

Next steps: finish that run (or a repeat of it) through the routing step's rounds and sign-off; if setup
still misses after the rounds, the limiting nets are single-size gates into long global routes, which the
routing step's buffers beside slow drivers reach only after routing.
