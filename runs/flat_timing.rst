Flat timing with the partitions' share of the boundary nets
===========================================================

The flat check (``make flat-timing``, ``scripts/flat_timing.tcl``) links ``hornby_cdr`` with the final
netlists of both levels and times it in one sta session for each mode and corner. The top's extracted
parasitics are read first, then the partition's once for each of ``u_quad0`` to ``u_quad3`` with
``read_spef -path``. These runs used the routed results of the second pass (partition flow of commit
d44c119, top flow of commit eea8312) and their ``extracted_slow.spef`` and ``extracted_fast.spef``.

Cause
-----

The timer keeps one RC network for each net, owned by the net at the top of the hierarchy. A partition
read with ``-path`` adds the wire of each of its port nets to the network of the top net that the port
joins, but a later read of the top's file replaces that network with the top's wire alone. The script
read the top, the partitions, the constraints, and then the top's file once more (a load set by the
constraints is timed wrongly until the parasitics are read again). Every boundary net therefore ended
with the top's share only. The annotation count ran before the last read, so it printed no partly
annotated driver, while the timing that followed had 850 of them. The clock net that feeds
``u_quad0`` and ``u_quad1`` shows it at the slow corner::

    old order (top, partitions, constraints, top)
       Found 850 partially unannotated drivers.
         Cap     Slew    Delay     Time   Description
       0.077    0.051    0.155    0.568 ^ clkbuf_1_0_0_clk_core/X (sg13g2_buf_16)
       0.071    0.047    0.114    0.681 ^ u_quad0/clkbuf_0_clk_core/X (sg13g2_buf_16)

    new order (top, partitions, constraints, top, partitions)
       Found 0 partially unannotated drivers.
       0.712    0.252    0.210    0.622 ^ clkbuf_1_0_0_clk_core/X (sg13g2_buf_16)
       0.071    0.071    0.496    1.119 ^ u_quad0/clkbuf_0_clk_core/X (sg13g2_buf_16)

The driver's load went from 0.077 pF to 0.712 pF, and the wire into the partition's first clock buffer
from none to 0.265 ns (Elmore). Each partition's clock therefore arrived 0.45 ns (slow) and 0.24 ns
(fast) too early in the old figures.

Fix
---

Both levels' parasitics are read together, top first, before the constraints (so that
``at_mean_arrival`` measures the annotated tree) and again after them. Drivers are counted after the last
read. A new NOTE line gives, for each partition, the clock arrival at its first buffers and the window
and mean at its registers. With the partition's port nets removed from its SPEF (216 nets), the
self-test ``selftest-flat-timing`` fails as it should::

    FAIL flat func fast: parasitics: 850 drivers without full parasitics, limit 10; unannotated 0 in
    partitions and 0 in the top, partly annotated 360 and 490, such as ..., clkbuf_1_0_0_clk_core/X

``make checks-selftest`` on the second pass's results: 12 of 12 own checks failed on their planted fault.

Results
-------

.. list-table:: Flat timing, worst slack in ns (violating endpoints)
   :header-rows: 1

   * - Mode, corner, class
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func slow, partition
     - -1.414 (860)
     - -1.316 (682)
     - +0.078
     - +0.176
   * - func slow, boundary
     - +1.517
     - +1.385
     - +0.241
     - +0.646
   * - func slow, top
     - +0.262
     - +0.262
     - +0.029
     - +0.328
   * - func fast, partition
     - +3.839
     - +3.881
     - -0.035 (80)
     - +0.035
   * - func fast, boundary
     - +2.977
     - +2.962
     - +0.063
     - +0.149
   * - func fast, top
     - +3.303
     - +3.533
     - -0.049 (1)
     - +0.074
   * - shift slow, boundary
     - -23.045 (8,572)
     - -23.182 (8,572)
     - +0.241
     - +0.646
   * - shift slow, top
     - -18.004 (2,662)
     - -18.004 (2,662)
     - +0.029
     - +0.328
   * - shift fast, boundary
     - -16.328 (8,572)
     - -16.379 (8,572)
     - +0.063
     - +0.149
   * - shift fast, top
     - -14.520 (2,662)
     - -14.520 (2,662)
     - -0.049 (1)
     - +0.074

