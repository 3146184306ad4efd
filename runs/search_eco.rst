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

The RTL and bench change is ``eco/search_runs.patch``: ``peak_finder`` gains the run path beside the window,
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
