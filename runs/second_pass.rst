Second pass: wire estimates, antennas after the ECO, top port buffers and clock balance
=======================================================================================

This pass rebuilt both levels from synthesis at eight threads on a new machine, first on the flow of the
first full pass (commit 49a54b9) as a baseline, then with the changes below (flow of commit d44c119 for the
partition, commit 540a8d7 for the top). The RTL is that of the freeze (commit 8702a9b).

Estimates against extraction
----------------------------

The baseline reproduced the first pass's loss after routing: global routing read -0.868 ns and the routed
partition -2.457 ns. On the worst routed path the drivers' loads were about twice what global routing had
estimated for the same nets (``fanout18501/X`` 0.404 pF against 0.190 pF, with 1,670 um of routed wire).
The per-layer capacitance that the flow used came from the kit's LibreLane configuration, and a fit of the
routed partition's extraction gave a different picture:

.. list-table:: Wire capacitance per layer, fF/um, nominal
   :header-rows: 1

   * - Layer
     - Flow estimate before
     - Fit to extraction
     - Routed length (mm)
   * - Metal2
     - 0.169
     - 0.156
     - 370
   * - Metal3
     - 0.183
     - 0.213
     - 1,016
   * - Metal4
     - 0.166
     - 0.152
     - 183
   * - Metal5
     - 0.086
     - 0.215
     - 789

The fit is a least-squares solution over 17,333 nets with more than 20 um of wire (median error 8%).
Metal5 carries a third of the partition's wire and was underestimated 2.5 times. With the fitted values,
and sign-off's 12% spread of the capacitance at the slow and fast corners, global routing of the baseline's
own tree read -2.60 ns against -2.51 ns extracted, and the five nets of the worst path came within 4% of
their extracted capacitance. The flow now uses the fit at every stage before extraction.

Antennas and SRAM pins
----------------------

Sign-off's antenna check on the baseline counted 17 nets where the routing step had left one: the ECO step
reroutes the nets that it changes, and did no antenna repair after that. It now repairs antennas after its
reroute in the same rounds as the routing step. The SRAM address and data pins missed their Liberty limits
after routing (0.94 ns against 0.595 ns, 87 fF against 64 fF), so global routing's repair keeps 20% of slew
and load margin.

The first ECO on the new placement, with a hold margin of 0.1 ns, stalled in detailed routing: its sixth
pass took 21 minutes on 62 markers beside the south-east corner of lane 2's SRAM, where the Metal2 supply
stitches end below the band. It was stopped. The ECO with the margin of 0.05 ns (as committed) passed the
same spot in its seventh to twelfth passes and ended with no marker.

Partition
---------

.. list-table:: cdr_quad, flow of commit d44c119, slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
     - Other
   * - placement
     - -0.758
     - -10.5
     - n/a
     - 59.5%
     - 37,672 cells
   * - clock tree
     - -1.129
     - -62.1
     - +0.086
     - 64.4%
     -
   * - global route
     - -1.498
     - -194.0
     - +0.068
     - 65.1%
     - overflow 0; -1.850 ns before repair
   * - detailed route, extracted
     - -1.412
     - -121.0
     - -0.056
     - 65.1%
     - 0 markers, 1 antenna violation
   * - ECO, extracted
     - -1.356
     - -93.4
     - +0.041
     - 65.5%
     - 434 cells changed, 0 markers, 0 antenna violations

.. list-table:: cdr_quad before and after, slow corner
   :header-rows: 1

   * - Figure
     - First pass
     - Baseline on this machine
     - This pass
   * - global route WNS (ns)
     - -0.957
     - -0.868
     - -1.498
   * - routed WNS, extracted (ns)
     - -2.874
     - -2.457
     - -1.412
   * - after the ECO (ns)
     - -2.005
     - -1.467
     - -1.356
   * - sign-off setup (ns)
     - -1.767 (171 endpoints)
     - not run
     - -1.124 (117 endpoints)
   * - utilization
     - 62.3%
     - 62.2%
     - 65.5%

