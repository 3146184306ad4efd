Partition ECO trials: hold delay cells, slow drivers and the setup margin
=========================================================================

In the fifth pass's clean build the partition passed sign-off (setup +0.076 ns), but flat timing, which
reads the kit's Liberty under ``$PDK_ROOT`` as the flow does, failed the partition's paths at the slow
corner of the functional mode by -0.095 ns (24 endpoints, six in each instance). The partition's own flow
had ended at -0.099 ns (TNS -0.321 ns, 5 endpoints) with the same Liberty, so the miss comes from the flow,
not from flat timing. The worst path ran from ``u_hist.match_last`` to ``u_hist.saturated`` of lane 2::

    0.725    5.494 v u_quad0/hold44396/X (sg13g2_dlygate4sd3_1)
    0.785    8.850 ^ u_quad0/_57901_/X (sg13g2_and4_2)          0.180 pF, slew 0.593 ns
    -0.095   slack (VIOLATED)

and the second from ``u_nco.phase[0]`` to ``u_regs.limit_seen[2]`` of lane 3, whose end is a
``sg13g2_nor2_2`` (the kit's largest NOR2) into 0.085 pF of wire with a 0.56 ns slew and 0.49 ns of delay.

Causes
------

- The delay cell was put in by the global routing step's hold repair. On the routed database its hold
  slack was 0.426 ns; as a ``sg13g2_buf_1`` it would still have 0.227 ns (its hold path ends at an SRAM's
  ``A_DIN``). The ECO step's setup repair only resizes, and does not shorten delay cells.
- The ECO step's setup repair only resizes. Buffering was allowed in one trial and inserted nothing, since
  the repair has no parasitics for a new net and falls back to wire-load models (EST-0027).
- The repair aimed at 0 ns, and its estimate, made with the old wires of new and resized cells, differed
  from the extraction after the reroute by up to 0.1 ns (trial A: -0.089 ns estimated, -0.105 ns extracted).

Trials
------

Each trial ran the ECO step (``ROUTE_STEP=eco``) on a copy of the clean build's routed partition
(``8_route.odb`` and its extracted parasitics, flow of commit e364e6c plus the changes named) at 4 threads.
Slack is the flow's own, after the reroute and extraction, at the slow corner.

.. list-table:: Partition ECO, routed database of the fifth pass
   :header-rows: 1
   :widths: 40 12 12 10 12 14

   * - Trial
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - ECO cells
     - DRC, antenna
   * - fifth pass, clean build (resizing only)
     - -0.099
     - -0.321
     - +0.057
     - 65
     - 0, 0
   * - A: delay cells with negative setup slack shortened, hold kept at 0.05 ns
     - -0.105
     - -0.262
     - +0.059
     - 63
     - 0, 0
   * - B: as A, with buffering allowed in the repair
     - -0.105
     - -0.262
     - +0.059
     - 63
     - 0, 0
   * - C: as A with a window of 0.1 ns, again after the repair; buffer beside drivers over 0.45 ns slew on
       failing paths
     - -0.031
     - -0.074
     - +0.059
     - 68
     - 0, 0
   * - D: as C, buffers on paths within 0.1 ns
     - -0.007
     - -0.011
     - +0.052
     - 107
     - 0, 0
   * - E: as D, repair margin 0.05 ns, windows 0.15 ns, slew 0.4 ns
     - -0.052
     - -0.064
     - +0.051
     - 164
     - 0, 0
   * - F: as E, repair margin 0.1 ns
     - +0.049
     - 0
     - +0.054
     - 183
     - 0, 0

In trial A the worst delay cell was not shortened: on the routed database its setup slack was +0.004 ns,
and it failed only after the repair's other changes. Trial B's repair listed ``BufferMove`` and inserted no
buffer. Trial E's worst path ran through ten ``sg13g2_buf_2`` of a 2 mm wire from lane 3's histogram to the
partition's ``hs_data`` register, which the repair did not upsize at a margin of 0.05 ns.

Decision
--------

Trial F's settings went into the ECO step of both levels (commit c86fd19): delay cells on paths with less
than 0.15 ns of setup slack step down while their hold slack stays at 0.05 ns; the repair resizes to a
0.1 ns margin; delay cells are shortened again within 0.1 ns; and a ``sg13g2_buf_8`` goes beside each
driver with a slew over 0.4 ns on a path within 0.15 ns. The sixth pass's clean build repeats it from
synthesis.

Not done: flat timing was not run on the trial, since the top was not rebuilt around it; in the fifth pass
the partition's paths read 0.004 ns better flat than in the partition's own flow.
