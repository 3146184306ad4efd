Clock trunk layers
==================

The manufacturability rule puts clock nets above the last buffer level on Metal4 and Metal5 in a partition
and on Metal5 and TopMetal1 at the top. The plan's section on manufacturability rules defines the trunk
nets and the pin access of 1.0 um that the clock-layer check allows. The second pass failed that check at
both levels. The check was rerun here on copies of that pass's databases, with the trunk nets and the pin
access counted as the plan now states (the figures did not change), then the routing was changed and rerun
from the same global route. All runs used four threads. The second pass used eight.

Cause
-----

Global routing lifted the trunk nets' guides to the trunk layers, but the detailed router takes guides only
as a preference. ``scripts/check_clock_layers.py`` on the second pass's databases::

    cdr_quad 8_route.odb  FAIL trunk layers: 107 of 232 trunk nets, 2172.9 um (Metal2 762.6 um, Metal3 1410.2 um) and 159 vias below Metal4 outside the pin access
    cdr_quad final.odb    FAIL trunk layers: 110 of 232 trunk nets, 2821.1 um (Metal2 759.3 um, Metal3 2061.8 um) and 194 vias below Metal4 outside the pin access
    hornby_cdr final.odb  FAIL trunk layers: 133 of 144 trunk nets, 6139.7 um (Metal2 1321.7 um, Metal3 936.2 um, Metal4 3881.8 um) and 517 vias below Metal5 outside the pin access

The ECO step added 648 um in the partition, since its reroute moved trunks that it did not change. The
allowed pin access was small beside the detours: 116 um in the partition and 185 um at the top. The low
wire was then split into connected runs (a scratch script, not kept) and each run classed by where it
touches a pin of its net:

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
as the vertical layer in place of TopMetal1. Neither kind is needed to reach a pin.

Attempts
--------

1. Floor raised. The trunks alone (every other net made special, without guides), with the routing layers
   set to Metal4 and Metal5 (``detailed_route -bottom_routing_layer`` is refused, DRT-0509). Every trunk
   pin was reached by a bare stack of Via1 to Via3 (770 stacks, no Metal2 or Metal3 wire), and the check
   passed. Two faults ended it. The stacks carry no metal patch on Metal2 and Metal3, so each level holds
   only the via pads (0.21 x 0.29 um, 0.061 um2) against the minimum area of 0.144 um2, which the router
   does not check on layers outside its range. The SRAM clock pins of two trunk nets lie under the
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
access points are then removed.

The routing stage holds the trunks for the whole session: each trunk's wires are copied into special wires
of its net, the net is made special, its guides are set aside and its own wire is detached. The router
treats special wires as fixed, and routes and repairs everything else around them. The trunks are released
(wire attached again, special wires removed) before the placement check, the last antenna check and the
extraction. The ECO step holds them the same way around its reroute. The level's trunk layers are set in
``flow/LEVEL/setup.tcl`` (``trunk_layers``).

Results
-------

RESULTS

Not run
-------

NOTRUN
