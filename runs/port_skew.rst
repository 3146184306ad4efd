Port skew in the partition
==========================

Sign-off holds the clock arrival at every register on a port path within 0.5 ns of the partition's mean
arrival. The third pass missed it at the slow and typical corners. Sixteen of 199 port registers were over,
all of them lane 3's sample registers (``u_edge.word``)::

    port_skew/func/slow_1p08V_125C/clk_core  0.5996 ns (at most 0.5), g_lane[3].u_lane.u_edge.word[6]_reg/CLK at 3.579, mean 2.979; 16 of 199 port registers over
    port_skew/func/typ_1p20V_25C/clk_core    0.53537 ns (at most 0.5), g_lane[3].u_lane.u_edge.word[6]_reg/CLK at 2.44, mean 1.904; 16 of 199 port registers over

Cause
-----

Every lane keeps its sample registers at the west edge, beside the sample pins, while its other logic lies
under its SRAM, and all of them hang on the lane's gated clock. Lane 3's logic lies from x = 1,330 to
2,870 um and its gate at x = 1,430 um. The tree builder covered that span with its branch points and
joined the three leaf clusters of the sample registers, at x = 100 um, to the nearest branch point by one
unbuffered wire. The third pass's routed database, timed with its own parasitics at the slow corner, shows
the net ``clknet_3_0_1_g_lane[3].u_lane.gclk`` with its far loads 1,528 um from the driver, 0.54 pF, 0.37 ns
of wire delay and 0.78 ns of slew at the leaf buffers, whose own delay rose to 0.30 ns. The branch also ran
east to x = 2,026 um first and came back. No other clock net had a load further than 943 um away. The
flow's own report after the tree gave 0.393 ns for the same registers, since the placement estimate sees
neither the detour nor the routed wire.

Attempts and fix
----------------

The fix was judged on the third pass's tree (``6_cts.odb``) with the placement estimate, by the arrival of
``g_lane[3].u_lane.u_edge.word[6]_reg/CLK`` against the mean of all registers at the slow corner.

.. list-table:: Lane 3's sample register after the tree, slow corner, placement estimate
   :header-rows: 1
   :widths: 60 20 20

   * - Tree
     - Arrival (ns)
     - Mean (ns)
   * - as built in the third pass
     - 3.308
     - 2.922
   * - a repeater halfway along each clock wire longer than 750 um
     - 3.336
     - 2.922
   * - late leaf buffers of port registers fed from the gate's output by five repeaters
     - 3.174
     - 2.985
   * - the same, fed from the buffer after the gate (kept)
     - 2.844
     - 2.923
   * - the same with four repeaters, 450 um apart
     - 2.761
     - 2.924

A repeater in the long wire cost as much as it saved. Fed straight from the clock gate, the chain loaded the
weak gate cell and made the whole lane later. The flow now reads, right after the tree is built, the
arrival of every port register against the mean at the slow corner. Where one is more than 0.25 ns late,
its leaf buffer is fed from the buffer after its clock gate by a chain of ``sg13g2_buf_16`` repeaters, one
every 350 um on the straight line to the leaf buffers' centre (``flow/cdr_quad/clock.tcl``). In the third
pass's tree this moved the three leaf buffers of lane 3's sample registers onto a chain of five repeaters.
The list of port registers is now built once for this step and for the report after the tree.

Results
-------

The fourth pass's partition (commit 4f0315f for routing, the tree of commit 9202b93, 8 threads) built
the same chain. The flow's report after the tree read a worst offset of 0.043 ns at the slow corner, against
0.393 ns in the third pass. The whole sign-off run of that partition passed every port skew item::

    port_skew/func/slow_1p08V_125C/clk_core  0.15536 ns (at most 0.5), g_lane[0].u_lane.u_lock.window_sum[19]_reg/CLK at 2.786, mean 2.942; 0 of 199 port registers over
    port_skew/func/typ_1p20V_25C/clk_core    0.11508 ns (at most 0.5), g_lane[3].u_lane.u_interval.gap[8]_reg/CLK at 1.999, mean 1.884; 0 of 199 port registers over
    port_skew/func/fast_1p32V_m40C/clk_core  0.106 ns (at most 0.5), g_lane[3].u_lane.u_interval.gap[8]_reg/CLK at 1.408, mean 1.302; 0 of 199 port registers over

.. list-table:: Partition port skew, sign-off ``clocks``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - third pass
     - 0.600
     - 0.535
     - 0.459
   * - fourth pass, partition run before the clean build
     - 0.155
     - 0.115
     - 0.106

The pending row was removed. The flow's own report after the tree still counts 114 port registers where
sign-off counts 199: it finds no paths to the output ports in the flow's constraints, so the output
registers are left out of the rule. The rule has only been seen to act on input registers.
