Placement of both levels
========================

The flow places each level in two stages: timing-driven global placement, then port buffering,
``repair_design`` with the kit's fanout limit of 8, two rounds of setup repair with placement parasitics,
and detailed placement. Padding of one site is set on scan flops and on cells with five or more signal
pins before every legalization. The top places its own logic in the column east of the four partition
instances, which it reads as the partition's placed abstract and its per-corner timing views.

First RTL
---------

The first full-size run placed the partition at WNS -10.13 ns and the top at -6.85 ns, before any
repair of fanout. The partition's worst paths ran from ``lane_regs.start`` into ``nco.phase`` and
``limit_seen`` through about 80 logic levels. Trial timing of the synthesized lane alone, with
``repair_design`` and ideal clocks, gave -6.08 ns on the stage-2 error path (alignment origin mux, candidate
adder, 16-bit compares, 5-to-1 select, subtract) and -3.0 ns on the NCO recurrence. The fix was in the RTL:
the candidates are computed once and shared, the alignment origin is prepared a cycle early, the next phase
is computed for every candidate in parallel and selected last, the period clamp is split so its flags come
from the low sum, and the loop filter compares against the shifted half period instead of shifting first.
All of these keep the outputs bit-exact against the reference model.

Restructured lane, four slots
-----------------------------

The partition placed at WNS -0.963 ns (TNS -64.3 ns). The worst path ran from ``u_phase.error`` to
``u_lock.word_sum`` through 27 logic cells and 17 buffers. It was mostly wire: lane 2's cells on it
spread from x = 53 um to x = 1,442 um, because the samples enter at the west edge and the placer pulled
every lane's front end there, while the rest of the lane sat under its SRAM.

Two slots and lane columns
--------------------------

The floorplan now gives each lane a column of its own under its SRAM during global placement, with 30 um
channels between them, a 20 um free column at the west for the sample port buffers and 120 um at the east
for the port registers. Cells are assigned to a lane from their register fan-in and fan-out, since only
registers keep their hierarchical names after flat synthesis. The groups are removed after global
placement, because detailed placement inside them moved cells across each column and lost up to 8 ns.
``EDGE_SLOTS`` was set to 2 at the same time (see the first synthesis record).

.. list-table:: Placed timing, slow corner
   :header-rows: 1

   * - Level
     - Run
     - WNS (ns)
     - TNS (ns)
     - Utilization at global placement
   * - cdr_quad
     - restructured lane, 4 slots
     - -0.963
     - -64.3
     - 50.1%
   * - cdr_quad
     - 2 slots, lane columns
     - -0.177
     - -1.435
     - 49.4%
   * - hornby_cdr
     - 2 slots, lane columns
     - +0.001
     - 0
     - 58.0%
   * - hornby_cdr
     - north band and level rec_* ports
     - +0.038
     - 0
     - 58.0%

The partition's worst path is now inside lane 0's lock detector, ``window_sum[0]`` to ``lock``, at
-0.18 ns with about 27 logic levels within its own column, so it is logic rather than wire. The next are
lane 2's ``phase.error`` to ``filter.corr_offset`` (-0.16 ns) and its ``lock`` (-0.14 ns). The sample
inputs have 1.81 ns to spare at lane 3, about 2.2 mm from the west edge. At the top the worst path was the
search engine's divider (``u_divider.divisor`` to ``remainder``) at 0.00 ns. A later top floorplan added a
seven-track band along the north edge, which brings the reserved share to 979 of 3,915 Metal5 tracks
(25.0%, against 972 or 24.8% with the partition bands alone), and put each partition's ``rec_*`` ports on
the east edge level with the partition. The top then placed at +0.038 ns, its worst endpoint in the search
engine's estimate unit.

Both levels are within the 5% of the period that placement must reach (-0.375 ns). The outline of the
partition is 2,891.04 x 388.24 um (a pitch of 408.24 um, 27 times 15.12 um), and the die is
3,292.32 x 1,644.30 um with a 363 um column. These are larger than the plan's first estimate because the
synthesized cell counts are about twice the plan.

Checks run on these databases: the floorplan and scan check on ``4_gplace.odb`` and ``5_place.odb`` of both
levels (pass), ``make ci-place`` (pass), and ``signoff run --early`` on each level's placed database
(SIGNOFF PARTIAL, no failing item). Not run: clock tree, routing, extraction, any whole sign-off run.
