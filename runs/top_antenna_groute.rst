Top-level antennas at global routing
====================================

The top's rebuild against the partition's routed views (after the fourth pass) ended its first detailed
route clean after 14 passes (22 min 12 s at eight threads), and then found nets over the antenna ratio::

    [INFO ANT-0002] Found 24 net violations.
    [INFO ANT-0001] Found 27 pin violations.
    [INFO GRT-0015] Inserted 33 diodes.

The repair round that followed rerouted with the trunks held and sat at ``Completing 20% with 68
violations`` in its fifth pass for over 20 minutes, so the rebuild was stopped. This record traces the 24
nets in that rebuild's ``8_route_unrepaired.odb`` and moves their protection to the global routing step,
so that the first detailed route needs no repair round.

Cause
-----

``check_antennas -verbose`` on the unrepaired routing, and the nets' wires read in scratch OpenROAD sessions
(not kept), give this picture. Of the 27 pins, 25 break the rule on Metal4 and 2 on Metal3, with ratios of
201 to 433 against 200. Every net lies in the top's column, between its west edge and the east port
buffers. None is a clock trunk. Only one crosses the partition edge (``net13889``, ``u_quad1``'s
``rec_bits[6]`` to its port buffer). The rest are the column's own nets: repair buffers (``wire*``,
``fanout*``, ``load_slew*``) and the search engine's and arbiter's registers and gates
(``hs_data_held[5]``, ``hs_freeze[3]``, ``_12225_`` and others). Each carries one long run, 350 to 770 um
of Metal4 or 200 to 390 um of Metal3, to one or two gates.

In 22 of the 24 nets the router changed track in the middle of the Metal4 run with a jog of 1 to 5 um on
Metal5 (``_12225_`` at (3005.7, 1003.7) um, ``net15328`` at three places). A jog through the layer above
leaves the gate's side of the run joined to the driver only once Metal5 is made, so at Metal4 the gate
alone carries that side. ``net16316`` has the same jog on Metal4 in a Metal3 run. The verbose report
shows it for ``_00031_``: on the global routes its gate has a Metal4 ratio of 523 against a limit of
19,456 with the driver's diffusion counted; after detailed routing, 433 against 200.

The global routing step's own check (``groute_antennas.txt``) found 4 other nets and none of these, since
on global routes every layer of a net is joined to the driver's diffusion. The diodes of the global step
go only on nets driven across the partition edge or from an input port, so 23 of the nets had none.
``net13889`` had one (``antenna_575``), but legalization put it one row below the buffer, and the router
joined it through a 10 um piece of Metal4, so it protected nothing on Metal3. This is the same failure as
in the record Top-level antenna net. ``repair_antennas`` on the global routes would not help, because it
judges with the same check, and the top's global routing has no overflow (``overflow_gcells 0``).

Fix
---

The top's global routing step now gives a diode to every gate whose share of one layer's run could break
the rule alone (``add_long_run_diodes`` in ``flow/route.tcl``, enabled by ``long_run_antenna_ratio`` in
the top's setup, so the partition's flow is unchanged). For each signal net it sums the runs of each
layer below TopMetal1 from the global route guides. A gate gets a diode when the largest run's area is
more than 200 times its gate area (``ANTENNAGATEAREA`` in the kit's LEF). The diode starts on the gate and
is legalized with every other cell held, as at the partition edge. A gate keeps an existing diode only if
that diode stands next to it in its row. After the diodes are placed the step routes globally again. Then
it checks once more for gates that a moved run now puts at risk, for up to three rounds. A net takes
diodes only up to the design's fanout limit of 8, since ``repair_design`` counts them as loads. The
routing step now records the count before its repair rounds as ``antenna_violations_unrepaired`` in
``route.txt``, and keeps that report as ``route_antennas_unrepaired.txt``. The repair rounds stay in place
for what the diodes miss. No check was changed.

Two trials came before the final form. The first placed diodes once on the routes made before them. Its
global route then moved the run of ``hs_data_held[7]`` (792 um) from TopMetal1 to Metal4, and that net was
the only one over the ratio after detailed routing. The second routed again for up to three rounds while
new gates needed a diode, and it left one net, but its ECO step found 38 nets over the fanout of 8 with the diodes counted.
``repair_design`` added 53 buffers to the routed top, and setup fell from -0.011 to -0.725 ns.

Results
-------

The rebuild's ``cdr_quad`` and ``hornby_cdr`` folders were copied into one build folder, and each run
started again there from global routing, from this branch::

    make BUILD_DIR=BUILD NUM_THREADS=4 -o BUILD/cdr_quad/views.done -o BUILD/cdr_quad/cdr_quad.lef \
        -o BUILD/cdr_quad/cdr_quad_slow.lib -o BUILD/cdr_quad/cdr_quad_typ.lib \
        -o BUILD/cdr_quad/cdr_quad_fast.lib -o BUILD/cdr_quad/final.gds \
        -o BUILD/hornby_cdr/6_cts.odb eco-hornby_cdr

``make -n`` listed only the top's global routing, both trunk sessions, routing and ECO. The first trial ran
``route-hornby_cdr``, and its database was lost: the script was edited while the step ran, and the session
stopped at its end with ``invalid command name "nnect"``. Its routing had finished, and its reports were
written.

The final form's run took 25 minutes from global routing to the ECO. Its global
routing step logged::

    antenna diodes beside gates on long runs: 866, 116 left out at the fanout limit
    antenna diodes beside gates on long runs: 42, 0 left out at the fanout limit
    antenna diodes beside gates on long runs: 6, 0 left out at the fanout limit

and its routing step, after the first detailed route::

    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0001] Found 1 pin violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.

