Clock trunk layers
==================

The manufacturability rule puts clock nets above the last buffer level on Metal4 and Metal5 in a partition
and on Metal5 and TopMetal1 at the top. The plan's section on manufacturability rules defines the trunk
nets and the pin access of 1.0 um that the clock-layer check allows. The second pass failed that check at
both levels. The check was rerun here on copies of that pass's databases, with the trunk nets and the pin
access counted as the plan now states (lengths and net counts did not change, and vias are now counted
too), then the routing was changed and rerun
from the same global route. All runs used four threads. The second pass used eight.

Cause
-----

Global routing lifted the trunk nets' guides to the trunk layers, but the detailed router takes guides only
as a preference. ``scripts/check_clock_layers.py`` on the second pass's databases::

    cdr_quad 8_route.odb  FAIL trunk layers: 107 of 232 trunk nets, 2172.9 um (Metal2 762.6 um, Metal3 1410.2 um) and 159 vias below Metal4 outside the pin access
    cdr_quad final.odb    FAIL trunk layers: 110 of 232 trunk nets, 2821.1 um (Metal2 759.3 um, Metal3 2061.8 um) and 194 vias below Metal4 outside the pin access
    hornby_cdr final.odb  FAIL trunk layers: 133 of 144 trunk nets, 6139.7 um (Metal2 1321.7 um, Metal3 936.2 um, Metal4 3881.8 um) and 517 vias below Metal5 outside the pin access

The ECO step added 648 um in the partition: its incremental global routing destroyed the wires of trunks
whose cells it had not changed, and the router laid them again. The allowed pin access was small beside
the detours, 115 um in the partition and 185 um at the top. The low wire was then split into connected
runs (a scratch script, not kept), and each run was classed by whether a wire of it on the pin's layer, or
a via from the pin's layer, touches a pin of its net:

.. list-table:: Wire below the trunk layers, second pass, final databases
   :header-rows: 1

   * - Run
     - cdr_quad
     - hornby_cdr
   * - at a pin and within 1.0 um of it (pin access)
     - 26 runs, 15 um
     - 12 runs, 5 um
   * - at a pin and reaching further (escape)
     - 81 runs on 69 nets, 1,589 um
     - 91 runs on 72 nets, 2,456 um
   * - joined to no pin (dip from the trunk layers)
     - 130 runs on 93 nets, 1,332 um
     - 286 runs on 115 nets, 3,864 um

The escapes leave a buffer pin (``sg13g2_buf_16`` A 80 times and X 33 times in the partition) on Metal2
or Metal3 and run up to 237 um before they climb. The dips are trunk stretches that the router moved down
where the trunk layers were crowded. At the top 3,432 um of the dips are on Metal4, which the router took
as the vertical layer in place of TopMetal1. Neither kind is needed to reach a pin. The worst nets were
``clknet_5_11_1_clk_core_regs`` (357 um of escapes) and ``clknet_1_1_0_g_lane[2].u_lane.gclk`` (278 um of
dips) in the partition, and ``clknet_6_4__leaf_clk_core_regs`` (157 um) at the top.

Attempts
--------

1. Floor raised. The trunks alone (every other net made special, without guides), with the routing layers
   set to Metal4 and Metal5 (``detailed_route -bottom_routing_layer`` is refused, DRT-0509). Every trunk
   pin was reached by a bare stack of Via1 to Via3 (770 stacks, no Metal2 or Metal3 wire), and the check
   passed. Two faults ended it. The stacks carry no metal patch on Metal2 and Metal3, so each level holds
   only the via pads (0.21 x 0.29 um, 0.061 um2) against the minimum area of 0.144 um2. The router's own
   check over the whole die (``drt::check_drc_cmd``) reported only the seven shorts, so it does not judge
   those layers outside its range, and the sign-off deck was not run on this database. The SRAM clock pins of two trunk nets lie under the
   macro's own Metal3 and Metal4 obstruction and kept seven shorts after 64 passes.
2. Everything in one session. The trunks were routed first and the rest in a second ``detailed_route`` of
   the same session. The router reads the nets only once a session: the second call still treated the
   nets hidden in the first as absent and stopped with DRT-0218 (guide not connected) on all of them.
   The trunks are therefore routed in a stage of their own.
3. Open windows around each pin shape. With Metal2 and Metal3 closed except within 1.0 um of each trunk
   pin shape, the router joined neighbouring pins of one net through the overlap of their windows: 15
   nets, 48.7 um of Metal3 straps between two buffer inputs 1.1 um apart. The windows are now cut apart
   where they overlap.
4. Held trunks in the next session. The router stopped at the held nets' guides (DRT-0218), crashed while
   writing its access points over those of the trunk session (signal 11 in ``dbITerm::setAccessPoint``),
   flagged the held Via1 pads on cell pins in ``check_placement`` (DPL-0010, blocked layers), and
   destroyed the regular wires of the held nets, which left the trunks without wire after release. Each is
   handled in the flow as described below.
