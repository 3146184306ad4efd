Top-level antenna net
=====================

The third pass's whole sign-off run of ``hornby_cdr`` failed the antenna check on one net::

    FAIL  antenna      0 of 1 items passed, 17 s
            fail nets: 1 nets break an antenna rule: net13936 on Metal3 at output13945/A (ratio 423.96, at most 200.00)

This record traces that net in the third pass's databases (scratch OpenROAD sessions with ``read_db``, not
kept), fixes the routing step's antenna repair, and shows the fix on the third pass's unrepaired routing
and on a rerun of the top's routing.

Cause
-----

``net13936`` carries partition 0's ``rec_bits[4]`` from the partition's east edge to the port buffer
``output13945`` (``sg13g2_buf_1``, driving the port ``rec_bits[4]``) at the core's east edge. It runs
390 um on Metal3. The partition's abstract gives its output no diffusion area, so the buffer's input is
protected only by a diode that joins the net on Metal3 or below.

The global routing step placed the diode ``antenna_557`` on the buffer, and legalization moved it 15.12 um
(four rows) south and 4.32 um west, since the rows beside the east port buffers are full. The router
joined the diode to the net through Metal4 (13.4 um after the main routing, one 18.5 um jog in the final
database) onto the net's Metal3 beside the buffer. At Metal3 the diode is not yet connected, so it
protects nothing there.

The routing step's own check found the net. Its ``route_antennas.txt`` is the same file, byte for byte, as
sign-off's ``antenna.rpt``. Both are ``check_antennas`` on the same routed wires and the same cell views
held in the database, and sign-off runs it on its export of ``final.odb`` without options. ``route.txt``
recorded ``antenna_violations 1``. The repair rounds failed because each new diode was first moved to the
first other input pin of its net and then legalized. On this net that pin was the older diode, not the
buffer. The three rounds placed ``ANTENNA_21``, ``ANTENNA_28`` and ``ANTENNA_29`` 19 to 30 um south of the
buffer, each one started on the diode before it, and the router hung all three from the same Metal4 jog.
The step then wrote its database with the violation still in place. The ECO step changed no cell, so it
copied that database without a check, and the third pass's record wrongly read this as a clean check after
the ECO.

Fix
---

In ``flow/route.tcl`` each diode that ``repair_antennas`` adds now starts on the gate nearest to the
repair's own spot. Antenna cells and hardened blocks are never taken for that gate. The diode is then
legalized with every other cell held, as before. The ECO step now runs ``check_antennas`` and writes
``eco_antennas.txt`` and the count in ``eco.txt`` when it changes nothing as well, so the flow's last
antenna figure is always that of the database that is finished and signed off. No check was changed.

Results
-------

Two runs were made, both at four threads. The first repeated only the routing step's repair rounds on the
third pass's ``8_route_unrepaired.odb``, in a scratch session with the procedures of the fixed
``flow/route.tcl`` and the step's layer settings. The second rebuilt the top with the fixed flow from the
third pass's ``6_cts.odb`` and the partition's routed views::

    make BUILD_DIR=BUILD NUM_THREADS=4 -o <the partition's views, GDS and floorplan> \
        -o BUILD/hornby_cdr/6_cts.odb final-hornby_cdr
    signoff run signoff/hornby_cdr.toml --only antenna --out OUT/hornby_cdr

That rebuild ran the routing stages of this branch (global routing, both trunk sessions, routing, ECO) and
the finishing step. A first attempt was stopped from outside the flow (make printed ``Terminated``) during
the first repair round, and the rerun started the routing step again from ``7_trunks.odb``. The trunk
stage's second session added 23 diodes, which the repair judges there on the global routes of the nets not
yet routed. The routing step then logged::

    [INFO ANT-0002] Found 12 net violations.
    [INFO GRT-0015] Inserted 15 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.

and sign-off's check::

    PASS  antenna      1 of 1 items passed, 17 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of cdr_quad

Its first run failed only because the pending row of this net then had nothing under it, and the row was
removed from ``signoff/pending``.

.. list-table:: Antenna repair in the routing step, hornby_cdr
   :header-rows: 1

   * - Item
     - Third pass
     - Its unrepaired routing, fixed repair
     - Rebuild with the fix
   * - nets over the ratio before repair
     - 19
     - 19
     - 12
   * - rounds, diodes added
     - 3 (27, 1, 1)
     - 1 (27)
     - 2 (15, 1)
   * - nets left, routing step
     - 1 (``net13936``, 423.96 against 200)
     - 0
     - 0
   * - nets left, ECO step
     - not checked (no cell changed)
     - n/a
     - 0 (2 cells changed)
   * - router markers after the step
     - 0
     - 0
     - 0 (routing), 0 (ECO)
   * - sign-off antenna check
     - FAIL, 1 net
     - not run
     - PASS, 0 nets
   * - setup / hold WNS after routing (ns)
     - +0.214 / +0.107
     - n/a
     - +0.183 / +0.115

In the rebuild ``antenna_557`` was joined to ``net13936`` below Metal3. The checker's verbose report gives
the buffer's input a Metal3 ratio of 416.41 against 40,308 with the diode's diffusion counted, where the
third pass had 423.96 against 200. The net left after the first round was ``net17105``, and its second
diode was placed 4.8 um from its gate. On the scratch run the new ``ANTENNA_21`` was legalized at
(3303.36, 283.50) um, under the net's Metal3 and 19.7 um west of the buffer.

The router's first repair round took 19 min 52 s in the rebuild, against 4 min 26 s on the scratch run. The reroute of ``_12229_`` and ``hs_data_held[7]`` left three shorts on TopMetal1 with the held trunk
``clknet_6_8__leaf_clk_core_regs`` and with each other, and the router needed 39 of its stubborn-tile
passes to clear them. The same round with the old diode placement, run on the rebuild's unrepaired routing
in a scratch session, met the same three shorts and cleared them after 11 passes, but it left three nets
over the ratio where the fixed placement left one. The whole routing step took 44 min (main routing
19 min 29 s).

What was not checked
--------------------

Only the antenna check of sign-off was run on the rebuild. Its other checks (DRC, LVS, timing, IR drop,
the clock layers and the rest) and the project's own checks were not run, so the rebuild is not a sign-off
result. Its slack figures are the flow's own. Its clock tree is the third pass's, built before ``flow/cts.tcl``
was changed for the clock trunk stage. The partition was not rebuilt, although its routing and ECO steps use the same
repair. Sign-off does not judge the partition's inputs at the top, and the stricter copy of the kit's
antenna deck was not run on the GDS.

The ECO step's new check on a step that changes no cell did not run, because the rebuild's ECO changed two
cells. The trunk stage's second session ended with three router markers on ``clk_core`` against the
stage's own pin-access obstructions. The routing step's router then reported none, and the markers were
not traced further.

Diodes placed by the global routing step are legalized wherever the rows have room. In the third pass's
final database, 333 of its 740 diodes (711 of them from the global routing step) lay more than 10 um from
the nearest gate of their net and 148 more than 20 um. Such a diode protects only if the router joins it
below the layer that breaks the rule, and the repair rounds are what catch the nets where it does not.
