ECO reroute of the trunks with markers
======================================

Review finding T-9: in the fifth pass's clean build the top's sign-off run failed ``routing`` and ``lvs`` on
one TopMetal1 short between the clock trunks ``clknet_3_4_0_clk_core_regs`` and
``clknet_6_35__leaf_clk_core_regs``. The trunk stage's second routing session had ended with 7 markers on
four trunks, and the routing step, which holds the trunks as special wires, did not see them. Since commit
ae22f82 the ECO step routes again every trunk named in the trunk stage's last marker report, with the other
trunks held.

Run
---

On a copy of the fifth pass's routed top (``8_route.odb`` of the clean build of commit e364e6c, with that
build's partition views), the ECO step of commit ae22f82 was run at 8 threads::

    eco: 4 trunks with markers of the trunk stage: clk_core clknet_6_35__leaf_clk_core_regs clknet_6_11__leaf_clk_core_regs clknet_3_4_0_clk_core_regs

The detailed router started from 26 markers around the four unrouted trunks and ended with none. The first
sign-off run of that trial read a stale layout (see `Fifth pass, clean checkout <fifth_pass.rst>`_). In
this run the finish step and the three view steps were run again on the trial's ``9_eco.odb`` with absolute
build paths (``final.odb`` written at 15:37, after the ECO's 14:29), and then a whole sign-off run of the
top against the clean build's partition run.

In the new layout the two trunks no longer cross: ``clknet_6_35__leaf_clk_core_regs`` runs up TopMetal1 at
x = 3,063.68 um from y = 1,064 to 1,210 um, and ``clknet_3_4_0_clk_core_regs`` at x = 3,059.12 um.

Result
------

::

    PASS  routing      6 of 6 items passed, 177 s
    PASS  lvs          10 of 10 items passed, 268 s
    PASS  drc          3 of 3 items passed, 707 s
    figures: ... setup_slack_ns=0.30828 hold_slack_ns=0.10455 timed_endpoints=17731 ...
    SIGNOFF PASS hornby_cdr: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table:: Top, before and after the ECO reroute of the marked trunks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fifth pass, clean build
     - Trial, ECO reroute
   * - sign-off result
     - FAIL (``routing``, ``lvs``: 1 short)
     - SIGNOFF PASS (30 checks)
   * - sign-off setup, hold (ns)
     - +0.308, +0.104
     - +0.308, +0.105
   * - ECO router markers
     - 0 (trunks held)
     - 0 (four trunks routed again)

Cause and fix: the routing step holds the trunks, so a marker that the trunk stage leaves is never seen
by a checker of the flow; the ECO step now routes those trunks again, and its router sees them. The trunk
stage itself still goes on with markers left (listed as a weakness in the README); the ECO step is where
they are cleared. T-9 is closed by this run. In the clean builds of the sixth and seventh passes the trunk stage left no
marker, so their ECO steps routed no trunk again. A trunk that the ECO step routes again does so without the
trunk stage's obstructions below the trunk layers (run record Seventh pass).
