Lane placement trials
=====================

The second pass placed the partition timing-driven and without regions. Its worst setup paths ran from the
NCO's phase and period registers into the phase detector, and each lane's logic was spread along the strip
(lane 0's registers from 49 to 2,770 um, its NCO and phase detector paths over 400 to 866 um). Six
placements tried to hold each lane together, all from the same netlist, floorplan and grid as the second
pass, with the fitted wire model, at 8 threads. Each was judged at clock tree synthesis and, where it got
there, at global routing. The trial hooks are those of commit 4a90ab4, selected by environment variables.

.. list-table:: Trials (cdr_quad, slow corner, flow timing)
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - Placement
     - Placed WNS (ns)
     - Tree WNS / TNS (ns)
     - Global route before repair (ns)
     - Global route after repair (ns)
     - Overflow, wire demand
   * - second pass: timing-driven, no regions
     - -0.758
     - -1.129 / -62.1
     - -1.850
     - -1.498
     - 0, 356,623
   * - A: a column for each lane under its SRAM, wire-length driven
     - -1.912
     - -1.675 / -100.4
     - -3.902
     - -4.103
     - 748, 431,030
   * - B: lane columns, timing-driven
     - diverged
     - n/a
     - n/a
     - n/a
     - n/a
   * - C: lane columns, shared logic free, timing-driven without kept repairs
     - diverged
     - n/a
     - n/a
     - n/a
     - n/a
   * - D: a box for each lane's loop (edge slots, phase detector, filter, NCO) under its SRAM, rest free,
       timing-driven without kept repairs
     - -0.050
     - -0.859 / -20.2
     - -6.806
     - -4.326
     - 8,520, 427,498
   * - E: as D with the bit sampler and all logic of the lane's loop cones in the box
     - diverged
     - n/a
     - n/a
     - n/a
     - n/a
   * - F: as D with the boxes at 40% density (about 505 x 213 um)
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a

The lane's logic is assigned by its registers' names. A cell without a lane name joins a lane, or a lane's
loop, when every register in its fan-in and fan-out cones belongs to it. The rest is shared logic
(2,233 cells, the port registers, the ``cfg_`` and ``hs_`` decoders and the output multiplexers).

A spent 21% more wire than the second pass and overflowed at global routing. Within a column 690 um wide
each lane still spread across its column, since nothing pulled its loop together, and the lock detector's
window sum and the NCO's alignment origin joined the failing paths (-1.58 and -1.35 ns at the tree, with
spans of 650 and 410 um). The NCO and phase detector paths were no shorter (spans 325 to 360 um).

B, C and E stopped in the global placer. With every cell in a group, the timing-driven placer's repair
buffers had no region (``GPL-0123``, no placeable instances in the top-level region) and the placement
reverted to an early iteration at 14.2 mm of wire (``GPL-0999``). With the shared logic left free it had
only the channels between the columns, and stopped on ``GPL-0302`` and ``GPL-0305``. E stopped on
``GPL-0307``. F, with larger boxes to leave the router room, stopped at once on ``GPL-0301``
(utilization 100.9% in a box): with padding on the rule cells the boxes hold no more than D's.

D gave the best placed and tree timing, since each loop stood in a box of about 366 x 213 um. Its loop
boxes then packed 3,600 cells each at the box's density, which the routability-driven placer cannot spread,
and global routing overflowed by 8,520 (Metal3 and Metal5 worst) and lost 6 ns to detours.

None of the six is kept. The partition is placed timing-driven without regions, as in the second pass.
Shortening the path from the NCO to the phase detector in the RTL was tried next (run record NCO and phase
detector restructure).
