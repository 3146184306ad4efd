Twelfth pass: make signoff from a clean checkout
================================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit 530130d with an empty build
folder, started at 09:25 UTC and ended with status 0. ``make handoff``, ``make checks-selftest`` and
``make integration-figures`` followed in the same clone, each with status 0, and ended at 11:11. Against the
eleventh pass the flow writes antenna data into every abstract (review finding R-1), the hand-off writes plain
SDC (R-3), and the bench and the own checks are those of findings R-5 to R-7 and W-7. A trial build of commit
b4b0fa0, which carries the abstract change alone, had given the same top.

Results
-------

.. list-table:: Whole sign-off runs, clean build
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Mutants caught
   * - ``cdr_quad``
     - SIGNOFF PASS, 29 checks
     - +0.109
     - +0.096
     - 30 of 30, 20 of 20
   * - ``hornby_cdr``
     - SIGNOFF PASS, 30 checks
     - +0.348
     - +0.112
     - 29 of 30, 20 of 20

The top's ``antenna`` check passed with no note, so the partitions' inputs were judged with the gate and
diffusion areas of the partition's abstract::

    PASS  antenna      1 of 1 items passed, 24 s

Every own check passed, flat timing included (func slow: partition +0.021 ns, boundary +1.088 ns, top
+0.175 ns; func fast hold: partition +0.046 ns, boundary +0.148 ns, top +0.107 ns). The top's trunk stage left
8 detours after its first session and 0 after two rounds, with one TopMetal1 run off its tracks, which sign-off's
``routing`` and ``drc`` passed. 17 of 17 self-tests failed on their planted faults, among them the new scan
tie-off, lead limit and hand-off SDC checks. The hand-off SDC check passed for 12 of 12 files
(``runs/handoff_sdc.txt``), and ``runs/handoff_lef.txt`` keeps the abstracts' obstructions and two pins.

Repeatability
-------------

The partition's stage databases equal the eleventh pass's up to clock tree synthesis. From detailed routing on
its databases differ in 196 bytes, while its DEF, netlists, GDS layers, timing views and parasitics are equal.
The text of the flow library changed in this pass, and as in review finding T-14 the heap then moves, so
OpenROAD orders some objects otherwise. The trial build of b4b0fa0 and this build, in different folders, gave
equal databases at every partition stage and an equal top.

What was not run
----------------

The integration notes' figures were not printed again from this build.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` ran from the working repository on this build, each level with its
own output folder, and ``signoff lock`` gave LOCK PASS::

    SIGNOFF PASS cdr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hornby_cdr: 31 passed; not applicable: frozen, rebuilt, faults
