Tenth pass: make signoff from a clean checkout
==============================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit 0a4ec9f with an empty build
folder, started at 00:36 UTC and ended at 02:08, followed by ``make handoff``, ``make integration-figures``
and ``make checks-selftest`` in the same clone, which ended at 02:11. The flow is the ninth pass's, and
``make checks`` now runs the floorplan check as well.

Results
-------

Both levels passed their whole sign-off runs, and every own check passed except the clock-layer check at the
top, so ``make signoff`` ended with a failing status::

    cdr_quad: SIGNOFF PASS cdr_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    hornby_cdr: SIGNOFF PASS hornby_cdr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FAIL trunk clknet_6_0__leaf_clk_core_regs: Metal4 3.8 um, 2 vias below Metal5
    FAIL trunk clknet_6_22__leaf_clk_core_regs: Metal4 3.8 um, 2 vias below Metal5
    FAIL trunk clknet_6_23__leaf_clk_core_regs: Metal4 0.8 um, 2 vias below Metal5
    FAIL trunk layers: 3 of 111 trunk nets, 8.4 um (Metal4 8.4 um) and 6 vias below Metal5 outside the pin access

.. list-table:: Whole sign-off runs and flat timing, clean build
   :header-rows: 1

   * - Figure
     - cdr_quad
     - hornby_cdr
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
   * - setup, hold
     - +0.137 ns, +0.092 ns
     - +0.411 ns, +0.124 ns
   * - flat timing, func: setup at slow, hold at fast
     - +0.039 ns, +0.041 ns
     - +0.184 ns, +0.113 ns (boundary +1.010 ns, +0.162 ns)
   * - own checks
     - all pass, floorplan included
     - all pass except clock layers (3 of 111 trunk nets)

``make checks-selftest`` ran 14 self-tests, and each saw its check fail on the planted fault. ``make handoff``
and ``make integration-figures`` passed.

Cause
-----

The top's first trunk session left 11 trunks with detours below Metal5 and 3 with TopMetal1 runs off the
tracks, so the second session routed 13 trunks again together. Their pin access windows were all open in
that session, and three of them ended with a Metal4 hop of 0.8 to 3.8 um between two Metal5 vias inside
another trunk's window:

- ``clknet_6_23__leaf_clk_core_regs``, at (3,302.78, 394.70) um, inside the window of a pin of
  ``clknet_6_22__leaf_clk_core_regs`` (``clkbuf_leaf_292_clk_core_regs/A``);
- ``clknet_6_22__leaf_clk_core_regs``, at (3,298.46, 389.24) um, inside the window of the driver of
  ``clknet_6_23__leaf_clk_core_regs``;
- ``clknet_6_0__leaf_clk_core_regs``, at (3,061.34, 238.04) um, beside the column's clock buffers.

The trunk stage then ended with ``trunks_with_detours 3`` and 0 markers, and the later stages hold the
trunks, so the hops reached the final layout. The eighth and ninth passes routed 4 and 11 trunks again in
that session, and none of them took another trunk's window.

The flow is not exactly repeatable. The partition's global route gave TNS -62.192 ns against -62.295 ns in
the ninth pass, and its detailed route -0.277 ns against -0.258 ns. The top's first trunk session left 11
detours against 10.

Fix and trial
-------------

The trunk stage's second session now runs in rounds, a session each, up to six. A round routes again only
trunks whose pins lie at least 20 um from those of every other trunk of the round. The trunks that took a
diode go first, since the antenna repair has taken their wires off. The other trunks wait for the next round,
held like every trunk that is not routed. Later rounds take the waiting trunks and those named in the last
round's markers. The rounds stop once no trunk waits and none has a detour.

A trial ran the rounds on a copy of this build's top trunks, as the second session had left them (4 threads).
Round 1 routed ``clknet_6_23__leaf_clk_core_regs``, ``clknet_6_0__leaf_clk_core_regs`` and
``clknet_3_5_0_clk_core_regs``, and left ``clknet_6_22__leaf_clk_core_regs`` and
``clknet_3_0_1_clk_core_regs`` waiting. Round 2 routed the two, and the stage ended with 0 detours, 0
markers, 0 antenna violations and 0 waiting trunks. The trial went on through the routing step and both ECO
rounds with the project's scripts, run by hand:

.. list-table:: Top trial from the trunk stage's rounds, slow corner
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - markers, antenna nets
   * - detailed route
     - -0.058 / -0.34
     - 0, 2 before repair and 0 after
   * - ECO, first round (1 cell)
     - +0.171 / 0.0
     - 0, 0
   * - ECO, second round (0 cells)
     - +0.171 / 0.0
     - 0, 0

On the partition's trunks from this build's global route, the first session left 2 detours, and one round
routed both again with 0 detours.

The trial then went on in a copy of this build, in a clone of commit 5664328 with the tenth pass's partition:
the finish step and the three timing views by hand with the project's scripts, ``make
check-clock-layers-hornby_cdr``, and a whole sign-off run of the top (10 cores)::

    PASS trunk layers: 0 of 111 trunk nets, 0.0 um (none) and 0 vias below Metal5 outside the pin access
    SIGNOFF PASS hornby_cdr: 30 passed; not applicable: lock, frozen, rebuilt, faults

Sign-off gave setup +0.398 ns and hold +0.124 ns. The other own checks were not run on the trial, and no
clean build has yet run the flow with rounds (commit 5664328).
