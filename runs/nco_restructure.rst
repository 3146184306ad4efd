NCO and phase detector restructure
==================================

The sign-off timing report of the second pass misses setup at the slow corner by 1.124 ns on 117 of
4,553 endpoints of ``cdr_quad``. Every failing endpoint lies on a path that starts at an NCO register and
ends one cycle later:

.. list-table:: Failing path groups of the second pass, worst slack per endpoint, func mode, slow corner
   :header-rows: 1

   * - From
     - To
     - Worst slack (ns)
     - Endpoints
   * - ``u_nco.phase``
     - ``u_phase.error``
     - -1.124
     - 34
   * - ``u_nco.period``
     - ``u_bits.bits``
     - -1.090
     - 11
   * - ``u_nco.period``
     - ``u_phase.error``
     - -0.985
     - 104
   * - ``u_nco.period``
     - ``u_nco.phase``
     - -0.964
     - 79
   * - ``u_nco.phase``
     - ``u_nco.phase``
     - -0.270
     - 105

The worst path runs from ``g_lane[0].u_lane.u_nco.phase[1]_reg`` through a candidate sum, the select of the
first candidate that reaches the edge and the 5-to-1 error select into ``u_phase.error[26]_reg``, 28 cells
with 7.34 ns of data delay. On the synthesized netlist the same groups take 3.8 to 4.7 ns, so placement
and wiring add about 70% to them. The loop latency leaves no cycle to add ahead of the NCO, so this run
looked for logic that could move across an existing register instead.

Method
------

Each variant was synthesized with the project's script (``make synth-cdr_quad``) and timed in OpenSTA on
the synthesized netlist at the slow corner with ``constraints/cdr_quad.flow.sdc``, ideal clocks and no wire
parasitics. The netlist is not buffered, so high-fanout nets read slower than they will after repair. Data
delay counts from the launching clock pin, and depth counts the cells on the path. Variants that leave a
path's logic unchanged still move its delay by up to 0.25 ns, because ABC maps the whole partition at once,
so the mean of each group's 20 worst endpoints is given beside the worst. ABC's script carries no delay
target, and a synthesis with ``CLOCK_PERIOD=5.0`` gave the same netlist as with 7.5.

Registered candidate sums
-------------------------

The first variant computes, in the NCO's cycle, the next word's candidate sums and the phase detector's
error bases, so that the phase detector is left with compares of a few high bits against the edge index and
7-bit sums. The next values depend on the boundary candidate, which the NCO now selects late in its cycle.
Taking the boundary from the registered sums makes it early, but every next value then needs the selected
sum, the period multiple, the correction and the period change, four to six operands, before its carry
chain. The phase clamp, the period clamps, alignment and a ``PERIOD`` write each change the operands late
or need their own adders.

Two trial versions were built with the tracking case only, which is a lower bound on the cost: one with the
candidate sums alone and one with the error bases as well. Both are functionally incomplete and are not
kept. The NCO's own paths grow in both, from 29 to 36 cells, and the area rises by 17% and 37%, which would
take utilization at global placement from 50.8% to about 59% and 70%, outside the band of 3 points around
52%. The idea was therefore not taken further.

Bit sampler
-----------

The bit sampler held only the sampled bits, so the NCO's candidate sum, the sample index and the 16-to-1
word select ended in one cycle. It now holds the word and the four sample indices, and the select is made
in the packer stage, whose register held the bits unchanged for a cycle. The bits leave in cycle 6 as
before. The change costs 28 flops a lane. A k-induction proof (SymbiYosys, run outside the repository)
shows the same ``count``, ``out_bits`` and ``out_count`` as the previous sampler for every input sequence.

Phase detector select
---------------------

A bounded proof of the phase detector against the specification's error (the first candidate at or after
the edge, clamped to 8 samples) failed on the previous RTL. With a phase of 16 samples or more and a period
below 16, candidate 1 can lie before a late edge while a later candidate passes it, so two selects were set
and the error was the OR of two errors (phase 66000, period 50000, edges at samples 14 and 15: -18440 and
-14344 against 14296 and 18392). The model reaches this at 12.5 samples a bit with a proportional gain of
0. Candidate 0 now excludes candidates 2 to 4 from the select, and the proof passes for every phase, edge
index and period of 4.0 samples or more. Lane 14 of the testbench's lanes run was changed to reach the case
(13 samples a bit with phase steps and a gain of 0 after the pause). The previous RTL fails that run at
word 3715, and the current one passes.

Results
-------

.. list-table:: Synthesized ``cdr_quad``, slow corner, no wire parasitics
   :header-rows: 1

   * - Figure
     - Before (7d7da9f)
     - After
     - Trial, candidate sums
     - Trial, sums and error bases
   * - NCO to phase detector, worst data delay (ns) and depth
     - 4.446, 28
     - 4.690, 25
     - 4.892, 31
     - 4.370, 13
   * - NCO to phase detector, mean of 20 worst (ns)
     - 4.374
     - 4.629
     - 4.765
     - 4.132
   * - NCO to NCO, worst data delay (ns) and depth
     - 4.708, 29
     - 4.499, 32
     - 6.219, 36
     - 8.031, 36
   * - NCO to NCO, mean of 20 worst (ns)
     - 4.666
     - 4.510
     - 6.237
     - 7.688
   * - NCO to bit sampler, worst data delay (ns) and depth
     - 3.779, 23
     - 2.913, 20
     - 2.058, 9
     - 2.793, 7
   * - Cells, without the SRAMs
     - 31,341
     - 31,729
     - 36,501
     - 42,239
   * - Cell area without the SRAMs (um2)
     - 396,577
     - 404,908
     - 464,574
     - 544,269
   * - Flip-flops
     - 2,202
     - 2,314
     - 2,586
     - 3,014

The worst path into the bit sampler now ends at ``u_bits.count``, which was 0.2 ns short after routing in
the second pass. Into the phase detector, the mean of the 20 worst endpoints rises by 0.11 ns with the bit
sampler change alone, which leaves those paths as they were, by 0.13 ns with the select change alone, and
by 0.26 ns with both, so the select's own cost cannot be told apart from the variation of the mapping.
The NCO recurrence is unchanged within that variation. This RTL alone will therefore not close the
partition.

Testbench runs on this RTL: ``cdr_quad`` passes its bench, catches 29 of 30 mutants and 20 of 20 in
control logic, and covers 100% of lines and 98.4% of branches. The survivor removes candidate 0's exclusion
from the select of candidate 3. That exclusion acts only when the phase is at least 16 samples and the
period below 7.75 samples, which outside alignment needs a correction above half a period, and the errors
of words in alignment are not used. ``hornby_cdr`` passes its bench, catches 28 of 30 and 20 of 20, and
covers 99.5% and 98.2%.

Not run: placement, routing and sign-off timing of this RTL, gate-level simulation, and the equivalence
check.
