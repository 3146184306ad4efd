First full pass: partition and top to GDS, sign-off at both levels
==================================================================

This round carried ``cdr_quad`` from synthesis through detailed routing, at eight threads. It started on
the flow of the second round (commit c0feb02), which went through global routing again and then stalled in
detailed routing; the clock tree step, the placement and the lane RTL were then changed, each for a cause
read in that run, and the partition routed with no marker.

Stalled detailed route
----------------------

On the flow of commit c0feb02 the partition placed at -0.351 ns, lost 1.3 ns in the clock tree step
(-1.682 ns) and reached -1.505 ns after repair at global routing, with no overflowing gcell at layer
adjustments of 0.3, 0.15 and 0.05. The detailed router's first pass left 35,991 markers, mostly shorts on
Metal2 and Metal3::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   5717      0    294      0    372      0    115
    Short                0     56  12491    113   7357     19   1595      9   2257

The second pass stood at 32,516 after 30 minutes in all, and the run was stopped.

Clock tree step
---------------

On that run's placement, the worst path after the tree, ``u_lock.word_sum`` to ``u_lock.lock``, had the
same gates as after placement but 1.3 ns more delay: loads had doubled (``_53836_/Y`` from 0.012 to
0.022 pF). The step had legalized the tree's buffers and the repair's buffers only at its end, and 10,348
cells had moved (90th percentile 12.9 um, 99th 39.7 um, largest 340 um). Repair also stopped on one
endpoint, the test enable of a lane clock gate, fed by ``scan_en``, which the flow leaves free but which
both sign-off modes hold constant. Three changes, each run on the same placement:

.. list-table:: Clock tree step on one placement, slow corner
   :header-rows: 1

   * - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - as in commit c0feb02
     - -1.682
     - -192.7
     - +0.074
   * - clock cells legalized before repair
     - -1.214
     - -182.0
     - +0.094
   * - and ``scan_en`` out of the flow's setup repair
     - -1.010
     - -33.8
     - +0.094
   * - and repair cells legalized with every other cell held
     - -0.848
     - -30.9
     - +0.097

Global routing on that tree with the adjustments that the kit's notes give for fast detailed routing
(0.65, 0.35 and 0.15) overflowed 2,473 times, mostly between x = 1,000 and 1,400 um and 2,200 and 2,600
um, and in the rows beside the SRAMs, where the reserved band leaves Metal3 as the only horizontal layer.

Lane regions and utilization
----------------------------

Each lane had been held to a column of the partition during global placement. Without the columns, and
with the placer timing-driven, the same netlist placed at -0.137 ns against -0.351 ns, with the same wire
length (2.18 against 2.20 m), and overflowed 1,712 times at the same adjustments. The lanes' cells then mix
across the partition, since each lane's samples enter at the west edge and its outputs leave at the east.
The flow now places the partition that way.

A placement blockage of 40% density over the band rows did not serve: the global placer diverged
(GPL-0305). Shorter Metal2 supply stitches, kept to the rows near the band, were not run to the end. A
partition sized for 48% (3,009.60 x 403.36 um) placed at -0.002 ns and reached -0.609 ns at global
routing, and its first detailed-routing pass left 8,489 markers, half of the 52% partition's; its second
pass rose to 15,709, and it was stopped once the 52% partition had routed. The outline stays at 52%.

Lane RTL
--------

A standalone synthesis of one lane at the slow corner, with no wires, had 6.33 ns of logic on its worst
path, so placement and routing could not leave it within the period. The lock detector, loop filter, NCO and
phase detector were rewritten without changing any output on any cycle (commit 8702a9b): carry-save rows
with one carry chain for each add-then-compare, the gain's limit scale decoded when ``LOOP_GAIN`` is
written, and the NCO's hold select moved a cycle ahead into the filter. Worst lane logic went from 6.33 to
4.99 ns, ``word_sum`` to ``lock`` from 3.91 to 2.58 ns, for 1.4% more area; synthesized partition cells
from 31,378 to 31,345.

Routed partition
----------------

