Sixth pass: make signoff from a clean checkout
==============================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit c86fd19 with an empty build
folder, started at 16:53 UTC and ended at 18:17, followed by ``make handoff``, ``make integration-figures``
and ``make checks-selftest`` in the same clone. Against the fifth pass, the ECO step shortens hold delay cells
on near-critical paths where hold allows, puts buffers beside slow drivers of long wires, and repairs setup to
a 0.1 ns margin (review finding T-10, run record Partition ECO trials); the ECO step's reroute of the trunks
that the trunk stage left with markers (T-9) is part of a clean build for the first time. The RTL is that of
the fourth pass.

Results
-------

**Both levels: SIGNOFF PASS.** ``make signoff`` exited with status 2, since flat timing at the slow corner
of the functional mode failed on the partition's paths (below).

.. list-table:: Flow timing at the slow corner (the kit's Liberty under ``$PDK_ROOT``), clean build
   :header-rows: 1

   * - Stage
     - cdr_quad WNS / TNS (ns)
     - hornby_cdr WNS / TNS (ns)
   * - placed (utilization)
     - +0.001 / 0.0 (58.8%)
     - +0.009 / 0.0 (61.0%)
   * - clock tree
     - -0.494 / -4.4
     - +0.092 / 0.0
   * - global route, after repair (overflow)
     - -0.554 / -62.2 (0)
     - -0.206 / -1.54 (0)
   * - detailed route (markers, antenna nets before repair)
     - -0.251 / -2.6 (0, 33)
     - +0.228 / 0.0 (0, 4)
   * - ECO (new or resized cells)
     - -0.009 / -0.009 (196)
     - +0.228 / 0.0 (0)

.. list-table:: Whole sign-off runs, clean build
   :header-rows: 1

   * - Figure
     - cdr_quad
     - hornby_cdr
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
   * - setup, hold
     - +0.131 ns, +0.096 ns
     - +0.412 ns, +0.121 ns
   * - port skew (slow), clock pin slew (typical)
     - 0.112 ns, 45.3 ps
     - 0.013 ns, 33.1 ps
   * - IR drop
     - 0.40%
     - 0.29%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 98.4%
     - 99.5%, 98.3%
   * - ``routing``, ``lvs``, ``drc``, ``antenna``
     - pass
     - pass
   * - ``record``
     - pass (17 of 17)
     - pass (17 of 17)

The top's trunk stage left no marker in this build, so its ECO step routed no trunk again and changed no
cell. The partition's ECO step shortened 7 delay cells (6 of them to ``sg13g2_buf_1``), resized 105 cells
and put 72 buffers beside slow drivers; it ended with 0 router markers and no antenna net.

Own checks
----------

Every own check passed at both levels except flat timing at the slow corner of the functional mode::

    FAIL flat func slow partition: setup WNS -0.009 ns TNS -0.037 ns 4 violations, hold WNS 0.251 ns TNS 0.000 ns 0 violations
    PASS flat func slow boundary: setup WNS 1.108 ns TNS 0.000 ns 0 violations, hold WNS 0.550 ns TNS 0.000 ns 0 violations
    PASS flat func slow top: setup WNS 0.228 ns TNS 0.000 ns 0 violations, hold WNS 0.408 ns TNS 0.000 ns 0 violations

The four endpoints are one in each partition instance: ``u_nco.phase[18]`` of lane 2 from
``u_nco.phase[0]``, the path on which the partition's own flow ended at -0.009 ns. It is the NCO's phase
accumulation, a carry chain of NAND and AOI cells with no delay cell on it; the ECO's setup repair reported
that it could not repair all setup violations (RSZ-0062). Flat func fast, flat shift slow and fast, scan
shift, four-state, padding, bands, keep-out, clock layers (0 of 188 and 0 of 111 trunk nets), clocks,
current density and the reset fanout check passed.

A second ECO round on this build's routed partition (run by hand, 4 threads, the same ECO step reading the
first round's database and extraction) resized 4 more cells and ended at 0.000 ns with TNS 0. That round is
part of the flow from commit 2ec066a, whose clean build is the seventh pass.

``make checks-selftest`` ran 14 self-tests, and each saw its check fail on the planted fault. ``make
handoff`` and ``make integration-figures`` passed.
