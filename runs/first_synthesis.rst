First synthesis and the edge slot count
=======================================

The partition was synthesized with the flow's own script (``make synth-cdr_quad``, slow Liberty, adders
mapped as Kogge-Stone, ABC buffers removed) on the restructured lane RTL, once for each allowed value of
``EDGE_SLOTS``. The other values were set with ``chparam`` in a scratch copy of the script, so the
repository holds only the chosen value. The top was synthesized with the partitions as black boxes.

.. list-table:: Synthesized cells, without buffers and SRAMs
   :header-rows: 1

   * - Level
     - EDGE_SLOTS
     - Cells
     - Flops
     - Cell area (um2)
   * - cdr_quad
     - 2
     - 31,378
     - 2,170
     - 390,853
   * - cdr_quad
     - 3
     - 33,378
     - 2,266
     - 415,666
   * - cdr_quad
     - 4
     - 35,325
     - 2,362
     - 439,604
   * - hornby_cdr (own logic)
     - n/a
     - 15,166
     - n/a
     - 321,790

``EDGE_SLOTS`` is set to 2, the value nearest the planned 16,000 cells a partition. Every count is about
twice the plan, so the slot count is not what sets the lane area here. Per lane at four slots, the NCO,
the phase detector, the lock detector and the loop filter took about 2,700, 2,100, 860 and 940 cells after
their timing restructuring; each added slot costs about 250 cells a lane. With two slots the highest baud
rate is 2.13 GS/s x 2 / 16, about 266 Mbaud. The NCO still runs down to a period of 4.0 samples and the
bench still recovers bits bit-exactly there, but phase errors then come from the first two edges of a
word only.

The first RTL was larger still. Its lane synthesized to 9,100 cells with four slots, 3,300 of them in an
NCO that computed every candidate boundary at full width. Clamping the phase error at plus or minus 8
samples, sharing the candidate sums between the NCO, bit sampling and phase detection, and computing
only the low 16 bits of most candidates brought the lane to about 6,000 cells. The later timing
restructuring added some of that back.

The top's own logic is 15,166 cells against the planned 12,000, of which the rate search engine is about
8,200 and the control interface about 4,400 (with about 700 tie cells for flops without a reset, most of
which scan stitching frees).

Both levels stay within the sign-off size bar (1.5 times the configured 32,000 and 24,000 cells).
