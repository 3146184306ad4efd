Seventh pass: make signoff from a clean checkout
================================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit 2ec066a with an empty build
folder, started at 18:19 UTC and ended at 20:07, followed by ``make handoff``, ``make integration-figures``
and ``make checks-selftest`` in the same clone. Against the sixth pass, the ECO step runs a second round that
repairs again on the first round's extraction, with every trunk held.

Results
-------

The partition passed sign-off, and every own check passed at both levels, flat timing included. The top
failed ``routing`` and ``drc`` on TopMetal1 spacing between two clock trunks::

    fail rules/Metal_Spacing/TopMetal1: 2 in .../routing/violations.txt: clknet_3_0_0_clk_core_regs and clknet_3_0_1_clk_core_regs at 3058.420 390.000 um, clknet_3_0_0_clk_core_regs and clknet_3_0_1_clk_core_regs at 3058.420 396.810 um
    fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (3058.42, 396.81) in hornby_cdr
    SIGNOFF FAIL hornby_cdr (not signed off): 28 passed; failed: routing, drc; not applicable: lock, frozen, rebuilt, faults

.. list-table:: Flow timing at the slow corner (the kit's Liberty under ``$PDK_ROOT``), clean build
   :header-rows: 1

   * - Stage
     - cdr_quad WNS / TNS (ns)
     - hornby_cdr WNS / TNS (ns)
   * - placed (utilization)
     - +0.001 / 0.0 (58.8%)
     - -0.054 / -0.10 (60.9%)
   * - clock tree
     - -0.494 / -4.4
     - +0.017 / 0.0
   * - global route, after repair (overflow)
     - -0.554 / -62.2 (0)
     - -0.183 / -0.86 (0)
   * - detailed route (markers, antenna nets before repair)
     - -0.280 / -2.7 (0, 30)
     - +0.171 / 0.0 (0, 4)
   * - ECO, first round (new or resized cells)
     - -0.013 / -0.013 (180)
     - +0.171 / 0.0 (0)
   * - ECO, second round (new or resized cells)
     - +0.070 / 0.0 (10)
     - +0.171 / 0.0 (0)

.. list-table:: Whole sign-off runs, clean build
   :header-rows: 1

   * - Figure
     - cdr_quad
     - hornby_cdr
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL on ``routing`` and ``drc`` (28 passed)
   * - setup, hold
     - +0.189 ns, +0.099 ns
     - +0.304 ns, +0.105 ns
   * - port skew (slow), clock pin slew (typical)
     - 0.100 ns, 46.5 ps
     - 0.013 ns, 39.3 ps
   * - IR drop
     - 0.40%
     - 0.27%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 98.4%
     - 99.5%, 98.3%

Own checks
----------

Every own check passed at both levels: flat timing in both modes at both corners (partition setup
+0.070 ns at the slow corner of the functional mode, boundary +1.160 ns, top +0.171 ns; partition hold
+0.046 ns at the fast corner), scan shift, four-state, padding, bands, keep-out, clock layers (0 of 188 and
0 of 111 trunk nets), clocks, current density and the reset fanout check. ``make checks-selftest`` ran 14
self-tests, and each saw its check fail on the planted fault. ``make handoff`` and ``make
integration-figures`` passed.

The top's trunk spacing
-----------------------

``clknet_3_0_1_clk_core_regs`` runs up TopMetal1 at x = 3,060.00 um from y = 390 to 410 um, between the
layer's tracks at 3,059.12 and 3,061.40 um, and so lies 1.52 um from ``clknet_3_0_0_clk_core_regs`` on the
track at 3,056.84 um (1.64 um required). The trunk stage's second session ended with 0 markers, so the ECO
step had no marker to act on. The fifth pass's short (T-9) also came with TopMetal1 runs at x = 3,060.00 um.

A trial on a copy of this build's routed top let the ECO step also route again every trunk with a TopMetal1
or TopMetal2 run off its layer's tracks in the layer's own direction. On the routed databases that rule
named 4 of 111 trunks here, 7 in the fifth pass (both shorted trunks among them) and 1 in the sixth pass.
The ECO routed the four again with 0 markers, but three of them were still off track, and four trunks then
ran 223.5 um on Metal2 to Metal4 outside their pin access, so the clock-layer check failed::

    FAIL trunk layers: 4 of 111 trunk nets, 223.5 um (Metal2 27.3 um, Metal3 54.2 um, Metal4 142.0 um) and 23 vias below Metal5 outside the pin access

The whole sign-off run of that trial top passed (SIGNOFF PASS, 30 checks, ``routing`` and ``drc``
included). The ECO step's router runs without the trunk stage's obstructions below the trunk layers, so a
trunk that it routes again can leave those layers, and the clock-layer rule is one of the project's own
checks. The rule was not kept (review finding T-11, open). The same weakness applies to the trunks that the
ECO step routes again for the trunk stage's markers (T-9); in the fifth pass's trial of that step the
clock-layer check passed, and in the sixth and seventh passes no trunk had markers.
