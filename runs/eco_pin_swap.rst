ECO with pin swaps on the routed partition
==========================================

The partition's ECO step repairs setup by resizing alone on the routed database, with the parasitics that
the routing step extracted. On the second pass it took the worst slack from -1.412 to -1.356 ns. This trial
let the same repair swap commutative input pins and insert up to 2% buffers, on a copy of the second pass's
routed database (``8_route.odb`` and its extracted parasitics, partition flow of commit d44c119), at 4
threads. The trial's scripts are on branch ``ecoswap`` (commit 46caf02).

A pin swap leaves the cell's master as it was, so the ECO step, which found changed cells by their master,
would have kept the old wires of swapped nets. The trial therefore also compared each cell's pin connections
before and after the repair and destroyed the wires of every net on a changed cell. A first run without that
comparison routed to 21 markers and was not used.

.. list-table:: Partition, slow corner, flow timing
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Changed cells
     - DRC markers
   * - routed, before the ECO
     - -1.412
     - -121.0
     - n/a
     - 0
   * - second pass ECO, resizing only, after reroute
     - -1.356
     - -93.4
     - 434
     - 0
   * - trial, repair estimate with the routed parasitics
     - -0.928
     - -50.2
     - 859
     - n/a
   * - trial, after reroute and extraction
     - -1.301
     - -107.6
     - 859
     - 0

The repair reported 322 resized cells, 487 pin swaps and no buffers. Its estimate of -0.928 ns was made
with the old parasitics of the swapped nets. Once those nets were rerouted and extracted, most of the gain
was gone: the worst path is again from the NCO's phase register into the phase detector, and its wires, not
its cells, set the delay. The detailed router needed 15 passes (16,716 violations after the first) and the
step took 74 minutes against about 20 for the resize-only ECO. Hold stayed at +0.035 ns and no antenna
violation remained.

The trial gained 0.055 ns of worst slack and lost 14 ns of total slack, so it was not kept. The ECO step
still finds changed cells by their master, which is correct for the resize-only repair that it runs.
