Sixteenth pass: the weighted fit, and the release build
=======================================================

The search's fit now weighs each peak four times the one below it (design review, finding X-1), which changes
the top alone. The flow's own and the flat timing of the partition had failed by 0.16 to 0.19 ns on lane 1's NCO
loop in the fifteenth pass, so three changes of the partition were tried first. None ended better than the
fifteenth pass, and the release build keeps the partition's stage inputs of that pass.

Partition trials
----------------

Each trial ran from synthesis in a clone of the main branch. The NCO figures are the worst slack of lane 0 to 3
at placement, with ideal clocks and placement parasitics (func constraints), from a script in a scratch folder.

.. list-table:: Partition trials
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Trial
     - Cells
     - Period to phase
     - Phase to phase
     - Phase to ``limit_seen``
     - Later stages
   * - fifteenth pass (stage inputs of 787e425)
     - 31,507
     - +0.015
     - -0.024
     - +0.015
     - tree -0.513, global routing -0.834, repair rounds -0.147 then -0.191
   * - repair at placement to +0.3 ns (6183969)
     - 31,507
     - +0.057
     - +0.137
     - +0.188
     - tree -0.406, global routing -0.935, repair rounds -0.241
   * - NCO phase sums split at bit 20
     - 31,306
     - +0.149
     - -0.021
     - +0.015
     - not run
   * - split sums as parallel-prefix adders kept out of the technology-free abc pass
     - 31,888
     - +0.296
     - +0.285
     - +0.307
     - not run
   * - the same, with the ungated registers timed 0.35 ns late at placement and repair to +0.1 ns (0e3f407)
     - 31,888
     - +0.414
     - +0.085
     - -0.125
     - tree -0.730, global routing -1.129 (the histogram's saturation flag); stopped

The first four trials were read at placement only. The last one ran through global routing, where the
histogram's saturation flag (``u_hist.match_older`` to ``u_hist.saturated``, a ripple of the count's increment
in that synthesis) had become the worst path at -1.129 ns, with lane 0's period into the phase detector at
-0.75 ns. The split NCO was proven equal to the committed one with yosys ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` (802 of 802 cells proven; the same run failed on a copy with one constant changed). Its
prefix adders left six mutation survivors in the new high-bit logic, four of which new ``lanes`` vectors in a
scratch copy of the bench caught; neither the NCO nor those vectors are in the tree. A trial with the
technology-free abc pass left out for the whole partition had 39,235 synthesized cells, above the limit of
32,000.

Flat timing against sign-off
----------------------------

Sign-off's run of the partition reads lane 1's period-to-phase path at +0.056 ns and the flat check at
-0.161 ns. The data path is 6.61 ns in sign-off and 6.81 ns in the flow's report of the same path, with the
same launch clock. Sign-off's timing script reads
``/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.3), while the flow
and the flat check read the kit's file in ``$PDK_ROOT`` (revision 0.1.4). The two files differ in 5,034 lines,
pin capacitances among them. Which part of the 0.2 ns each difference makes was not measured.

The build
---------

The build ran at 8 threads in a clone at /var/cache/hornby/p24/repo. It started empty from commit c15d370 with
the partition files of fa065be in the working tree, moved to fa065be (same content, no stage redone), and ran
``make -j2 signoff`` there. The partition came out equal to the fifteenth pass at every reported stage. The
top's second ECO round took its setup from -0.410 to -1.022 ns: it upsized the loads of a single-size
``sg13g2_nand3_1`` on the command FIFO's write enable, which slowed from 0.29 to 0.89 ns. The flow was changed
(commit c293a62): the top's ECO repairs with buffering too, and a second round that ends worse than it began is
discarded. The clone moved to that commit, and make redid the top from its ECO step. Buffering left the first round at -0.410 ns, the second
round again ended at -1.022 ns and was discarded.

.. list-table:: Flow's own timing by stage (slow corner, flow constraints)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Placement
     - Clock tree
     - Global routing
     - Routed
     - After repair rounds
   * - ``cdr_quad``
     - -0.024
     - -0.513
     - -0.834
     - -0.526
     - -0.147, then -0.191
   * - ``hornby_cdr``
     - +0.009
     - -0.645
     - -0.851
     - -0.718
     - -0.410 (second round -1.022, discarded)

The top's column holds 67.2% of its area in synthesized cells after floorplanning (65.3% in the fifteenth
pass), 400,728 um2 of logic with the weighted fit. Its worst paths after the repair rounds are ``cmd_valid``
into the command FIFO's memory (an input with 4.5 ns of its 10 ns period outside, through the write-enable
decode and a fanout tree of ``sg13g2_buf_4``, ``buf_2``, ``buf_2`` and ``buf_1``), and the owed
``RESCAN_DONE`` flag into the status FIFO's ``wr_ready`` (-0.14 ns).

.. list-table:: Whole sign-off runs of the build
   :header-rows: 1
   :widths: 20 40 13 13 14

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Mutants caught
   * - ``cdr_quad``
     - SIGNOFF PASS, 29 checks
     - +0.056
     - +0.098
     - 30 of 30, 20 of 20
   * - ``hornby_cdr``
     - SIGNOFF FAIL, 27 passed; ``slack``, ``antenna`` and ``record`` failed
     - -0.276
     - +0.130
     - 28 of 30, 20 of 20

The top's failures::

    fail setup/func/slow_1p08V_125C: -0.27602 ns (at least 0), cmd_valid to u_cmd_fifo.memory[3][28]_reg/D; 4 of 8252 endpoints miss, by 0.8465 ns in all
    fail nets: 1 nets break an antenna rule: cmd_data[30] on Metal4 at input15329/A (ratio 353.58, at most 200.00)

``record`` failed on six figures, setup among them. The top's IR drop is 0.55%, its clock pin slew 77.6 ps.
The partition's figures were recorded from a run with ``--record`` on this build (SIGNOFF PASS, 29 checks;
commit 8f40a33), and ``signoff run signoff/cdr_quad.toml --release`` then gave ``SIGNOFF PASS cdr_quad: 30
passed``. The top's figures were not recorded, and no release run of the top was made. ``signoff lock`` gave
LOCK PASS.

Own checks
----------

``make -k checks flat-timing`` ran at the end of ``make signoff``. Every check passed but two:

* flat timing, functional mode, slow corner::

      FAIL flat func slow partition: setup WNS -0.162 ns TNS -2.753 ns 44 violations, hold WNS 0.241 ns
      PASS flat func slow boundary: setup WNS 1.113 ns TNS 0.000 ns 0 violations, hold WNS 0.414 ns
      FAIL flat func slow top: setup WNS -0.410 ns TNS -2.155 ns 13 violations, hold WNS 0.380 ns

  Shift mode and the fast corner pass (func fast hold: partition +0.045 ns, boundary +0.132 ns, top
  +0.113 ns).
* the floorplan check of the top: ``FAIL utilization: 63.6% of 639421 um2 free in 4_gplace.odb, target 56%
  within 3 points``.

What was not run
----------------

``make checks-selftest`` ran on this build: 20 of 20 self-tests failed their check on its planted fault.
``make worst-paths`` wrote ``runs/worst_paths.txt`` from the two whole sign-off runs. ``make handoff``,
``make ir-corners`` and ``make integration-figures`` were not run on this build, and the integration notes'
measured figures are still those of earlier passes. The top's ECO was not repaired further, its antenna net was not fixed, and the
command FIFO's input path is open (``signoff/pending``).
