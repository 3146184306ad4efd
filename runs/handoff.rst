Hand-off views of the second pass
=================================

``make handoff`` was run on copies of the second pass's results of both levels (partition flow of commit
d44c119, top flow of commits 540a8d7 and eea8312), with the hand-off scripts of this branch. No flow stage
was rerun by make, since the hand-off takes existing results as they stand. Each level's folder under
``build/handoff`` received 19 files, and its manifest lists them with the stage and commits that made them.

Top timing views without a driving cell
---------------------------------------

The top's functional constraints set a ``sg13g2_buf_4`` driver on every input, also when the flow wrote the
top's timing views, so each arc from a port carried that driver's delay into its load. The partition's
constraints already left the driver out of its views. The top now does the same, and its three view sessions
(``finish.tcl``, one corner each) were run again by hand on the second pass's final database, at commit
d0245fe. The clock port's tree latency in the slow view dropped accordingly:

.. list-table:: ``clk_core`` latency arc of the top's slow view (ns)
   :header-rows: 1

   * - Arc
     - With driver
     - Without
   * - rise
     - 0.785
     - 0.476
   * - fall
     - 0.726
     - 0.463

The worst slacks of the view sessions were unchanged (setup 0.26 ns, hold 0.30 ns at the slow corner).

Abstracts
---------

The abstracts obstructed every layer that a level uses over the whole outline, so nothing showed the
reserved bands or the keep-out. They now leave Metal5 open in the bands (242 tracks in the partition, 992 at
the top) and Metal1 to Metal4 open in the keep-out, which also lies outside the top's overlap outline. Both
files were read back by OpenROAD (223 and 532 pins) and KLayout. The top's flow reads the partition's
abstract, and the second pass built the top against the older one; the manifest notes that difference.

Scan chains
-----------

Tracing the final databases found the 8 partition chains (275 or 276 flops) and the top's 36 (chains 0 to 31
through the partitions, 1,008 and 1,009 flops on ``clk_core``, 337 on ``clk_ctrl``), with no inversion. The
lengths and end flops equal those that the flow recorded when it stitched the chains. With one scan input
disconnected in a copy of the partition's database, the hand-off stopped with ``scan: chain 0 has 0
successors after 1 flops``. The manifest script stopped on a folder with missing views, and the hand-off
stops on a clock-layer check that gives no verdict.

What is open
------------

The clock-layer check still fails at both levels (110 of 232 trunk nets in the partition and 133 of 144 at
the top run below their layers), and its report goes into the hand-off as it stands. The SDC files source
the sign-off command's ``sdc.tcl`` for the port budgets. Timing views and figures of the partition, and the
top's through it, rest on the kit's SRAM model and on parasitics extracted against the SRAM's LEF abstract,
and the SRAM's fast view is characterised at -55 C, so the manifest marks them as estimates. No chip-level
tool has read the hand-off views.