In shift mode the partition class passes (setup +31.084 ns slow, hold +0.035 ns fast). The shift-mode
misses are the reset ports' bound of 7.5 ns through the ``test_mode`` bypass, the limit pair listed in
pending, and are unchanged.

Clock arrival at the partitions
-------------------------------

The partition's own timing drives ``clk_core`` from ``sg13g2_buf_4`` (0.32 pF, 0.51 ns slew at the slow
corner). Its timing views are written without a driving cell and give 2.026 to 2.716 ns of tree latency
at the slow corner and 0.967 to 1.365 ns at the fast corner. The top's own timing with those views puts
the ``clk_core`` pin of ``u_quad0`` at 0.776 to 0.881 ns (slow) and 0.312 to 0.356 ns (fast), early to
late.

.. list-table:: Clock arrival at the registers of ``u_quad0``, ns
   :header-rows: 1

   * - Corner
     - Top with views, pin plus view latency
     - Flat
     - Flat mean
   * - slow
     - 2.80 to 3.60
     - 2.764 to 3.805
     - 3.227
   * - fast
     - 1.28 to 1.72
     - 1.255 to 1.819
     - 1.471

Register by register, the late flat arrival is the partition's own arrival plus an offset that varies by at
most 22 ps (slow) and 10 ps (fast) within an instance (0.445 to 0.510 ns slow, 0.240 to 0.279 ns fast
over the four instances). The flat context adds no skew inside a partition. Against the top's own
timing with the views, the flat registers start within 0.04 ns of the assumed earliest arrival and end
0.1 ns (fast) to 0.2 ns (slow) after the assumed latest, and the boundary paths pass with +0.149 ns of
hold and +1.385 ns of setup. No change to the top's clock balance or to a latency in the constraints
follows from these figures.

Causes of the earlier misses
----------------------------

- Partition hold at the fast corner (-0.035 ns, 80 endpoints, ``u_filter.dper`` into
  ``u_regs.limit_scale``): inside the partition, and made by the dropped wire. The launch is on the lane
  clock gate's branch and the capture on the register branch. From the top's driver to the output of
  each branch's first buffer the clock now takes 0.286 ns (early) and 0.222 ns (late), against 0.046 and
  0.050 ns in the old figures. The check passes at +0.035 ns, against +0.041 ns for the partition alone
  with the same Liberty.
- Top hold at the fast corner (-0.049 ns, ``scan_in[34]`` into ``u_search.u_buffer.centroid0[72]_reg``):
  in the top. The input delay counts from the register nearest the mean arrival, which in a flat session
  is a partition register (``u_quad1/.../u_interval.gap_valid_reg``), so the early partition clock moved
  the input early. It now passes at +0.074 ns.
- Partition setup at the slow corner (-1.316 ns): inside the partition, the NCO's period and phase
  registers into the phase detector's error registers. The partition alone reads -1.356 ns with the same
  Liberty, so flat timing adds nothing and the fix belongs to the partition's placement.

Liberty revision
----------------

Sign-off reads its own copy of the kit's standard-cell Liberty (revision 0.1.3). The flow and this check
read the one under ``$PDK_ROOT`` (revision 0.1.4, with capacitance ranges on the input pins). On the same
partition database the two give -1.356 ns and -1.124 ns of setup (TNS -93.5 and -63.9 ns) and +0.136
and +0.193 ns of hold at the slow corner, and +0.041 and +0.074 ns of hold at the fast corner. A copy of
the script pointed at sign-off's revision (run once, not committed) gave flat partition setup -1.124 ns
(450 endpoints), partition hold +0.074 ns, top setup +0.465 ns and top hold +0.090 ns, equal to both
levels' sign-off figures.

Not checked
-----------

The typical corner was not run flat. In a flat session the constraints take the mean arrival over the
partitions' registers too (3.135 ns at the slow corner and 1.411 ns at the fast corner, against 2.930 and
1.281 ns over the top's own), so port paths in flat timing count from a later edge than in the top's
sign-off. The second read of the parasitics after the constraints was compared with a single read only
on the clock nets into the partitions and on one output port path, where it changed nothing.