Placement now reads about what routing gives, so its slack is no longer a forecast of closure. The worst
paths run from the NCO's phase and period registers into the phase detector's error registers, 25 to 30
gates at 6 ns of logic. Each lane's cells lie along the strip from the sample ports at the west edge to the
recovered-bit ports at the east edge (lane 0's registers from 49 to 2,770 um, p10 to p90), so the lane's
one-cycle loop of NCO, phase detector and filter is stretched over 400 to 750 um. The latency budget leaves
no cycle ahead of the NCO, so the remaining setup needs a placement that keeps each loop together.

Top
---

The top's changes came from its first whole run: a column of rows along the west edge holds the port
buffers of the 256 sample inputs and of the scan inputs (commit 540a8d7), and the register tree's root is
shortened until the column's registers meet the partitions' port registers rather than their latest
registers. The same commit started the output buffers that a partition feeds at the partition's pins, to
keep long Metal3 runs off their gates; the 160 buffers then crowded the channel east of the strips, and the
top's detailed routing stood at 89 markers there from its fifth pass on. That run was stopped, and the
buffers stay at the ports (commit eea8312). The top was built against this pass's partition with
``make -o`` on the partition's outputs, because the top-only edits of the placement script would otherwise
have rerun the partition's placement.

.. list-table:: hornby_cdr, flow of commit eea8312, slow corner, partitions as timing views
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Utilization
     - Other
   * - placement
     - +0.015
     - n/a
     - 59.9%
     - 19,450 cells
   * - clock tree
     - +0.076
     - +0.101
     - 64.3%
     -
   * - global route
     - -0.158
     - +0.043
     - 65.1%
     - overflow 0
   * - detailed route, extracted
     - +0.262
     - +0.068
     - 65.1%
     - 0 markers, 0 antenna violations
   * - ECO
     - +0.262
     - +0.068
     - 65.1%
     - no cell changed

Sign-off
--------

``signoff_cdr_quad.txt`` and ``signoff_hornby_cdr.txt`` hold the verdict lines of both whole runs, and
``signoff.csv`` their figures.

- ``cdr_quad``: OPEN, 26 passed. Antenna, electrical and hold now pass. Open: setup (-1.124 ns, 117 of
  4,553 endpoints) and clock pin slew at the typical corner (194.6 ps against 150 ps on two pins).
- ``hornby_cdr``: the whole run printed FAIL only on the pending rows of antenna and port buffers, which
  now pass; with those rows removed a rerun of the affected checks leaves it OPEN with 28 passed. Open: the
  shift-mode reset paths (-18.0 ns, the limit pair listed in pending) and the partition's own verdict.

.. list-table:: Flat timing, func mode
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - slow, partition setup
     - -2.144 ns (1,360)
     - -1.414 ns (860)
   * - slow, boundary hold
     - -0.423 ns (177)
     - +0.241 ns
   * - slow, top hold
     - -0.405 ns (2)
     - +0.029 ns
   * - fast, partition hold
     - -0.032 ns (104)
     - -0.035 ns (80)
   * - fast, boundary hold
     - -0.222 ns (306)
     - +0.063 ns
   * - fast, top hold
     - n/a
     - -0.049 ns (1)

The flat script drops the partition's share of the wire on nets that cross into a partition (a top clock
net reads 0.078 pF flat against 0.443 pF a pin in the partition's view), so its boundary figures are not
exact. The partition's hold passes alone at +0.074 ns and misses by 0.035 ns in flat timing.

Own checks (``checks.txt``): scan shift, the four-state simulation, padding, bands, keep-out, clocks and
current density pass at both levels. The clock-layer check fails at both (110 of 232 partition trunk nets,
133 of 144 top trunk nets): the detailed router takes the lifted guides only as a preference, and most of
the length lies outside any guide on its layer.

``make checks-selftest`` on this pass's partition: each of the 11 own checks failed on its planted fault.
Not run in this pass: ``make signoff`` from a clean checkout in one go.
