First back-end trial of the partition
=====================================

The back-end stages (clock tree, global route, detailed route, ECO, fill and GDS, per-corner views) ran
once on cdr_quad, on an earlier placement with four edge slots (39,890 cells, placed WNS -0.387 ns), in a
scratch build at four threads. It reached GDS with no router marker and no antenna violation, but not
timing, and it showed three faults of the flow.

.. list-table:: Stages, slow corner
   :header-rows: 1

   * - Stage
     - Time
     - WNS / TNS (ns)
     - Hold WNS (ns)
     - Other
   * - clock tree
     - 2 min 36 s
     - -0.885 / -59.4
     - -0.023
     - mean latency 2.07 ns slow, 0.97 ns fast; 114 port registers within 0.199 ns of the mean
   * - global route
     - 8 min 21 s
     - -2.73 / -779 after repair
     - +0.096
     - overflow 0 (Metal2 62%, Metal3 69%, Metal4 22%, Metal5 56%); antennas 59 to 0
   * - detailed route
     - 21 min 44 s
     - -6.16 / -8,770 (extracted)
     - -0.039
     - router markers 10,966, 2,872, 2,610, 19, 0
   * - ECO
     - 6 min 35 s
     - -5.55 / -8,538
     - +0.022
     - 110 cells changed; reroute 2,998 markers to 0
   * - final
     - 27 s
     - n/a
     - n/a
     - 47,599 fill cells; no shape in a reserved band

Findings
--------

Tracks. The flow's track grid was offset by half a pitch (0.24 um in x, 0.21 um in y) from the cells' pin
grid. With that grid the router stalled near 17,500 markers, 15,000 of them Metal2 spacing notches; with
the offsets at zero it converged in five iterations. The track script now uses the cells' grid.

Timing after extraction. The worst paths were single-strength gates (``o21ai_1``, ``nand3_1``) driving
0.16 to 0.35 pF, about 1.5 mm of wire, with 3 to 4 ns each, for example lane 1's ``u_regs.bin_shift`` through
a chain of ``buf_1`` to ``u_hist.issue_bin``. The global-route estimate (-2.73 ns) understated them by more
than 3 ns. The fix under way calibrates the estimation RC against extraction and makes repair buffer long
wires at placement.

Clock trunks in the bands. 48 horizontal clock-trunk runs lay wholly inside a reserved Metal5 band, where
only Metal4 and below are allowed, so they stayed on Metal2 and Metal3 against the clock-layer rule. They fed
clock buffers and lane clock gates that the tree builder had placed in rows under the band. The own check
``scripts/check_clock_layers.py`` found 107 of 237 trunk nets with 6,991 um of wire below Metal4. The fix
under way keeps clock buffers and gates out of the band rows.

Not run on this database: sign-off, the DRC and LVS decks, and the top's detailed routing.