.. list-table:: Routing of hornby_cdr from the rebuild's clock tree (flow timing, slow corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Rebuild, before
     - Trial 1, one placement of diodes
     - Trial 2, no fanout limit
     - Final form
   * - diodes at global routing (edge, long runs)
     - 705, 0
     - 705, 982
     - 705, 1,041
     - 705, 914
   * - setup WNS / TNS at global routing (ns)
     - -0.227 / -2.19
     - -0.228 / -2.60
     - -0.228 / -2.71
     - -0.228 / -2.50
   * - first detailed route, threads, time
     - 8, 22 min 12 s
     - 4, 26 min 53 s
     - 4, 16 min 14 s
     - 4, 16 min 48 s
   * - passes to 0 markers
     - 14
     - 10
     - 7
     - 9
   * - nets (pins) over the ratio after it
     - 24 (27)
     - 1 (1), ``hs_data_held[7]``
     - 1 (1), ``net13942``
     - 1 (1), ``net13942``
   * - repair rounds, diodes, passes, time
     - 1, 33, stopped after over 20 min at 68 markers
     - 1, 1, 4, 1 min 8 s
     - 1, 1, 4, 1 min 16 s
     - 1, 1, 4, 1 min 12 s
   * - markers and antenna nets after routing
     - no result
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS / hold WNS after routing (ns)
     - no result
     - +0.023 / +0.062
     - -0.011 / +0.060
     - -0.002 / +0.063
   * - ECO cells, setup WNS / TNS, hold WNS (ns)
     - no result
     - not run
     - 54, -0.725 / -76.3, +0.061
     - 1, +0.032 / 0, +0.063
   * - ECO markers and antenna nets
     - no result
     - not run
     - 0, 0
     - 0, 0
   * - cell area after the last stage (um2)
     - 396,319 (global routing)
     - 401,708
     - 402,405
     - 401,324

The first detailed route of the final form used half the processor time of the rebuild's (1 h 2 min
against 2 h 2 min), and its one repair round took about a minute in four passes. The net left in both later runs is ``net13942`` (``u_quad1``'s ``rec_count[0]`` to the port
buffer ``output13954``, 421.77 against 200 on Metal3). Its edge diode and its new diode were legalized one
and two rows below the buffer, since the rows of the east port buffers are full, and the router joined both
through one 7 um piece of Metal4. The repair round's diode cleared it. The fix therefore removes the cause
in the column but not at the east port buffers, and the repair rounds remain needed there.

What was not checked
--------------------

No sign-off run was made on these databases, and the finishing step and the partition were not run. The
slack figures are the flow's own. The stricter copy of the kit's antenna deck was not run. The partition
has the same pattern (27 nets after its first detailed route, and three repair rounds that left one), but
its flow was not changed or rerun. The criterion reads gate areas from the kit's LEF and runs from the
global route guides. On the 24 nets the guides' runs were within 1% of the routed wires except on two,
where they were 12% and 21% shorter, so a gate just under the ratio on its guides can still be over it
when routed. A gate is judged against one layer's run, so a piece that the
router splits off with a long run on a lower layer as well could still break the rule. Diodes legalized in
another row (about half of them) protect only where the router joins them below the layer at risk. Gates
left out at the fanout limit are covered only by the repair rounds. The final form's third round still
added 6 diodes, so its last global route was not judged again.