.. list-table:: cdr_quad, RTL of commit 8702a9b, flow of commit b27889c, slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
     - Other
   * - floorplan
     - n/a
     - n/a
     - n/a
     - 52.5%
     - 2,891.04 x 388.24 um
   * - placement
     - +0.002
     - 0
     - n/a
     - 55.7%
     -
   * - clock tree
     - -0.112
     - n/a
     - +0.095
     - 60.2%
     -
   * - global route
     - -0.957
     - n/a
     - +0.063
     - 61.0%
     - overflow 0 at 0.3, 0.15, 0.05; -1.348 ns before repair
   * - detailed route, extracted
     - -2.874
     - -567.5
     - +0.038
     - 61.1%
     - markers 17,794, 8,539, 8,140 and down to 0 in about 25 minutes; 3 antenna violations after three rounds
   * - ECO, extracted
     - -2.005
     - -117.8
     - -0.050
     - 62.3%
     - 1,608 cells upsized, 8 hold buffers; reroute 19,397 markers to 0

The first routed run stopped after the router's last pass: the antenna repair placed 98 diodes itself,
beside padded cells and on blocked sites (DPL-0011 and DPL-0010), and the placement check failed. Each new
diode now starts on the cell that it protects and is legalized with every other cell held.

After extraction the worst paths were single-strength buffers of high-fanout nets (``u_regs.start`` into the
NCO, 0.6 to 0.9 ns a buffer), so the ECO step now also resizes for setup. A rerun of the ECO step by every
make (its stamp read the parasitics that it writes itself) was found and fixed (commit d9ae292).

Top
---

The top (commit d9ae292, with the partition's routed views) went through every stage at eight threads in
about 20 minutes, with flow timing against the partition's timing views:

.. list-table:: hornby_cdr, slow corner, partitions as timing views
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Utilization of the column
     - Other
   * - placement
     - -0.004
     - n/a
     - 62.5%
     -
   * - clock tree
     - +0.010
     - -0.002
     - 67.1%
     -
   * - global route
     - -0.232
     - -0.120
     - 67.6%
     - overflow 0
   * - detailed route, extracted
     - -0.080
     - +0.067
     - 67.7%
     - 0 markers, 2 antenna violations
   * - ECO, extracted
     - +0.004
     - +0.067
     - 67.7%
     - 5 cells changed, 0 markers

Sign-off
--------

Both levels' whole runs are recorded in ``signoff_cdr_quad.txt`` and ``signoff_hornby_cdr.txt``, the
lines of the command's own output that give each check's verdict and failed items, with the reruns of the
checks whose settings changed after the whole run. ``runs/signoff.csv`` holds the figures of both whole
runs. Every check ran; none timed out.

- ``cdr_quad``: FAIL, 22 passed. DRC, LVS, grid, IR, routing, gate simulation of the final netlist, the
  RTL proof, crossings, bench, coverage and mutants pass. Failed: setup (-1.767 ns, 171 endpoints) and
  hold (-0.005 ns, one endpoint), antenna (16 nets), electrical (SRAM pin slew and load), clock slew at
  the typical corner (one pin), and structure and equivalence, which failed on two settings (the scan
  stage and five unread write-data bits) and pass after their fix.
- ``hornby_cdr``: FAIL, 26 passed. DRC, LVS, setup and hold in both modes at every corner against the
  partition's views, clocks, gate simulation and mutants pass. Failed: antenna (2 nets), port buffers
  (288 ports), sdc (a reset bound of 27.5 ns, above the specification's 7.5 ns) and levels (the
  partition's run). With the bound back at 7.5 ns the sdc check passes and the reset paths miss by up to
  18.1 ns in shift mode, since the specification's shift-mode port budget of 20 ns also applies to them.

Own checks and flat timing
--------------------------

``checks.txt`` holds the summary lines. Scan shift through every chain, the four-state simulation, padding,
bands, keep-out, clock skew and insertion, and current density pass at both levels. The clock-layer check
fails at both: 234 trunk nets of the partition have runs below Metal4 and 149 of the top below Metal5.
Flat timing (both levels' netlists with their extracted parasitics) shows what the top's run against the
views does not: partition setup -2.144 ns and hold at the boundary -0.423 ns at the slow corner, and
boundary hold -0.222 ns at the fast corner. The boundary hold misses run from the partitions' output
registers into the top's, so the top's tree clocks its registers later than the partition views let it
see. Each check also failed once on its planted fault (``make checks-selftest``).
