Fifth pass: make signoff from a clean checkout
==============================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit e364e6c with an empty build
folder, started at 12:26 UTC, followed by ``make handoff``, ``make integration-figures`` and
``make checks-selftest`` in the same clone. Against the fourth pass, the partition places each lane's loop in
a box under its SRAM and then spreads it without boxes (run record Lane loop placement), the ECO step takes
out the buffers that ``repair_design`` adds for antenna diodes alone (review finding T-5), the trunk stage
keeps its diodes out of the rows under the top's Metal5 bands (T-7, run record Top clock trunk jog), and the
top puts diodes beside gates on long runs at global routing (T-8, run record Top-level antennas at global
routing). The top is floorplanned once the partition's routed views exist (T-6). The RTL is that of the
fourth pass.

Before the clean build, the same flow was run once in a build folder of its own (the pre-run): the partition
from synthesis, with its ECO repeated after the fix of buffer trees, and the top against it. Both levels'
whole sign-off runs there were given ``--record``, and their figures are the ones that the clean build's
``record`` checks compare against.

Results
-------

.. list-table:: Flow timing at the slow corner (the kit's Liberty under ``$PDK_ROOT``), clean build
   :header-rows: 1

   * - Stage
     - cdr_quad WNS / TNS (ns)
     - hornby_cdr WNS / TNS (ns)
   * - placed
     - +0.001 / 0.0 (58.8%)
     - +0.012 / 0.0 (60.9%)
   * - clock tree
     - -0.494 / -4.4
     - -0.016 / -0.02
   * - global route, after repair (overflow)
     - -0.554 / -62.3 (0)
     - -0.138 / -0.56 (0)
   * - detailed route (markers, antenna nets before repair)
     - -0.290 / -3.1 (0, 31)
     - +0.179 / 0.0 (0, 2)
   * - ECO (new or resized cells)
     - -0.099 / -0.32 (65)
     - +0.179 / 0.0 (0)

.. list-table:: Whole sign-off runs, clean build
   :header-rows: 1

   * - Figure
     - cdr_quad
     - hornby_cdr
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF FAIL on ``routing`` and ``lvs`` (28 passed)
   * - setup, hold
     - +0.076 ns, +0.096 ns
     - +0.308 ns, +0.104 ns
   * - port skew (slow), clock pin slew (typical)
     - 0.104 ns, 46.0 ps
     - 0.023 ns, 31.8 ps
   * - IR drop
     - 0.40%
     - 0.27%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 98.4%
     - 99.5%, 98.3%
   * - ``record``
     - pass
     - pass (17 of 17)

The partition's figures differ slightly from the pre-run's (setup +0.076 against +0.054 ns). The global
router's estimate already differed in the third decimal of TNS between the two builds at the same thread
count, so the flow does not repeat exactly from global routing on.

The top failed on one short::

    fail shorts: 1 shorts: clknet_3_4_0_clk_core_regs to clknet_6_35__leaf_clk_core_regs on TopMetal1 at 3059.120 1122.000 um

Both nets are clock trunks. The trunk stage's second session ended with 7 markers on four trunks (one short,
six spacing), and the flow went on: the routing step holds the trunks as special wires, so its own checker
reported 0 markers. In the pre-run the same session ended clean (142 trunk nets against 111 here, since the
top's tree differed). The ECO step now routes again the trunks named in the trunk stage's last markers,
with the other trunks held (commit ae22f82). It was not part of the clean ``make signoff``.

The changed ECO step was run by hand on a copy of the clean build's routed top (``8_route.odb``, with the
clean build's partition views), followed by the finish and view steps and a whole sign-off run of the top
against the clean build's partition run::

    eco: 4 trunks with markers of the trunk stage: clk_core clknet_6_35__leaf_clk_core_regs clknet_6_11__leaf_clk_core_regs clknet_3_4_0_clk_core_regs

The detailed router started from 26 markers around the four unrouted trunks and ended with none; flow
timing stayed at +0.179 ns and hold at +0.064 ns, no antenna net was left, and the clock-layer check passed
on the new ``9_eco.odb`` (0 of 111 trunk nets). The sign-off run that followed in that session still
failed ``routing`` and ``lvs`` on the same short, and this record first concluded that the router had laid
the crossing again.

That conclusion was wrong. The finish step of the trial had been started with a build path relative to a
working copy whose build folder pointed at the clean build, so it rewrote the clean build's ``final.odb``
from the clean build's own ``9_eco.odb``, and the trial folder kept its old ``final.odb``, ``final.def`` and
``final.gds`` (written at 13:33, before the ECO at 14:29). Sign-off read that old layout. The trial's
``9_eco.odb`` has no crossing: ``clknet_6_35__leaf_clk_core_regs`` now runs up TopMetal1 at x = 3,063.68 um
and ``clknet_3_4_0_clk_core_regs`` at x = 3,059.12 um. The finish, view and sign-off steps were run again on
that database in the next session, and the top passed (`ECO reroute of the trunks with markers
<trunk_reroute_eco.rst>`_).

Own checks
----------

Every own check passed at both levels except flat timing at the slow corner of the functional mode::

    FAIL flat func slow partition: setup WNS -0.095 ns TNS -1.170 ns 24 violations, hold WNS 0.230 ns TNS 0.000 ns 0 violations
    PASS flat func slow boundary: setup WNS 1.183 ns TNS 0.000 ns 0 violations, hold WNS 0.481 ns TNS 0.000 ns 0 violations
    PASS flat func slow top: setup WNS 0.179 ns TNS 0.000 ns 0 violations, hold WNS 0.375 ns TNS 0.000 ns 0 violations

The 24 endpoints are six in each partition instance, the worst ``u_hist.saturated`` of lane 1 from
``u_hist.match_older``. Flat timing and the flow read the kit's Liberty under ``$PDK_ROOT``, and the
partition's own flow ended at -0.099 ns with it. The sign-off command reads another revision of the same
cells' slow corner and gives the partition +0.076 ns. The path also holds a ``sg13g2_dlygate4sd3_1`` (0.67
ns) that the global routing step's hold repair put in.

``make checks-selftest`` ran 14 self-tests: 13 saw their check fail on the planted fault. The figures
self-test failed again, since its mirror of the build folder linked relative paths from the wrong folder.
That is fixed (links to absolute paths), and the self-test then passed on the clean build (run by hand).
``make handoff`` and ``make integration-figures`` passed (181 figures).