5. One trunk pass at the top. Nine top trunks took a neighbouring buffer's window for a Metal4 jog of 1.3
   to 3.8 um between two Metal5 tracks (24.8 um in all), and the port net ``clk_core`` kept an antenna
   violation at ``delaybuf_0_clk_core/A``, which the routing step's repair cannot reach while the trunks
   are held. A second trunk session now reroutes such nets.
6. ECO with the trunks held only around its detailed routing. ``global_route -end_incremental`` destroyed
   the wires of trunk nets whose cells had not changed (``hold_nets: clk_core has no wires``), as it had in
   the second pass. The ECO step now holds the trunks from its start.

Fix
---

The trunk nets are routed in a stage of their own (``make trunks-LEVEL``, ``7_trunks.odb``). Every other
net is made special and its guides are set aside, so the router sees the trunks only. Metal2 up to the
layer below the trunk layers is closed by obstructions except in one window for each trunk pin, the pin's
outline grown by the 1.0 um of pin access. Where two windows overlap they are cut back from the middle of
the gap between their pins, so no wire can join them below the trunk layers. The obstructions carry the
minimum width for their spacing (0.6 um of wide-metal spacing would leave too little of a window). The
router then reaches each pin by its via stack with the metal patches that the minimum area needs, and the
SRAM clock pins by a short stub out from under the macro. The obstructions, the hidden nets and the stored
access points are then removed. A second session of the stage finds the trunks that still have wire
outside their own pin access (a jog through another trunk pin's window) or that need an antenna diode,
adds the diodes, and routes those trunks again with only their own windows open and the other trunks
held.

The routing stage holds the trunks for the whole session: each trunk's wires are copied into special wires
of its net, the net is made special, its guides are set aside and its own wire is detached. The router
treats special wires as fixed, and routes and repairs everything else around them. The trunks are released
(wire attached again, special wires removed) before the placement check, the last antenna check and the
extraction. The ECO step holds them from its start, through its repair, placement, incremental global
routing and reroute. The level's trunk layers are set in
``flow/LEVEL/setup.tcl`` (``trunk_layers``).

Results
-------

Both levels started from the second pass's global routing (``7_groute.odb``) at four threads. The
partition's trunk stage and routing step ran with the flow of commit 9982472 (one trunk session, which
left no detour and no trunk antenna), its ECO step with that of commit 214b066. The top ran with the flow
of commit 214b066, whose second trunk session rerouted ``clk_core`` with a new diode. Slack is the flow's own report at the slow corner after the
step's extraction, against the second pass's same step at eight threads.

.. list-table:: cdr_quad
   :header-rows: 1

   * - Item
     - Second pass
     - Trunks first
   * - clock layers, ``8_route.odb``
     - FAIL, 107 of 232 nets, 2,172.9 um, 159 vias
     - PASS, 0 of 232 (pin access Metal2 24.1 um, Metal3 128.1 um)
   * - clock layers, ``9_eco.odb``
     - FAIL, 110 of 232 nets, 2,821.1 um, 194 vias
     - PASS, 0 of 232
   * - trunk stage
     - n/a
     - 197 s, 0 markers (router 2:58 elapsed, 10:44 CPU)
   * - routing step
     - about 26 min, main routing 16:39 elapsed, 1:53:46 CPU
     - 49 min, main routing 31:30 elapsed, 1:58:46 CPU
   * - DRC markers, routing / ECO
     - 0 / 0
     - 0 / 0
   * - antenna violations, routing / ECO
     - 1 / 0
     - 1 / 1 (a signal net, ``u_lock.mean_operand_d[0]``)
   * - setup WNS / TNS after routing (ns)
     - -1.412 / -120.96
     - -1.314 / -113.88
   * - hold WNS / TNS after routing (ns)
     - -0.056 / -0.301
     - -0.044 / -0.227
   * - setup WNS / TNS after the ECO (ns)
     - -1.356 / -93.44
     - -1.509 / -97.93
   * - hold WNS after the ECO (ns)
     - +0.041
     - +0.029
   * - ECO step, main reroute
     - 27:06 elapsed, 1:12:38 CPU
     - 23:38 elapsed, 0:53:08 CPU

