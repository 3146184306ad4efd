Third pass: make signoff from a clean checkout
==============================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` ran in a fresh clone of commit b945f21 with an empty
build folder, started at 23:42 UTC. It built the partition from synthesis to GDS and views, then ran the
partition's whole sign-off while the top was built. The RTL includes the phase detector's select fix, the
bit sampler in the packer stage, the search's spacing test and the core reset mask. The flow includes the
leaf buffers for lone registers, the rebuilt flat timing check, the held resets of shift mode and the
level's own synthesis inputs and placement hooks.

The partition's whole run ended FAIL, so make stopped after the top's routing step. Its failures were a
new port skew miss and the ``record`` check, whose figures were those of the second pass. The port skew
miss was added to ``signoff/pending`` (commit a7f0ded, which changes only that list and run records), and
in the same build folder the partition's whole run was repeated with ``--record``, the top was finished
with ``make final-hornby_cdr views-hornby_cdr``, and the top's whole run, ``make checks flat-timing``,
``make checks-selftest`` and ``make handoff`` followed.

Partition
---------

.. list-table:: cdr_quad, slow corner (flow timing, the kit's Liberty under ``$PDK_ROOT``)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
     - Overflow / DRC
   * - placed
     - -0.705
     - -6.2
     - n/a
     - 60.7%
     - n/a
   * - clock tree
     - -1.055
     - -57.2
     - n/a
     - 65.8%
     - n/a
   * - global route, after repair
     - -1.873
     - -212.7
     - n/a
     - 66.4%
     - 0
   * - detailed route
     - -1.650
     - -96.6
     - +0.052
     - 66.5%
     - 0
   * - ECO
     - -1.550
     - -82.3
     - +0.052
     - 66.8%
     - 0

Sign-off reads the setup slack 0.2 ns better than the flow, since it times with its own copy of the kit's
Liberty, an earlier revision (run record Flat timing with the partitions' share of the boundary nets).
Its run gave::

    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.3414 ns (at least 0), g_lane[2].u_lane.u_nco.period[4]_reg/Q
            to g_lane[2].u_lane.u_phase.error[31]_reg/D; 107 of 4777 endpoints miss, by 51.5 ns in all
    FAIL  clocks       8 of 10 items passed
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.5996 ns (at most 0.5),
            g_lane[3].u_lane.u_edge.word[6]_reg/CLK at 3.579, mean 2.979; 16 of 199 port registers over

Clock pin slew now passes (61.3 ps worst, against 194.6 ps in the second pass). Hold, DRC, LVS, antennas,
the grid, IR drop (0.48%), gate simulation, equivalence, crossings, mutants (29 of 30, 20 of 20) and
coverage (100% lines, 98.4% branches) pass.

Setup is 0.22 ns worse than the second pass (-1.124 ns). The worst paths are the same class, from the NCO's
phase and period registers into the phase detector, in every lane. The netlists differ by the phase
detector's select fix, which adds a term to three of its five selects, and the bit sampler's new registers;
which of them, or the placement's variation, costs the 0.22 ns was not traced. The clock tree's arrival spread is 2.44 ns across the partition
(1.09 to 3.53 ns), and the late end is again lane 3's sample registers near the west edge, which is why
port skew now fails: the tree does not balance the port registers to their mean. In the second pass their
worst offset after the tree was 0.246 ns, and in this pass 0.393 ns.

Top
---

``make final-hornby_cdr views-hornby_cdr`` placed and routed the top again, since the partition's views had
been rewritten from its routed design after the top's first placement, and the top's stages hash them. A
top built in one ``make signoff`` is placed against the partition's placed views and timed from the clock
tree on against its routed ones; a later make then rebuilds it from the floorplan.

.. list-table:: hornby_cdr, slow corner (flow timing)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Overflow / DRC
   * - placed
     - -0.021
     - -0.02
     - n/a
   * - clock tree
     - +0.112
     - 0
     - n/a
   * - global route, after repair
     - -0.211
     - -3.4
     - 0
   * - routed and ECO
     - see sign-off
     - n/a
     - 0

Its whole run passed setup (+0.330 ns), hold (+0.129 ns), clocks, DRC, LVS, IR drop (0.28%), crossings,
equivalence, mutants (28 of 30, 20 of 20) and coverage, and failed two checks::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net13936 on Metal3 at output13945/A (ratio 423.96, at most 200.00)
    FAIL  gatesim      23 of 24 items passed
            fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 4688.3 ns,
            test test_mode: scan_out 800000000 with no scan chains

The antenna net feeds an output port buffer. The routing step's own check had found it and left it after
three repair rounds, and the ECO step, which changed no cell, ran no check. The cause and the fix are in
`Top-level antenna net <top_antenna.rst>`_, and its row in ``signoff/pending`` was removed with the fix.
The bench's ``test_mode`` case requires ``scan_out`` at 0, which the RTL gives because its scan ports are
tied low. In the final netlist the ``clk_ctrl`` chain (bit 35) ends on a flop that holds 1 in that case,
so the check is wrong for a netlist with chains; in the second pass the flop happened to hold 0. It is
listed in ``signoff/pending``.

Own checks and flat timing
--------------------------

Scan shift, four-state, padding, bands, keep-out, utilization, skew and insertion delay and current density
pass at both levels, and every self-test fails on its planted fault (12 of 12). The clock-layer rule fails:
108 of 233 partition trunk nets have 958 um below Metal4, and 106 of 116 top trunk nets 5,712 um below
Metal5. Flat timing misses only the partition's own setup (-1.508 ns with the flow's Liberty revision, 717
endpoints); the boundary and the top pass, and every hold passes (partition +0.024 ns at the fast corner).
The lines are in ``checks.txt``.
