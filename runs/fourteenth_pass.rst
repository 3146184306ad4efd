Fourteenth pass: release build of release 1.4, not finished
===========================================================

The build started at 06:22 UTC in a fresh clone of commit 116accc, at 8 threads, with the frozen levels
alone (``make final-cdr_quad views-cdr_quad final-hornby_cdr views-hornby_cdr``, 60 minutes). The same
checkout then moved to the ECO's commit b2d718e for ``make -j2 signoff`` at 07:38, and to commit 653a38a
for ``make -j2 -k signoff`` at 08:51. At each move make redid only the stages whose inputs' content had
changed: the ECO's stages and the sign-off runs. The frozen levels' inputs are the same at all three
commits. So the frozen levels come from a clean checkout, and the ECO from a checkout that was clean before
the two moves; no stage's input came from outside the checkout. This build is not release 1.4: its ECO did
not reach sign-off before the build was stopped (below).

Frozen levels
-------------

Both levels were rebuilt equal to the thirteenth pass's, which equal release 1.3's: ``final.odb`` of the
partition and of the top, the top's ``final.v`` and every timing view have the same checksums as the
thirteenth pass's (the partition's GDS differs in its header only). Both whole sign-off runs, at commit
653a38a, passed::

    SIGNOFF PASS cdr_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hornby_cdr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's setup slack is +0.109 ns and hold +0.096 ns; the frozen top's setup +0.348 ns and hold
+0.112 ns. The frozen top's ``ir`` fed its straps at the 54 points of ``power.sources`` and passed, so its
configuration has no IR row in ``signoff/pending``. ``record`` passed at both levels against
``runs/signoff.csv`` as the thirteenth pass recorded it again.

The search ECO
--------------

**First run** (commit b2d718e). The import placed 3,520 new and 10,661 unchanged cells in the region and
its repair, in a session of its own, met setup at placement with 0.195 ns to spare; cells added 4,123,
removed 1,069. Global routing gave -1.004 ns, and its sizing rounds -0.283 ns. The trunks were routed
alone with none off its layers, and the other 17,425 nets routed with no marker after 16 iterations. After
routing: setup -0.341 ns (total -3.07 ns), hold +0.034 ns, 20 nets over the antenna ratio, on the flow's
extraction at the slow corner. The routing step's first repair round sized 46 cells (setup -0.235 ns before
its reroute), put 14 buffers beside slow drivers, and then stopped on DPL-0036: no room for three upsized
window registers, as in the search ECO's third trial.

**Second run** (commit 653a38a), with the registers held at their size through the routing step's rounds
and sized instead at global routing, where the region's cells shift for them. The import placed the
region differently from the first run, since the stage's script had changed (run record Search ECO, fourth
trial): placement +0.129 ns, global routing -0.923 ns, after its sizing rounds -0.191 ns (445 cells
sized). Detailed routing ended with no marker after 38 iterations (from 13 markers at the 21st). After
routing: setup -0.352 ns with a total of only -0.666 ns, hold +0.059 ns, 14 nets over the antenna ratio, on
the flow's extraction at the slow corner; 3,662 registers held. The routing step's first repair round sized
5 cells (-0.177 ns before its reroute, worst endpoint ``peak_total[17]``), put 10 buffers beside slow
drivers, and legalized its 16 new or resized cells with no failure. Its reroute was running when the build
was stopped, so this run has no second round, finish or sign-off.

Not done in this build: the ECO's sign-off run, ``make eco-frozen-except`` and the ECO's rows of
``runs/signoff.csv``, ``make handoff``, ``make checks-selftest``, ``signoff run --release``, ``signoff lock``,
``make ir-corners``, ``make worst-paths`` and ``make integration-figures``.
