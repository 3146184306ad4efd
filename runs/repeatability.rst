Repeatable stages
=================

The ninth and tenth passes ran the same partition flow at 8 threads on the same RTL, yet their global route
TNS differed (-62.295 and -62.192 ns), and the top's first trunk session left 10 and 11 detours. This record
finds where the two builds first part, why, and what the flow now does about it.

Where the builds part
---------------------

The stage files of the two builds' partition folders were compared by checksum, and the stages' databases
were written out as DEF and compared:

.. list-table:: Ninth and tenth passes, partition stages
   :header-rows: 1

   * - Stage
     - Inputs' hash
     - Log
     - DEF
     - Database
   * - synthesis, floorplan, power grid
     - equal
     - equal
     - equal
     - equal
   * - global placement
     - equal
     - equal
     - equal
     - differs
   * - placement (repair, legalisation, scan)
     - differs (its input differs)
     - equal
     - differs: pin order inside 3 nets of repair buffers, such as ``net39533 ( fanout39539 A ) ( fanout39540 A )``
       against ``( fanout39540 A ) ( fanout39539 A )``
     - differs
   * - global route
     - differs
     - differs: ``Final number of vias: 280927`` against ``280925``
     - differs
     - differs

So the global placement stage wrote a different database from the same inputs, with the same log and the same
DEF, and the difference showed as a different pin order after the next stage's repair. From there the global
router's trees differ, and each later stage departs further.

Cause
-----

The placement stage of the partition was run again on the ninth pass's global placement database, four times
at 3 threads: it gave the ninth pass's own DEF and database each time. The global placement stage was then
run on the ninth pass's power-grid database:

.. list-table:: Global placement of the partition, same inputs, 3 threads
   :header-rows: 1

   * - Run
     - Address-space randomization
     - Environment
     - Database checksum (first 8 digits)
   * - a
     - off (``setarch --addr-no-randomize``)
     - the shell's
     - 6ab953f9
   * - b
     - off
     - the shell's
     - 6ab953f9
   * - c
     - on
     - the shell's
     - 96e179cb
   * - d
     - on
     - the shell's
     - 40d15200
   * - e, in a folder with a longer path
     - off
     - the shell's
     - 6ab953f9
   * - d again
     - off
     - ``env -i`` with PATH, HOME and PDK_ROOT only
     - 4fb139c8

With randomization on, each run gave its own database. With it off, the runs repeated, whatever the folder,
but a smaller environment gave another database again. OpenROAD orders some objects by their address, and the
environment's strings shift the heap. All six logs report the same figures.

Fix
---

``scripts/fixed_env.sh`` runs each OpenROAD stage, and the hand-off session, with randomization off and with
only the flow's own variables in the environment (``PATH``, ``PDK_ROOT``, ``PYTHON_EXE``, the stage's
variables). It fails the stage if the kernel refuses to turn randomization off. Its content is part of every
stage's hash. Two runs of global placement through it, one from an environment with a 3,000-character extra
variable and another ``HOME``, gave the same database (c3811bea). Synthesis was already repeatable: both
passes' netlists were equal.

The whole flow was tested by two clean builds of commit 60ba04f, started together from different folders and
environments (run record Eleventh pass: make signoff from a clean checkout). Every stage database, both final
databases, the netlists and the timing views came out equal, and the GDS files differ only in their time
stamps. Builds on another machine image were not compared.

CI's run of ``.ci/run`` on a fresh clone of the commit that records the eleventh pass (b55e17c), with an empty
``HOME``, built the partition through placement at 8 threads. Its global placement and placement databases
equal the eleventh pass's (7f096bfc and 28013873).
