Second back-end round of the partition
======================================

This round applied the fixes from the first trial: tracks on the cells' pin grid, a repair slew of 0.75 ns
and a long-wire limit before the tree (the kit's Liberty allows 2.5 ns and 0.3 pF, which let single-strength
gates drive 1.5 mm of wire), and clock buffers and gates moved out of the rows under the reserved band
before and after the tree. It ran in ``build/cdr_quad`` at four threads, reached global routing, and was
stopped in detailed routing.

A long-wire limit of 400 um made placement repair insert 4,367 buffers against 2,824 before, and placed WNS
fell from -0.177 to -0.654 ns. The tool warned that the limit was below the buffer's own optimum::

    [WARNING RSZ-0065] max wire length less than 1969u increases wire delays.

Global routing with the stage's layer adjustments of 0.65, 0.35 and 0.15 then overflowed, with 4.37 m of
wire against 2.84 m in the first trial::

    Total           653447        448044           68.57%            28 / 24 / 9737
    [ERROR GRT-0116] Global routing finished with congestion.

With adjustments of 0.3, 0.15 and 0.05 it left 56 overflowing gcells after repair. Every command that
reroutes incrementally (``repair_design`` and ``repair_antennas`` inside an incremental global route) stalled
with overflow left, so the stage now repairs on the global route's parasitics and routes again in full.

.. list-table:: Stages, slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Cells
   * - placement, 400 um wire limit
     - -0.654
     - -4.6
     - n/a
     - n/a
     - 36,899
   * - clock tree
     - -1.425
     - -404.4
     - +0.059
     - n/a
     - 38,365
   * - global route, before repair
     - -2.802
     - -1,358.9
     - -0.11
     - 156
     - 38,554
   * - global route, after repair
     - -3.089
     - -1,061.6
     - +0.063
     - 56
     - 39,012
   * - placement, 1,000 um wire limit (scratch build)
     - -0.351
     - -1.6
     - n/a
     - n/a
     - 36,031

The clock tree is balanced: every branch, gated and free, reaches its registers at 1.7 to 2.0 ns, and the
114 port registers lie within 0.031 ns of the mean arrival (0.4% of the period). No clock-trunk run is left
below a reserved band (48 in the first trial); the tree step moved 101 clock cells out of the band rows. The
worst paths after global routing are lane logic of 30 gates and more, for example
``u_lock.word_sum`` to ``u_lock.lock`` with 8.8 ns of data path, and ``u_phase.error`` to
``u_filter.corr_offset``. These need RTL work (a shorter lock decision and loop filter path) rather than
more repair.

Detailed routing was started on the database with 56 overflowing gcells and -3.089 ns, which it should not
have been. Its first pass had reached 40% after 15 minutes with 9,811 violations, and the run was stopped.
The flow now sets the long-wire limit at 1,000 um, which placed the partition at -0.351 ns in a scratch
build with the same slew limit. Not run: detailed routing, ECO, GDS and the views of this round, and the
top's back end.
