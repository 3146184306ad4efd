Nineteenth pass: release 1.4's layout signed off with the bench's new checks
============================================================================

Two one-line faults planted in the RTL passed every run of the testbench (design review, findings X-6 and
X-7): a write of ``SEARCH_THRESHOLD`` that drops bit 15, and an engine whose copy of the search settings
follows the registers during a rescan. The ``backpressure`` and ``search`` runs gained the checks that each
fault fails (commit a058d90); the RTL, constraints and flow are those of release 1.4 (commit 04f3e70). This
pass built both levels again from an empty clone and ran the whole sign-off with the new bench, so that the
gate simulations of both netlists run the new checks too.

The checks on the faults
------------------------

Each fault was planted in a scratch copy of the RTL and the bench built there with the sign-off command's
Verilator options (one thread, ``+verilator+seed+1``). The bench of commit c044cd4 passed both runs on both
faults. The bench of a058d90 gave:

.. list-table:: Bench of a058d90 on planted faults
   :header-rows: 1
   :widths: 40 15 45

   * - Fault
     - Run
     - First failure
   * - ``threshold <= write_data[14:0]`` in ``top_regs``
     - ``backpressure``
     - top settings 00007fff 000fffff 00000fff after writes of all ones
   * - same
     - ``search``
     - top reg 0 reads 00000000, expected 00008000
   * - ``else if (!(start && !busy))`` for the held settings in ``rate_search``
     - ``search``
     - ``RESCAN_DONE`` seeded 0000, no estimate 0007, expected 0007 and 0000
   * - only ``SEARCH_MIN_COUNT``'s copy follows the register
     - ``search``
     - seeded 0000, no estimate 0070, expected 0070 and 0000
   * - only ``SEARCH_TOLERANCE``'s copy follows the register
     - ``search``
     - seeded 0000, no estimate 0700, expected 0700 and 0000
   * - the engine's held threshold drops bit 15
     - ``search``
     - seeded 0008, no estimate 0000, expected 0000 and 0008

On the RTL both runs pass: ``search`` in 18.5 s and ``backpressure`` in 0.9 s. Sign-off's bench, coverage and
mutants on a058d90 (out of the build, ``--only lock,design,bench,mutants,coverage``): all 12 runs pass in 24.9 s
of simulation, lines 99.5% and branches 98.5%, 28 of 30 mutants and 20 of 20 in control logic caught, with
survivors 25 and 32 as in earlier passes.

The build
---------

One clone, started empty at commit c044cd4, ran ``make -j2 final-hornby_cdr views-hornby_cdr`` at 8 threads
(the partition in about 90 minutes, the top's stages after it in about 52). It was brought to commit 82b7ac3 with
``git pull``, which changed no stage input, and ``make -j2 signoff`` ran there. The partition equals the
eighteenth pass's in every sign-off figure, and so does the top: the ``record`` check passed on all 17 and 18
figures that ``runs/signoff.csv`` holds. The top's trunk stage ended in round 3 with no marker.

.. list-table:: Whole sign-off runs of the build
   :header-rows: 1
   :widths: 22 40 13 13 12

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Mutants caught
   * - both, ``make -j2 signoff`` at 82b7ac3
     - SIGNOFF PASS ``cdr_quad``, 29 checks; SIGNOFF PASS ``hornby_cdr``, 30 checks (``gatesim`` 24 of 24,
       ``record`` 18 of 18)
     - +0.214, +0.368
     - +0.098, +0.090
     - 30 of 30, 20 of 20; 28 of 30, 20 of 20
   * - both, ``--release`` at 82b7ac3
     - SIGNOFF PASS, 30 checks and 31 checks with the lock compared
     - +0.214, +0.368
     - +0.098, +0.090
     - as above

``signoff lock`` gave LOCK PASS. ``make -k checks flat-timing`` ran at the end of ``make signoff`` and every
check passed, with the eighteenth pass's figures: flat setup at func slow +0.140 ns in the partitions, +0.587
ns at the boundary and +0.209 ns in the top; 0 of 194 top trunks below Metal5; utilization at global
placement 52.7% and 56.4%.

What was not run on this build: ``make handoff``, ``make ir-corners``, ``make integration-figures`` and
``make checks-selftest``, since no view, check or figure they read changed; the eighteenth pass's results
stand for them.

``.ci/run`` passed on a fresh clone of commit 355053a with an empty ``HOME`` (exit 0, about 35 minutes):
bench, coverage and mutants of the top as above, the partition through global placement with its checks,
both levels' early runs and the documents.
