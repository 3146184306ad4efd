Eleventh pass: make signoff from a clean checkout
=================================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit 60ba04f with an empty build
folder, started at 03:05 UTC and ended at 04:47, followed by ``make handoff``, ``make integration-figures``
and ``make checks-selftest`` in the same clone, which ended at 04:50. Its flow is the tenth pass's with two
changes: the top's trunks are routed again in rounds (review finding T-13), and every OpenROAD stage runs
with address-space randomization off and a fixed environment (run record Repeatable stages).

A second clean build of the same commit, the twin, ran at the same time in a folder with a longer path, with
another ``HOME`` and an extra variable in its environment, and with the same commands.

Results
-------

``make signoff`` ended with status 0, and so did the three commands after it, in both builds::

    SIGNOFF PASS cdr_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hornby_cdr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS clock layers cdr_quad final.odb: 188 trunk nets
    PASS clock layers hornby_cdr final.odb: 111 trunk nets
    PASS flat func slow: 0 timing misses
    PASS flat func fast: 0 timing misses

The lock check had nothing to compare in the clone's folder. The partition's ``record`` check passed with a
setup slack of +0.109 ns against the +0.229 ns recorded from the eighth pass, within its tolerance of 0.15 ns.

.. list-table:: Whole sign-off runs and flat timing, clean build
   :header-rows: 1

   * - Figure
     - cdr_quad
     - hornby_cdr
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
   * - setup, hold
     - +0.109 ns, +0.096 ns
     - +0.309 ns, +0.115 ns
   * - flat timing, func: setup at slow, hold at fast
     - +0.021 ns, +0.046 ns
     - +0.161 ns, +0.112 ns (boundary +1.195 ns, +0.149 ns)
   * - clock pin slew at typical, port skew
     - 46.2 ps, 0.107 ns
     - 32.5 ps, 0.016 ns
   * - IR drop
     - 0.40%
     - 0.34%
   * - cells placed, cell area
     - 39,139, 514,435 um2
     - 22,287, 398,257 um2
   * - own checks
     - all pass, floorplan included
     - all pass
   * - self-tests of the own checks
     - 14 of 14 failed on their planted faults, as they must
     -

Trunk rounds
------------

The top's first trunk session left 11 trunks with detours, one trunk with a TopMetal1 run off the layer's
tracks and one antenna violation. The rounds then routed them again::

    round 2
    trunks_waiting 0
    trunks_left 0
    trunks_with_detours 0
    trunks_off_track 1
    drc_markers 0

The run off the tracks stayed, and sign-off's ``routing`` and ``drc`` checks passed with it, so the spacing
that T-11 describes held in this build. The partition needed one round for its 2 trunks with detours. The
clock-layer check passed at both levels, with pin access up to 143.5 um of Metal4 at the top and none of it
outside the windows.

Repeatability
-------------

Every stage database of the two builds was compared by checksum. The netlists, the databases of every stage,
the final databases and the timing views are equal. The GDS files differ in their time stamps only: KLayout's
layout comparison found both levels' streams identical (243 and 246 cells). The parasitics files differ in
their ``*DATE`` line only. Both builds' sign-off runs printed the same figures, digit for digit.

.. list-table:: Checksums, first 8 digits, eleventh pass and twin
   :header-rows: 1

   * - File
     - Eleventh pass
     - Twin
   * - cdr_quad 4_gplace.odb
     - 7f096bfc
     - 7f096bfc
   * - cdr_quad 8_route.odb
     - 370f28e9
     - 370f28e9
   * - cdr_quad final.odb
     - e8666977
     - e8666977
   * - cdr_quad final.v
     - dca1f3a6
     - dca1f3a6
   * - hornby_cdr final.odb
     - aeeb36cb
     - aeeb36cb
   * - hornby_cdr final.v
     - 3df6edd7
     - 3df6edd7

The ninth and tenth passes, without the fixed environment, parted at the partition's global placement.

Record and release
------------------

``signoff run --record`` wrote both levels' figures from this build into ``runs/signoff.csv`` (each level in a
run of its own, with its own output folder). ``signoff run --release`` then ran on the same build from the
main checkout, where the locked limits are present::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cdr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hornby_cdr: 31 passed; not applicable: frozen, rebuilt, faults

``signoff lock`` gave LOCK PASS. Release 1.2 is tagged on the commit that adds this record.

Not checked
-----------

Builds on another machine image were not compared. The environment that the flow keeps holds ``PATH`` and
``PDK_ROOT``, so an image with other paths can give another, equally repeatable, result. The flow figures
of this build are not those of the ninth pass: its partition's flow slack after the ECO was +0.015 ns (the
ninth pass +0.084 ns), and sign-off read +0.109 ns.
