Runs
====

Every run that decided something has a record in this folder. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates on cells and nets and the SDC's uncertainty, from the flow's own timing
after the stage named. Before clock tree synthesis the clocks are ideal, so hold is not reported.
Overflow and DRC counts appear once a run reaches global and detailed routing.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 12 12 10 10 8 8 8 14

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First synthesis <first_synthesis.rst>`_
     - cdr_quad
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 390,853 (2 slots)
   * - `Placement, first RTL <placement.rst>`_
     - cdr_quad
     - detailed placement
     - -10.13
     - -15,833
     - n/a
     - n/a
     - n/a
     - 583,830
   * - `Placement, first RTL <placement.rst>`_
     - hornby_cdr
     - detailed placement
     - -6.85
     - -1,874
     - n/a
     - n/a
     - n/a
     - 349,508
   * - `Placement, restructured NCO and phase detector <placement.rst>`_
     - cdr_quad
     - detailed placement
     - -0.963
     - -64.3
     - n/a
     - n/a
     - n/a
     - 493,947
   * - `Placement, two slots and lane columns <placement.rst>`_
     - cdr_quad
     - detailed placement
     - -0.177
     - -1.435
     - n/a
     - n/a
     - n/a
     - 429,559
   * - `Placement, two slots and lane columns <placement.rst>`_
     - hornby_cdr
     - detailed placement
     - +0.038
     - 0
     - n/a
     - n/a
     - n/a
     - 348,102

   * - `First back-end trial <backend_trial.rst>`_
     - cdr_quad (4 slots)
     - GDS
     - -5.55
     - -8,538
     - +0.022
     - 0
     - 0
     - 530,572

   * - `Second back-end round <backend_second.rst>`_
     - cdr_quad
     - global route
     - -3.089
     - -1,061.6
     - +0.063
     - 56
     - n/a
     - 497,126
   * - `Second back-end round, 1,000 um wire limit <backend_second.rst>`_
     - cdr_quad
     - detailed placement
     - -0.351
     - -1.599
     - n/a
     - n/a
     - n/a
     - 439,892
   * - `Second back-end round, 1,000 um wire limit <backend_second.rst>`_
     - hornby_cdr
     - detailed placement
     - +0.013
     - 0
     - n/a
     - n/a
     - n/a
     - 351,391

   * - `First full pass <full_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run
     - -2.005
     - -117.8
     - -0.050
     - 0
     - 0
     - 494,918
   * - `First full pass <full_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run
     - +0.004
     - 0
     - +0.067
     - 0
     - 0
     - 381,336

   * - `Second pass <second_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run
     - -1.356
     - -93.4
     - +0.041
     - 0
     - 0
     - 520,602
   * - `Second pass <second_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run
     - +0.262
     - 0
     - +0.068
     - 0
     - 0
     - 387,734
   * - `Clock pin slew of lone registers <clock_slew.rst>`_
     - cdr_quad
     - global route
     - -1.556
     - -182.4
     - +0.081
     - 0
     - n/a
     - 517,305
   * - `Flat timing, partitions' share of boundary nets <flat_timing.rst>`_
     - hornby_cdr, flat
     - second pass, routed
     - -1.316
     - -351.6
     - +0.176
     - n/a
     - n/a
     - n/a
   * - `NCO and phase detector restructure <nco_restructure.rst>`_
     - cdr_quad
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 404,908
   * - `Lane placement trials, A: lane columns <lane_placement.rst>`_
     - cdr_quad
     - global route
     - -4.103
     - -630.5
     - n/a
     - 748
     - n/a
     - n/a
   * - `Lane placement trials, D: loop boxes <lane_placement.rst>`_
     - cdr_quad
     - global route
     - -4.326
     - -408.0
     - +0.02
     - 8,520
     - n/a
     - n/a
   * - `ECO with pin swaps <eco_pin_swap.rst>`_
     - cdr_quad
     - ECO, second pass's routing
     - -1.301
     - -107.6
     - +0.035
     - 0
     - 0
     - 519,786
   * - `Third pass, clean checkout <third_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run
     - -1.341
     - -51.5
     - +0.072
     - 0
     - 0
     - 530,835
   * - `Third pass, clean checkout <third_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run
     - +0.330
     - 0
     - +0.129
     - 0
     - 0
     - 394,556
   * - `Clock trunks routed first <clock_layers.rst>`_
     - cdr_quad
     - ECO (from the second pass's global route)
     - -1.509
     - -97.9
     - +0.029
     - 0
     - 0
     - 520,584
   * - `Clock trunks routed first <clock_layers.rst>`_
     - hornby_cdr
     - detailed route (from the second pass's global route)
     - +0.233
     - 0
     - +0.065
     - 0
     - 0
     - 387,701
   * - `Top-level antenna net <top_antenna.rst>`_
     - hornby_cdr
     - GDS and sign-off's antenna check (from the third pass's clock tree)
     - +0.183
     - 0
     - +0.115
     - 0
     - 0
     - 394,625

   * - `Top-level antennas at global routing <top_antenna_groute.rst>`_
     - hornby_cdr
     - ECO (from the rebuild's clock tree, after the fourth pass)
     - +0.032
     - 0
     - +0.063
     - 0
     - 0
     - 401,324

   * - `Port skew in the partition <port_skew.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (fourth pass, before the clean build)
     - -1.551
     - -40.4
     - +0.109
     - 0
     - 0
     - 530,721
   * - `Fourth pass, clean checkout <fourth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run
     - -2.328
     - -91.4
     - +0.100
     - 0
     - 0
     - 530,746
   * - `Top clock trunk jog <top_clock_jog.rst>`_
     - hornby_cdr
     - trunk stage (fourth pass's clean-run global route, rebuilt)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (3 before)
     - n/a
   * - `Lane loop placement <lane_loop_placement.rst>`_
     - cdr_quad
     - global route (fourth pass's floorplan)
     - -0.554
     - -62.2
     - +0.083
     - 0
     - n/a
     - 511,908
   * - `Lane loop placement, routed <lane_loop_placement.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (fifth pass, before the clean build)
     - +0.054
     - 0
     - +0.085
     - 0
     - 0
     - 512,958
   * - `Fifth pass, clean checkout <fifth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.076
     - 0
     - +0.096
     - 0
     - 0
     - 512,900
   * - `Fifth pass, clean checkout <fifth_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (FAIL on one trunk short)
     - +0.308
     - 0
     - +0.104
     - 0
     - 1 short
     - 398,450
   * - `ECO reroute of the trunks with markers <trunk_reroute_eco.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run of the fifth pass's top after the ECO (SIGNOFF PASS)
     - +0.308
     - 0
     - +0.105
     - 0
     - 0
     - 398,450
   * - `Partition ECO trials <partition_eco_trials.rst>`_ (trial F)
     - cdr_quad
     - ECO on the fifth pass's routed database, flow timing
     - +0.049
     - 0
     - +0.054
     - 0
     - 0
     - 514,315
   * - `Sixth pass, clean checkout <sixth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.131
     - 0
     - +0.096
     - 0
     - 0
     - 514,932
   * - `Sixth pass, clean checkout <sixth_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.412
     - 0
     - +0.121
     - 0
     - 0
     - 399,290
   * - `Seventh pass, clean checkout <seventh_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.189
     - 0
     - +0.099
     - 0
     - 0
     - 514,709
   * - `Seventh pass, clean checkout <seventh_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (FAIL on TopMetal1 spacing between two trunks)
     - +0.304
     - 0
     - +0.105
     - 0
     - 2 spacing
     - 398,847
   * - `Eighth pass, clean checkout <eighth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (FAIL on ``record``: setup +0.229 ns against the recorded +0.054 ns)
     - +0.229
     - 0
     - +0.086
     - 0
     - 0
     - 514,491
   * - `Eighth pass, clean checkout <eighth_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (FAIL on ``levels``, the partition's verdict)
     - +0.416
     - 0
     - +0.116
     - 0
     - 0
     - 398,979
   * - `Eighth pass: trunks off track, trial <eighth_pass.rst>`_
     - hornby_cdr
     - trunk stage's second session on a copy of the eighth pass's trunks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - `Ninth pass, clean checkout <ninth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.155
     - 0
     - +0.090
     - 0
     - 0
     - 514,370
   * - `Ninth pass, clean checkout <ninth_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.354
     - 0
     - +0.099
     - 0
     - 0
     - 399,589
   * - `Tenth pass, clean checkout <tenth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.137
     - 0
     - +0.092
     - 0
     - 0
     - 514,546
   * - `Tenth pass, clean checkout <tenth_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (SIGNOFF PASS; own clock-layer check FAIL, 3 trunks)
     - +0.411
     - 0
     - +0.124
     - 0
     - 0
     - 398,704
   * - `Tenth pass: trunk rounds, trial <tenth_pass.rst>`_
     - hornby_cdr
     - trunk rounds to a whole sign-off run (SIGNOFF PASS) on a copy of the tenth pass's trunks; flow figures after the ECO
     - +0.171
     - 0.0
     - +0.079
     - n/a
     - 0
     - n/a
   * - `Repeatable stages <repeatability.rst>`_
     - cdr_quad
     - global placement, repeated on the ninth pass's power-grid database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Eleventh pass, clean checkout <eleventh_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF PASS); twin build identical
     - +0.109
     - 0
     - +0.096
     - 0
     - 0
     - 514,435
   * - `Eleventh pass, clean checkout <eleventh_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (SIGNOFF PASS); every own check PASS; twin build identical
     - +0.309
     - 0
     - +0.115
     - 0
     - 0
     - 398,257
   * - `Twelfth pass, clean checkout <twelfth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF PASS); views equal to the eleventh pass's
     - +0.109
     - 0
     - +0.096
     - 0
     - 0
     - 514,435
   * - `Twelfth pass, clean checkout <twelfth_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (SIGNOFF PASS, antenna check on the partition inputs); every own check PASS
     - +0.348
     - 0
     - +0.112
     - 0
     - 0
     - 398,210 (sign-off, 3.9821e+05)
   * - `Search ECO, trial on release 1.3 <search_eco.rst>`_
     - hornby_cdr (ECO)
     - cone import and placement; detailed routing stopped in its third iteration
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,004 (unfinished)
     - n/a
   * - `Thirteenth pass, trial <thirteenth_pass.rst>`_
     - cdr_quad
     - GDS, whole sign-off run (SIGNOFF FAIL on record alone: power at the slow corner)
     - +0.109
     - 0
     - +0.096
     - 0
     - 0
     - 514,435
   * - `Thirteenth pass, trial <thirteenth_pass.rst>`_
     - hornby_cdr
     - GDS, whole sign-off run (SIGNOFF FAIL on record and levels alone); ECO routing stopped at 13,178
       markers after four iterations
     - +0.348
     - 0
     - +0.112
     - 0
     - 0
     - 398,210 (sign-off, 3.9821e+05)
   * - `Search ECO, second trial <search_eco.rst>`_
     - hornby_cdr (ECO)
     - cone import, repair and placement on copies of the thirteenth pass's databases; stopped at placement
     - -6.281 (placement, after repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Search ECO, third trial <search_eco.rst>`_
     - hornby_cdr (ECO)
     - second complete run on copies of the thirteenth pass's databases: routed, both repair rounds, finish
       and a whole sign-off run (SIGNOFF FAIL: 3,465 nets without wires, 101 registers not equivalent)
     - +0.137 (flow's extraction, after the repair rounds)
     - 0
     - +0.096
     - n/a
     - 0 (router)
     - 438,822 (flow's report)
   * - `Search ECO, third trial, third run <search_eco.rst>`_
     - hornby_cdr (ECO)
     - routed with every net; the routing step's first repair round stopped (DPL-0036), so no finish
     - -3.625 (flow's extraction, after routing)
     - -74.800
     - +0.061
     - n/a
     - 0 (router)
     - 438,929 (flow's report)
   * - `Search ECO, fourth trial <search_eco.rst>`_
     - hornby_cdr (ECO)
     - import, repair in its own session, and the repair at global routing, in a copy of the build (trial);
       routing stopped by hand
     - -0.133 (global routing, after its repair)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - `Fourteenth pass <fourteenth_pass.rst>`_
     - cdr_quad, hornby_cdr (frozen)
     - clean checkout: both frozen levels rebuilt and signed off (SIGNOFF PASS)
     - +0.109, +0.348 (sign-off)
     - 0
     - +0.096, +0.112
     - n/a
     - 0
     - 514,440; 398,210 (sign-off)
   * - `Fourteenth pass, ECO first run <fourteenth_pass.rst>`_
     - hornby_cdr (ECO)
     - routed; the routing step's first repair round stopped (DPL-0036), so no finish
     - -0.341 (flow's extraction, after routing)
     - -3.071
     - +0.034
     - n/a
     - 0 (router)
     - 442,688 (flow's report)
   * - `Fourteenth pass, ECO second run <fourteenth_pass.rst>`_
     - hornby_cdr (ECO)
     - routed; stopped with the build during the routing step's first repair round
     - -0.352 (flow's extraction, after routing)
     - -0.666
     - +0.059
     - n/a
     - 0 (router)
     - 443,452 (flow's report)

   * - `Fifteenth pass, partition stopped <fifteenth_pass.rst>`_
     - cdr_quad
     - routing step's second repair round; stopped (a rebuffer run of 4.5 ns on a phase error path)
     - -0.423 (flow, after the first round)
     - n/a
     - +0.05
     - 0
     - 0
     - n/a
   * - `Fifteenth pass, top trials <fifteenth_pass.rst>`_
     - hornby_cdr
     - clock tree, five trials of the column's utilization and legalization
     - -5.11 to +0.056 (flow, after the tree)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Fifteenth pass <fifteenth_pass.rst>`_
     - cdr_quad, hornby_cdr
     - both levels routed and signed off; top with 10 um gaps to the columns
     - +0.056, +0.130 (sign-off)
     - 0
     - +0.098, +0.111
     - 0
     - 0
     - 515,510; 469,480 (sign-off)
   * - `Sixteenth pass <sixteenth_pass.rst>`_
     - cdr_quad, hornby_cdr
     - clean build with the weighted fit; partition trials taken back; top ECO's worse second round discarded
     - +0.056, -0.276 (sign-off)
     - 0, -0.847
     - +0.098, +0.130
     - 0
     - 0
     - 515,510; 481,780 (sign-off)
   * - `Seventeenth pass, top trials <seventeenth_pass.rst>`_
     - hornby_cdr
     - four trials of the FIFO, centroid and placement fixes on the old outline; stopped at routing, the ECO,
       the tree and global routing
     - -0.691 to +0.048 (flow)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - `Seventeenth pass <seventeenth_pass.rst>`_
     - cdr_quad, hornby_cdr
     - clean build with the partition 2,836.32 um long and the top's column 436.88 um wide
     - +0.214, +0.282 (sign-off)
     - 0, 0
     - +0.098, +0.128
     - 0
     - 0
     - 508,630; 480,850 (sign-off)
   * - `Eighteenth pass <eighteenth_pass.rst>`_
     - hornby_cdr
     - first top of the search's runs at every k; sign-off ``electrical`` failed on 8 tree buffers driving 16
     - +0.144 (flow, after repair)
     - 0
     - +0.080
     - 0
     - 0
     - 488,687 (flow)
   * - `Eighteenth pass <eighteenth_pass.rst>`_
     - cdr_quad, hornby_cdr
     - clean build of release 1.4: the partition of the seventeenth pass, the top again from its clock step
       with the tree buffers split
     - +0.214, +0.368 (sign-off)
     - 0, 0
     - +0.098, +0.090
     - 0
     - 0
     - 508,630; 489,480 (sign-off)
   * - `Nineteenth pass <nineteenth_pass.rst>`_
     - cdr_quad, hornby_cdr
     - clean build of release 1.4's stage inputs, signed off with the bench of a058d90 (findings X-6, X-7);
       equal to the eighteenth pass in every recorded figure
     - +0.214, +0.368 (sign-off)
     - 0, 0
     - +0.098, +0.090
     - 0
     - 0
     - 508,630; 489,480 (sign-off)

Cell area is standard-cell area without the SRAMs, taken after the stage. The pictures
``cdr_quad_place.png`` and ``hornby_cdr_place.png`` show the placements of the eighteenth pass (the
partition's equals the seventeenth pass's), ``cdr_quad_route.png`` the routed partition of the seventeenth
pass, equal to the eighteenth's, and ``hornby_cdr_route.png`` the eighteenth pass's routed top with its
partitions as abstracts. ``worst_paths.txt`` holds both levels' worst setup and hold paths from the
eighteenth pass's sign-off runs.
The hand-off views made from the second pass are described in `Hand-off views <handoff.rst>`_, and
``rules.txt`` holds excerpts of their rule reports.

``signoff.csv`` holds the main figures that sign-off's ``record`` check compares each run with. They were
written by the seventeenth pass's sign-off run with ``--record`` of the partition and the eighteenth pass's
of the top.
