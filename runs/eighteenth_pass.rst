Eighteenth pass: the search's runs at every k, and the release build
====================================================================

The seventeenth pass left one miss of release 1.4's sign-off: the top's clock trunk
``clknet_3_3_1_clk_core_regs`` ran 66.4 um on Metal2 and Metal4. Two faults of the rate search were then
found inside the rule for k (design review, findings X-4 and X-5): at k = 7 a run that held only the lower
tail of a multiple straddling bin 255, or that ended at the threshold on a wide peak's flank, set the seed,
and near 25 bins at k = 0 to 6 the five-bin window held only part of a wide peak. Both are fixed in the model
and the RTL, and both levels were built again in one clone.

Causes and fixes
----------------

* Search, model first and then the RTL bit for bit: a lane whose first window peak lies at bin 8 or above
  takes runs of bins at every k. A run starts above a quarter of the threshold, ends at the larger of that and
  a sixteenth of its largest bin, and counts only with a bin above the threshold. A run whose window reaches
  bin 255 is left out where a peak came before it. Runs at every k alone merged neighbouring multiples below
  about 6 bins and broke the testbench's workload and idle channels (4.0 to 6.7 samples a bit at k = 0), and
  with the quarter alone the tails of tall peaks at 8 bins joined them (k = 0, lane vectors' jitter), so the
  window stays below bin 8 and the level follows the largest bin.
* Trunk stage: its rounds stopped on waiting trunks and detours alone, so the seventeenth pass's sixth and
  last round ended with a TopMetal1 short between two trunks, and the ECO step routed the marked one without
  the trunk obstructions. The rounds now also go on while the last round left a marker, up to 12. On a copy
  of the seventeenth pass's trunk stage, rounds 7 to 10 took the two trunks in turn and round 10 ended clean.
* Top clock tree: the first top of this pass failed sign-off ``electrical`` on 8 pins, the eight level-3
  buffers of the register tree driving 16 leaf buffers each (limit 8). The column's 3,565 registers gave 449
  leaf clusters, one more than six levels of the H-tree hold, and the builder places no buffer on the seventh
  level's short segments (162 um below level 3, against its 250 um). The top's clock step now splits the loads
  of such a buffer into groups of 8 behind new buffers of the same kind (16 added).

The build
---------

One clone at /var/cache/hornby/p32/repo, started empty at commit 52bcc5f, built the partition with
``make -j2 NUM_THREADS=8 signoff-cdr_quad``. Its stage inputs are those of the seventeenth pass, and it
reproduced that pass's partition (SIGNOFF PASS, ``record`` passed on every figure). The clone was then
brought forward with ``git pull`` to each later commit, and ``make`` ran the top's stages, whose input hashes
had changed, while the partition's stages were left as built since theirs had not. The top was built twice:
at commit 66d483e (failed ``electrical``, above) and from its clock step at commit 04f3e70.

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
   * - ``hornby_cdr``, first build
     - -0.094
     - -0.067
     - -0.169
     - +0.114
     - +0.144 (second round equal)
   * - ``hornby_cdr``, from the clock step
     - -0.094
     - -0.069
     - -0.189
     - -0.051
     - +0.209 (second round equal)

The floorplan check reads 52.7% of 779,693 um2 at the partition's global placement and 56.4% of 727,742 um2 at the top's,
against the specification's 52% and 56% within 3 points. Synthesis puts 59.2% of the column's area in the
top's cells (55.9% at global placement in the seventeenth pass), since the search's second peak finder now
runs on every lane: the top's synthesized cell area grew from 401,144 to 405,242 um2. The trunk stage ended in
round 4 of the first build and round 3 of the second with no marker, so the ECO step routed no trunk again.

.. list-table:: Whole sign-off runs of the build
   :header-rows: 1
   :widths: 22 40 13 13 12

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Mutants caught
   * - ``cdr_quad``, ``make signoff-cdr_quad`` at 52bcc5f
     - SIGNOFF PASS, 29 checks (``record`` passed on the seventeenth pass's figures)
     - +0.214
     - +0.098
     - 30 of 30, 20 of 20
   * - ``hornby_cdr``, first build, in ``make signoff`` at 5c8b98a
     - ``electrical`` failed (8 pins over the fanout limit); the run was stopped during ``drc``, and every
       other check that had ended passed
     - n/a
     - n/a
     - n/a
   * - ``hornby_cdr``, ``--record`` at 04f3e70
     - SIGNOFF PASS, 30 checks; figures written to ``runs/signoff.csv`` (commit 52a6427)
     - +0.368
     - +0.090
     - 28 of 30, 20 of 20
   * - both, ``make -j2 signoff`` at 04f3e70, with 52a6427's records pulled in before the top's run
     - SIGNOFF PASS ``cdr_quad``, 29 checks; SIGNOFF PASS ``hornby_cdr``, 30 checks (``record`` 18 of 18)
     - +0.214, +0.368
     - +0.098, +0.090
     - 30 of 30, 20 of 20; 28 of 30, 20 of 20
   * - both, ``--release`` at 52a6427
     - SIGNOFF PASS, 30 checks and 31 checks with the lock compared
     - +0.214, +0.368
     - +0.098, +0.090
     - as above

The records of the top were committed while ``make signoff`` was running the partition, and the clone was
brought to that commit before the top's run read them. ``signoff lock`` gave LOCK PASS. The top's survivors
are 25 (the reset synchronizer's bypass of the ``RESCAN_DONE`` departure toggle) and 32 (bit 11 of lane 0's
lower-limit sum), as in earlier passes; no mutant of the search engine survived.

Own checks
----------

``make -k checks flat-timing`` ran at the end of ``make signoff`` and every check passed. Flat timing at the
slow corner in the functional mode::

      PASS flat func slow partition: setup WNS 0.140 ns TNS 0.000 ns 0 violations, hold WNS 0.286 ns
      PASS flat func slow boundary: setup WNS 0.587 ns TNS 0.000 ns 0 violations, hold WNS 0.563 ns
      PASS flat func slow top: setup WNS 0.209 ns TNS 0.000 ns 0 violations, hold WNS 0.330 ns
      PASS flat func fast top: setup WNS 3.451 ns TNS 0.000 ns 0 violations, hold WNS 0.082 ns

The clock-layer check of the top::

      PASS trunk layers: 0 of 194 trunk nets, 0.0 um (none) and 0 vias below Metal5 outside the pin access

.. list-table:: Top, seventeenth and eighteenth passes
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Seventeenth pass
     - Eighteenth pass
   * - sign-off setup, hold (ns)
     - +0.282, +0.128
     - +0.368, +0.090
   * - synthesized cells
     - 21,216
     - 21,602
   * - utilization at global placement (floorplan check)
     - 55.9%
     - 56.4%
   * - clock trunk nets, below Metal5
     - 115, one with 66.4 um
     - 194, none
   * - flat timing, top at func slow (ns)
     - +0.155
     - +0.209
   * - rescan of the workload (cycles)
     - 4,934
     - 4,949

Hand-off and the rest
---------------------

``make ir-corners`` ran on this build: the top's worst drop is 0.46% at the typical corner (208.87 mW) and
0.39% at the fast corner (218.35 mW), against 0.56% at the slow corner of its sign-off run. ``make worst-paths``
wrote ``runs/worst_paths.txt`` from the two sign-off runs of ``make signoff``. ``make handoff`` wrote both
levels' views, and its plain SDC timed as the constraints in all 12 level, mode and corner runs (168 PASS
lines, no FAIL). ``make integration-figures`` printed 203 figures with no FAIL line (a first print, before ``make handoff``,
failed on the three sections that read the hand-off manifests), and
``make checks-selftest`` saw each of its 20 self-tests fail on its planted fault. The integration notes take
their figures from that print.

What was not run: ``make ci`` on a fresh clone of the release commit (CI of the landing runs it).
