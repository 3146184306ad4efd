Lane loop placement
===================

The partition's setup miss lies on the lanes' one-cycle loop from the NCO into the phase detector. Placed
timing-driven without regions, each lane's loop registers spread along the strip, and the lanes overlapped.
In the fourth pass's clean build, the 10th to 90th percentile of lane 2's loop registers (edge slots, phase
detector, filter and NCO) ran from 116 to 1,450 um, and the worst path went from ``u_nco.period[17]`` at
x = 789 um to ``u_phase.error[13]`` at x = 1,280 um. Two of its stages drove 165 and 201 fF of wire.

The lane placement trials had held the loops in boxes for the whole global placement (trial D). The placed
timing was the best of the trials, but each box packed about 3,600 cells at the box density, and global
routing overflowed 8,520 times.

Method
------

Each lane's loop is gathered in a box under its SRAM during a first global placement, as in trial D (about
371 x 214 um at a density of 0.55). The boxes are then removed, and a second global placement starts from
those positions without its initial placement (``-skip_initial_place``), routability-driven and
timing-driven at the level's usual density. It spreads the boxes for routability and keeps each loop near
its column. The lane assignment and the box sizes are those of trial D. The hooks are in the partition's
placement hooks file. An ``-incremental`` second placement was tried first and did nothing, since every
cell was already placed (``GPL-0156``).

The trial ran from the fourth pass's floorplan and grid at 4 threads, up to global routing. A second trial
in the same way raised the timing-driven placer's net weight limit to 5 and gave the fourth pass's placement
exactly (37,978 cells, -0.705 ns), so the weights were not the cause. It was stopped after placement.

Results
-------

.. list-table:: cdr_quad, slow corner, flow timing
   :header-rows: 1

   * - Stage
     - Fourth pass (ns, TNS)
     - Loop boxes, then spread (ns, TNS)
   * - Global placement, starting utilization
     - 51.8%
     - 51.9%
   * - Detailed placement
     - -0.705, -6.2 (37,978 cells)
     - +0.001, 0.0 (37,276 cells)
   * - Clock tree
     - -1.055, -57.8
     - -0.494, -4.4
   * - Global route, before repair
     - -1.843, -298.4
     - -1.392, -193.5
   * - Global route
     - -1.975, -200.4
     - -0.554, -62.2
   * - Global route wire demand, overflow
     - 351,073, 0
     - 314,669, 0

Lane 2's loop registers now run from 1,427 to 2,055 um (10th to 90th percentile), and the four lanes stand
in order along the strip without overlapping. At global routing, the worst paths are no longer the NCO into
the phase detector. They are spread over the histogram's saturation flag, the NCO's alignment origin, the
lock detector's window sum and the register file's limit flags (-0.45 to -0.55 ns), which lie outside the
boxes.

The placement is kept in the flow.

Routed result
-------------

The partition was then built to GDS with the placement and the ECO fix of review finding T-5, at 8 threads
(fifth pass, commit de83730 for every stage, build folder kept outside the repository), and given a whole
sign-off run with ``--record``.

.. list-table:: cdr_quad, slow corner
   :header-rows: 1

   * - Stage
     - Fourth pass clean build
     - Fifth pass
   * - Routing step (flow timing)
     - -1.787 ns
     - -0.267 ns, TNS -2.98 ns, 0 markers, 0 antenna nets
   * - ECO step (flow timing)
     - -2.574 ns
     - -0.087 ns, TNS -0.28 ns, 79 new or resized cells
   * - Sign-off setup
     - -2.328 ns, 153 of 4,777 endpoints
     - +0.054 ns
   * - Sign-off hold
     - +0.100 ns
     - +0.085 ns
   * - Wire length, cell area
     - 2,618,600 um, 530,750 um2
     - 2,335,490 um, 512,958 um2

Before the ECO fix took out whole trees of diode buffers, one sg13g2_buf_1 that ``repair_design`` had put
under another of its buffers stayed, and the sign-off run failed setup on one endpoint by -0.370 ns
(``u_hist.write_valid`` of lane 2 into ``hs_data[6]``, through that buffer at 1.24 ns).
