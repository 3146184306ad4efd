Top clock trunk jog
===================

The clock trunks are routed in a stage of their own, with the layers below the trunk layers closed except
within 1.0 um of each trunk pin. The stage's second session adds antenna diodes to the trunks that need
them and routes those trunks again. In the fourth pass's clean run the top's clock-layer check failed on
one net, on ``final.odb`` and equally on that run's ``8_route.odb`` and ``9_eco.odb``::

    FAIL trunk clk_core: Metal4 4.6 um, 1 vias below Metal5
    FAIL trunk layers: 1 of 116 trunk nets, 4.6 um (Metal4 4.6 um) and 1 vias below Metal5 outside the pin access

The partition passed (0 of 238 trunk nets). The wires were read with odb in scratch sessions (not kept).

Cause
-----

``clk_core`` runs from its port at the south edge to the delay buffer ``delaybuf_0_clk_core`` and up the
column on TopMetal1 to the root buffer ``clkbuf_0_clk_core``. That buffer stands in the first row clear of
the reserved Metal5 band from 675.78 to 777.84 um, with its input pin at y = 780.61 um.
The long run broke the antenna rule at that input, so the second trunk session added two diodes there.
Each diode started on the buffer, and the rows beside it were full, so legalization put both
(``ANTENNA_1`` and ``ANTENNA_3``) two rows down, with their pins at y = 772.22 to 774.33 um, under the band.

A band closes Metal5 and Via4, so a pin beneath it cannot reach the trunk layers within its pin access.
The router ran Metal4 from ``ANTENNA_3/A`` up to y = 778.36 um, put Via4 just above the band's edge, and
joined ``ANTENNA_1`` to that stack on Metal3 across the strip that separates the two diodes' windows. The
session ended its passes with three shorts (one on Metal3, two on Metal4) in the run's log, and make went on
to the routing step. The Metal4 wire from the pin to the Via4 is the 4.6 um, and that Via4 is the one via
that the check reports. It is not pin access just outside the allowance, a detour round another trunk, the
partition's abstract or the port pin.

The later rebuild of the top in the same build folder placed the root buffer 7.56 um higher, its diodes
landed outside the band, and its ``7_trunks.odb`` passes. That rebuild had also overwritten the clean run's
``7_groute.odb``, so the clean run's global route was rebuilt from its ``8_route.odb`` for this record. The
38 ``ANTENNA_*`` diodes of the trunk stage and the routing step were removed, every regular wire was
removed, and the router's access points were cleared. The trunk stage of the flow before the fix (commit
558aed3), run on it with three threads, gave the same check line and three shorts against the window
obstructions, all on ``clk_core``. Its ``trunks_again.txt`` has ``drc_markers 3`` and
``trunks_with_detours 1``::

    violation type: Short
        srcs: obstruction: ... net:clk_core
        bbox = (2967.7400, 775.3300) - (2967.9400, 778.4050) on Layer Metal4

Fix
---

While the second trunk session legalizes its diodes, every obstruction of the lowest trunk layer is
covered by a placement blockage, which is removed again before the placement check. At the top these are
the bands, so a new diode, on a trunk or on any other net, is placed in a row clear of them. A partition has
no obstruction on Metal4, so its trunk stage is unchanged. Both trunk sessions now also count the trunk
pins that lie under such an obstruction and write ``trunk_pins_under_obstructions`` in their reports. The
count finds ``ANTENNA_1/A`` and ``ANTENNA_3/A`` in the clean run's ``final.odb``. No check was changed.

Results
-------

All runs used ``make BUILD_DIR=... NUM_THREADS=3 -o .../7_groute.odb trunks-LEVEL`` on copies of the
fourth pass's build folder. ``make -n`` showed only the stamp and the two trunk sessions. The clock-layer
check was run on each ``7_trunks.odb``.

.. list-table:: Trunk stage
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Clean run's global route, before the fix
     - Clean run's global route, with the fix
     - Rebuild's global route, with the fix
   * - trunk nets
     - 116
     - 116
     - 147
   * - routed again in the second session
     - 7 (21 diodes added)
     - 7 (21 diodes added)
     - 6 (9 diodes added)
   * - ``clk_core`` diodes near the root buffer, lower edge of the pin, y (um)
     - 772.22 (both), under the band
     - 794.90 and 798.15
     - 783.03 and 790.59
   * - second session's markers
     - 3
     - 0
     - 0
   * - detours, antenna nets, pins under a band (the last counted in a scratch session before the fix)
     - 1, 0, 2
     - 0, 0, 0
     - 0, 0, 0
   * - clock-layer check
     - FAIL, 1 of 116, Metal4 4.6 um, 1 via
     - PASS, 0 of 116
     - PASS, 0 of 147
   * - pin access, Metal2 / Metal3 / Metal4 (um)
     - 5.0 / 34.6 / 139.5
     - 4.2 / 32.6 / 139.5
     - 6.3 / 78.1 / 213.4
   * - router passes in the second session
     - 60
     - 8
     - 3
   * - both sessions, elapsed
     - 10:15
     - 2:20
     - 2:24

On the rebuild's global route the result equals that build's own ``7_trunks.odb``, made before the fix with
eight threads: the same pin access figures and the same diode placements. The partition's trunk stage,
rerun on its copy, again passed (0 of 238 trunk nets, pin access Metal2 7.6 um and Metal3 146.0 um), and
its reports are those of the fourth pass with the new count of 0 added. Its second session rerouted
``clknet_port_0_5`` for a detour and added no diode.

Not run
-------

Nothing after the trunk stage was run: no routing step, ECO, GDS or sign-off run with the fix. The new
diodes stand 14 to 18 um above the root buffer's pin, against 6 to 8 um below it before, and only the trunk
stage's own antenna check (0 nets) has judged them. The blockage also keeps the second session's
diodes on other nets out of the band rows. The trunk stage still ends without an error when its router
leaves markers or a trunk keeps a detour. Both are written to its reports and left to the clock-layer
check.
