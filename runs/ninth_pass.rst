Ninth pass: make signoff from a clean checkout
==============================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit f40a283 with an empty build
folder, started at 22:39 UTC and ended at 00:07 with status 0, followed by ``make handoff``, ``make
integration-figures`` and ``make checks-selftest`` in the same clone, which ended at 00:09. Against the
eighth pass, the trunk stage's second session also routes again each trunk with a TopMetal run off its
layer's tracks and each trunk named in the first session's markers (review finding T-11), and the figures
that sign-off's ``record`` check compares with were recorded again.

Results
-------

Both levels passed their whole sign-off runs, and every own check passed at both levels::

    cdr_quad: SIGNOFF PASS cdr_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    hornby_cdr: SIGNOFF PASS hornby_cdr: 30 passed; not applicable: lock, frozen, rebuilt, faults

This is the first clean build in which one ``make signoff`` ended with status 0.

.. list-table:: Flow timing at the slow corner (the kit's Liberty under ``$PDK_ROOT``), clean build
   :header-rows: 1

   * - Stage
     - cdr_quad WNS / TNS (ns)
     - hornby_cdr WNS / TNS (ns)
   * - placed (utilization)
     - +0.001 / 0.0 (58.8%)
     - -0.007 / -0.01 (60.9%)
   * - clock tree
     - -0.494 / -4.4
     - +0.024 / 0.0
   * - global route, after repair (overflow)
     - -0.554 / -62.3 (0)
     - -0.362 / -2.2 (0)
   * - detailed route (markers, antenna nets before repair)
     - -0.258 / -2.6 (0, 34)
     - +0.112 / 0.0 (0, 2)
   * - ECO, first round (new or resized cells)
     - +0.031 / 0.0 (161)
     - +0.209 / 0.0 (4)
   * - ECO, second round (new or resized cells)
     - +0.084 / 0.0 (11)
     - +0.209 / 0.0 (0)

.. list-table:: Whole sign-off runs, clean build
   :header-rows: 1

   * - Figure
     - cdr_quad
     - hornby_cdr
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
   * - setup, hold
     - +0.155 ns, +0.090 ns
     - +0.354 ns, +0.099 ns
   * - port skew (slow), clock pin slew (typical)
     - 0.103 ns, 46.5 ps
     - 0.015 ns, 35.7 ps
   * - IR drop, power
     - 0.40%, 52.4 mW
     - 0.31%, 244.2 mW
   * - cells placed, cell area
     - 39,138, 514,370 um2
     - 22,361, 399,589 um2

The partition's worst setup path runs from lane 3's histogram match register across the strip to the
output register ``hs_data[13]_reg`` at the east edge, through ten wire buffers. The top's lies inside the rate search's centroid
unit (``u_search.u_centroid.taken[2]_reg`` to ``divisor[16]_reg``). Both worst setup paths and both worst hold paths are in
``worst_paths.txt``.

Own checks
----------

Every own check passed: flat timing in both modes at both corners (partition setup +0.084 ns at the slow
corner of the functional mode, boundary +1.067 ns, top +0.210 ns; partition hold +0.040 ns and top hold
+0.084 ns at the fast corner), scan shift, four-state, padding, bands, keep-out, clock layers (0 of 188 and
0 of 111 trunk nets), clocks (top skew 0.421 ns over 12,331 registers of ``clk_core``), current density and
the reset fanout check. ``make checks`` did not yet run the floorplan check, which CI runs on the
partition's global placement. After the build it was run by hand, with the command that ``make checks`` now
runs, on both levels' ``4_gplace.odb``, and passed at both (0 failed items). ``make checks-selftest`` ran 14 self-tests, and each saw its check fail on the
planted fault. ``make handoff`` and ``make integration-figures`` (178 figures) passed. The excerpts are in
``checks.txt`` and ``signoff_cdr_quad.txt``, ``signoff_hornby_cdr.txt``.

The trunk stage
---------------

At the top, the first session left 10 trunks with detours below Metal5 and one antenna violation, and no
trunk with a TopMetal run off its tracks. The second session routed 11 trunks again and ended with 0
markers, 0 detours, 0 antenna violations and 0 trunks off track. At the partition, whose trunks stay on
Metal4 and Metal5, it routed two trunks again for detours.

So in this build the new rule for off-track runs routed no trunk. The pass shows that the change costs
nothing where no such run exists, and the whole sign-off run found no spacing error. The only run of the rule
on off-track trunks is the trial on the eighth pass's trunks, where the two jogs came back at the same place
and no TopMetal1 shape of one trunk lay within 1.64 um of another trunk's (run record Eighth pass).

The flow is not exactly repeatable from detailed routing on. The partition's global route gave the same
figures as in the seventh and eighth passes, while its detailed route ended at -0.258 ns against -0.268 ns and
-0.280 ns there. The top's first trunk session left 10 detours here against 3 in the eighth pass.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` ran on the same build, each with its own output folder (the
partition with 4 cores, the top with 8, after the partition). Both passed, and release 1.1 is tagged
``v1.1`` at commit f40a283::

    SIGNOFF PASS cdr_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hornby_cdr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone had no locked limits beside it, so ``lock`` was not applicable there. ``signoff lock`` in the
working repository found none of the 2 locked files missing or changed (LOCK PASS). The release run of the
partition notes that the kit's extra rules were not run, since the design has over 10,000 cells.