.. list-table:: hornby_cdr
   :header-rows: 1

   * - Item
     - Second pass
     - Trunks first
   * - clock layers, ``8_route.odb``
     - FAIL, 133 of 144 nets, 6,139.7 um, 517 vias
     - PASS, 0 of 144 (pin access Metal2 14.1 um, Metal3 72.4 um, Metal4 180.7 um)
   * - trunk stage
     - n/a
     - 100 s and 31 s, 0 markers, 0 trunk antennas after the second session
   * - routing step
     - about 16 min, main routing 10:28 elapsed, 1:07:42 CPU
     - 29 min, main routing 20:48 elapsed, 1:07:41 CPU
   * - DRC markers
     - 0
     - 0
   * - antenna violations
     - 0
     - 1 (a signal net, ``hs_valid_held[0]``, left after the third repair round)
   * - setup WNS after routing (ns)
     - +0.262
     - +0.233
   * - hold WNS after routing (ns)
     - +0.068
     - +0.065

The top's ECO step was not run: in the second pass it changed no cell and kept the routed database.
The second trunk session of the partition found no detour and no trunk antenna, so it routed nothing.

The routed wire length did not change (partition 2,642,855 um with the trunks against 2,642,408 um, top
1,354,192 um against 1,354,446 um), and the router's CPU time for the other nets rose by 4% in the
partition and not at the top. The elapsed times doubled because four threads were used against eight. The partition's ECO ended 0.195 ns worse than its input, on a path from lane 3's NCO period
to its bit register that was not among the worst before, where the second pass's ECO gained 0.056 ns.
Its cause was not found.

Not run
-------

The runs went no further than the ECO step (partition) and the routing step (top). Not run on these
databases: finishing and GDS, the timing views, ``signoff run`` (its DRC, LVS, antenna, timing and IR
checks), flat timing, and the own clock check (skew and latency). The DRC figures above are the detailed
router's own markers. The flow's ``make`` targets for the new stage were not run as such. The steps were
run by the same ``flow/route.tcl`` commands with the same environment as the make rules, and the clock
check's self-test was run by hand (``make_bad_inputs.py clock-layers`` on the second pass's
``6_cts.odb``: ``FAIL trunk clk_core: Metal2 50.0 um, 0 vias below Metal4``).

The method rests on behaviour of the router seen in these runs and not documented: it reads the nets once
a session, keeps special wires fixed, and destroys the regular wire of a special net. A held trunk gets no
antenna repair in the routing and ECO steps, so a trunk that breaks the antenna rule there is only
counted by the last antenna check. The trunk stage reroutes the trunks with a detour or a new diode once,
and the clock-layer check fails on whatever remains. ``8_route_unrepaired.odb`` is written while the
trunks are held, so its trunk nets are special and their wires detached.

Fourth pass: shorts at the held trunks' patches
-----------------------------------------------

The first whole sign-off run of a partition routed with this stage (fourth pass, commit 9202b93) failed
LVS and DRC on the signal wires beside the trunks. sign-off's ``routing`` check gave the places::

    fail rules/Short/Metal3: 19 in routing/violations.txt: _00446_ and delaynet_48_clk_core at 2354.875 140.700 um, ...
    fail rules/Metal_Spacing/Metal2: 49 in routing/violations.txt: _00125_ and clknet_3_0_1_g_lane[0].u_lane.gclk at 1409.280 50.608 um, ...
    fail rules/Metal_Spacing/Metal4: 4 in routing/violations.txt: ...

At the first of them the trunk's via stack down to ``delaybuf_49_clk_core/A`` carries a minimum-area patch
on Metal3 from x = 2,354.40 to 2,354.97 um, and the signal wire of ``_00446_`` starts at 2,354.78 um. The
router writes such patches into the wire as rectangles of their own, and ``odb::dbWirePathItr``, which the
holding step used to copy a trunk into special wires, leaves them out. The router therefore never saw the
patches of the held trunks, while it did see their wires and vias, so no wire or via of a signal net
overlapped one of a trunk in the database. The flow's own DRC markers were 0 and the clock-layer check
passed.

The holding step now also copies every patch. The wire decoder gives each patch's layer and point, and the
wire's raw entries give its offsets (the patch opcode and its three operands). The step stops with an error
when the two counts differ (commit 4f0315f). Rerouted from the same trunk stage, the partition passed
sign-off's ``routing``, ``lvs`` and ``drc`` checks, and the clock-layer check passed on its final database
(0 of 238 trunk nets below Metal4, pin access Metal2 7.6 um and Metal3 147.5 um). Patches are not counted by
the clock-layer check, which reads the same path iterator. They lie at the trunks' own via stacks.

.. list-table:: Fourth pass partition, flow timing at the slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Third pass (no trunk stage)
     - Fourth pass, trunks held without patches
     - Fourth pass, with patches
   * - routing, setup WNS (ns)
     - -1.650
     - -1.883
     - -1.860
   * - ECO, setup WNS (ns)
     - -1.550
     - -1.806
     - -1.729
   * - sign-off setup WNS (ns)
     - -1.341
     - -1.626
     - -1.551

The trunk stage costs the partition about 0.2 ns of setup on its worst path, which is a lane's own loop in
both passes. The cause was not traced.
