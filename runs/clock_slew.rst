Clock pin slew of lone registers
================================

The partition's sign-off of the second pass failed the clock pin slew limit of 150 ps at the typical corner
on two of its 2,202 register clock pins. Both pins belong to registers that the tree builder had left
without a leaf buffer. The tree step now gives each such register a leaf buffer of its own.

Sign-off result
---------------

The clock check of the second pass's sign-off run reported::

    slew/func/typ_1p20V_25C fail 194.63 ps (at most 150), g_lane[1].u_lane.u_lock.quiet[2]_reg/CLK; 2 of 2202 pins over

The second pin is ``g_lane[3].u_lane.u_bits.bits[0]_reg/CLK`` at 170.0 ps. Every other register clock pin
was at 107 ps or less, and most were near 50 ps.

Cause
-----

The tree builder groups the registers of each clock net into clusters of up to eight and gives each cluster
a leaf buffer. A cluster that holds one register gets no buffer, and its register is connected straight to
the lowest branch net of the H-tree. The tree step's log shows this as fewer leaf buffers than clusters::

    [INFO CTS-0027] Generating H-Tree topology for net g_lane\[1\].u_lane.gclk.
    [INFO CTS-0019]  Total number of sinks after clustering: 42.
    [INFO CTS-0098] Clock net "g_lane\[1\].u_lane.gclk"
    [INFO CTS-0100]  Leaf buffers 41

Lane 1's gated tree had one such register, lane 3's two and the ungated register tree two. The same five
registers were the only registers that shared a net with clock buffers in the routed database.

A branch net is sized to drive buffer inputs, and in a gated lane it can be long. Lane 1's registers lay
between x = 36 and 2,591 um, because the placement did not keep the lane in its column, so the branch net
``clknet_3_4_0_g_lane[1].u_lane.gclk`` ran 1,379 um by 185 um from its ``sg13g2_buf_16`` at (1626, 8) to five
leaf buffers and ``u_lock.quiet[2]_reg`` at (2144, 129). With sign-off's typical parasitics the net carried
0.311 pF of wire, and the slew was 88 ps at its driver against 194.6 ps at the register. Lane 3's
``bits[0]_reg`` hung in the same way on a branch net of 698 um by 310 um. Both registers kept the same net and
driver in every database from the tree stage to the final one, so no later repair had moved or resized
anything on these paths.

Fix
---

``flow/cdr_quad/clock.tcl`` now finds, right after ``clock_tree_synthesis``, every register whose clock net
also feeds a clock buffer, and puts an ``sg13g2_buf_16`` (the tree's own leaf buffer) at that register with
``insert_buffer -load_pins``. The buffer is legalized with the tree's other cells and moved out of the
reserved bands like them. This holds for any placement, since it is a rule on the built tree. The step
prints one line::

    clock tree: 5 registers alone in their cluster given a leaf buffer

A smaller cluster diameter does not cure it. At 30 um in place of 60 the builder made 25 lone registers,
with a setup TNS of -78.5 ns against -62.1 ns after the tree, so the diameter stays at 60 um.

Results
-------

Both runs started from the second pass's placed database and ran the tree step at four threads (the
baseline on the flow of commit 7d7da9f, which repeated the second pass's tree stage exactly). Slew and
arrivals were read in one session for each corner with the flow's wire estimates (sign-off's capacitance
spread of +12% slow, 0% typical, -12% fast), with placement estimates after the tree and global routing's
after the global routing stage. The spread is the latest register clock arrival minus the earliest.

.. list-table:: cdr_quad on the second pass's placement
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst register clock-pin slew after the tree, slow / typical / fast (ps)
     - 345 / 311 / 293
     - 96 / 69 / 54
   * - Same after global routing (ps)
     - 289 / 247 / 225
     - 95 / 70 / 57
   * - Register clock pins over 150 ps at typical, tree / global routing
     - 2 / 3
     - 0 / 0
   * - Mean insertion delay after the tree, slow / typical / fast (ns)
     - 2.762 / 1.814 / 1.274
     - 2.761 / 1.812 / 1.271
   * - Arrival spread after the tree, slow / typical / fast (ps)
     - 536 / 401 / 342
     - 464 / 392 / 342
   * - Arrival spread after global routing, slow (ps)
     - 566
     - 488
   * - Worst port register offset from the mean, slow / fast (ns)
     - 0.246 / 0.091
     - 0.097 / 0.040
   * - Clock buffers (all ``sg13g2_buf_16``)
     - 529
     - 534
   * - Setup WNS / TNS after the tree (ns)
     - -1.129 / -62.1
     - -1.129 / -62.2
   * - Hold WNS after the tree (ns)
     - +0.086
     - +0.087
   * - Setup WNS / TNS after global routing (ns)
     - -1.498 / -194.0
     - -1.556 / -182.4
   * - Hold WNS after global routing (ns)
     - +0.068
     - +0.081

The lone registers had been clocked early, since they skipped the leaf level, and they set the earliest
arrival and the worst port register offset (``g_lane[3].u_lane.u_edge.word[11]_reg`` was one of them). Both
runs read -1.850 ns before global routing's repair, and the worst endpoint stayed at lane 0's
``u_phase.error[16]_reg`` in both, so the change in WNS after global routing comes from that repair.
The SRAMs' clock pins lie on the tree's macro branch, which this step leaves alone. After global routing
lane 2's ``B_CLK`` read 194 ps slow and 172 ps typical. Sign-off does not count macro pins, and it had
extracted 75 ps at the same pin in the second pass.

Two placements that keep each lane in its column, variants from placement work that had not landed yet,
were run through the tree step in the same way. Each baseline repeated the tree stage of its own run exactly.

.. list-table:: cdr_quad on the lane-column placements, after the tree
   :header-rows: 1

   * - Figure
     - First, before
     - First, after
     - Second, before
     - Second, after
   * - Lone registers given a leaf buffer
     - n/a
     - 11
     - n/a
     - 16
   * - Worst register clock-pin slew, slow / typical / fast (ps)
     - 116 / 93 / 82
     - 116 / 93 / 82
     - 114 / 97 / 90
     - 66 / 46 / 34
   * - Arrival spread, slow / typical / fast (ps)
     - 268 / 165 / 131
     - 161 / 141 / 131
     - 278 / 208 / 191
     - 171 / 146 / 155
   * - Clock buffers
     - 511
     - 522
     - 507
     - 523
   * - Setup WNS / TNS (ns)
     - -1.675 / -100.4
     - -1.675 / -99.0
     - -0.859 / -20.2
     - -0.859 / -20.3
   * - Hold WNS (ns)
     - +0.096
     - +0.092
     - +0.092
     - +0.089

With the lanes in columns the branch nets are shorter, and the lone registers stayed under the limit, but
they still set the earliest arrivals, and on the second placement the worst slew too
(``g_lane[2].u_lane.u_hist.read_data[1]_reg``). Their buffers narrowed the arrival spread by about 107 ps
at the slow corner on both. The worst pin left on the first placement is on a leaf of six registers spread
over 571 um by 109 um.

Not run
-------

Detailed routing, extraction and sign-off were not run on the new tree, so the figures above are the flow's
estimates. Global routing was run only on the second pass's placement. The builder's leaf clusters often
exceed the 60 um diameter that it is given (median half-perimeter of the leaf nets 124 um on the second pass's
tree, longest register leaf 628 um), which no step bounds yet.
