Eighth pass: make signoff from a clean checkout
===============================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit fe3c809 with an empty build
folder, on a new machine of the same kind, started at 21:10 UTC and ended at 22:47 (the follow-up targets at 22:50), followed by ``make
handoff``, ``make integration-figures`` and ``make checks-selftest`` in the same clone. The flow is the
seventh pass's (commit 2ec066a); only records changed since.

Results
-------

Every own check passed at both levels, flat timing included, and every check of both whole sign-off runs
passed except one. The partition failed ``record``: its setup slack lay further above the figure recorded
in ``runs/signoff.csv`` than the check allows. The top's ``levels`` check then failed, since it reads the
partition's verdict::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.22903, recorded as 0.053602 (within 0.15)
    SIGNOFF FAIL cdr_quad (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail cdr_quad: build/signoff/cdr_quad/report.json says FAIL
    SIGNOFF FAIL hornby_cdr (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The recorded figures dated from the fifth pass's pre-run (+0.054 ns). The sixth and seventh passes
(+0.131 and +0.189 ns) still lay within 0.15 ns of it. The figures of ``runs/signoff.csv`` were recorded
again from this pass's two ``report.json`` files, and the ninth pass was started from that commit
(f40a283).

The top passed ``routing`` and ``drc``. Its trunk stage again laid TopMetal1 runs off the layer's tracks
(review finding T-11), but none of them lay within 1.64 um of another trunk (see below).

.. list-table:: Flow timing at the slow corner (the kit's Liberty under ``$PDK_ROOT``), clean build
   :header-rows: 1

   * - Stage
     - cdr_quad WNS / TNS (ns)
     - hornby_cdr WNS / TNS (ns)
   * - placed (utilization)
     - +0.001 / 0.0 (58.8%)
     - +0.001 / 0.0 (61.0%)
   * - clock tree
     - -0.494 / -4.4
     - -0.035 / -0.04
   * - global route, after repair (overflow)
     - -0.554 / -62.3 (0)
     - -0.186 / -2.1 (0)
   * - detailed route (markers, antenna nets before repair)
     - -0.268 / -2.5 (0, 32)
     - +0.074 / 0.0 (0, 1)
   * - ECO, first round (new or resized cells)
     - +0.021 / 0.0 (171)
     - +0.178 / 0.0 (1)
   * - ECO, second round (new or resized cells)
     - +0.019 / 0.0 (13)
     - +0.178 / 0.0 (0)

The partition's global route and clock tree gave the same figures as in the seventh pass. Its detailed route
gave -0.268 ns against -0.280 ns there, so routing was again not exactly repeatable between two clean builds
of the same flow (a weakness that the README lists).

.. list-table:: Whole sign-off runs, clean build
   :header-rows: 1

   * - Figure
     - cdr_quad
     - hornby_cdr
   * - verdict
     - SIGNOFF FAIL on ``record`` (28 passed)
     - SIGNOFF FAIL on ``levels`` (29 passed)
   * - setup, hold
     - +0.229 ns, +0.086 ns
     - +0.416 ns, +0.116 ns
   * - port skew (slow), clock pin slew (typical)
     - 0.107 ns, 46.3 ps
     - 0.019 ns, 30.5 ps
   * - IR drop, power
     - 0.40%, 52.4 mW
     - 0.27%, 244.2 mW

Own checks
----------

Every own check passed at both levels: flat timing in both modes at both corners (partition setup
+0.019 ns at the slow corner of the functional mode, boundary +1.097 ns, top +0.178 ns; partition hold
+0.040 ns and top hold +0.114 ns at the fast corner), scan shift, four-state, padding, bands, keep-out,
clock layers (0 of 188 and 0 of 111 trunk nets), clocks, current density and the reset fanout check.
``make checks-selftest`` ran 14 self-tests, and each saw its check fail on the planted fault. ``make
handoff`` and ``make integration-figures`` (180 figures) passed.

The top's trunks off track
--------------------------

A script run by hand on a copy of this build's ``7_trunks.odb`` (not part of the repository) listed every
TopMetal1 shape of the 111 trunk nets. Two trunks ran on TopMetal1 off the layer's tracks, both at
x = 3,060.00 um, the x of the Metal2 and Metal4 tracks between the TopMetal1 tracks at 3,059.12 and
3,061.40 um, beside the top's column of clock buffers:

- ``clknet_3_4_0_clk_core_regs``: a 4 um jog from the track at 3,059.12 um to 3,060.00 um and back
  (y = 1,106 to 1,110 um);
- ``clknet_6_35__leaf_clk_core_regs``: a 4 um step from the track at 3,059.12 um through 3,060.00 um to the
  track at 3,061.40 um (y = 1,206 to 1,210 um).

No TopMetal1 shape of one trunk lay within 1.64 um of another trunk's. The seventh pass's short run at the
same x lay 1.52 um from a trunk on the track at 3,056.84 um, where the layer's width and spacing of 1.64 um
each need 3.28 um between centres, while the tracks lie 2.28 um apart.

The trunk stage's second session was then changed to route again, with the other trunks held, each trunk
with a TopMetal run off its layer's tracks, and each trunk that the first session's markers name (the ECO
step reads only the second session's markers). The seventh pass's trial in the ECO step had shown that
against held trunks the router kept the TopMetal1 spacing. A trial of the new second session on a copy of
this build's ``7_trunks.odb`` (4 threads, 29 s) named the two trunks, routed them again with 0 markers, 0
detours below Metal5 and 0 antenna violations. Both jogs came back at the same place, so the router lays
them by choice where it meets no conflict. The hand-run script again found no TopMetal1 shape within 1.64 um
of another trunk's. The ninth pass is the clean build of that flow.
