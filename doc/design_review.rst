Hornby-CDR design review
========================

The architecture plan was reviewed against the requirements before design work began, by reviewers who had
no part in the plan. Each finding below is a case worked through the plan that fails, and each was fixed
in the plan before the specification was written. The findings and fixes are given in full in the Design
review of the architecture plan. The coverage column names the testbench run or the physical flow stage
whose check shows the fix.

.. list-table:: Findings of the design review
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Coverage
   * - DR-1
     - serious
     - A lane at 266 Mbaud with k = 0 saturates its main bin in about 2.5 ms, its neighbours follow, and a
       later rescan sees flat tops at 65,535 with no usable peaks.
     - A lane stops counting when any bin reaches 65,535, until its next scan, which keeps the ratios
       between bins. ``hist_sat`` reports it.
     - bench run ``saturate``
   * - DR-2
     - serious
     - Below 133 Mbaud a word can hold no bit boundary. Without a candidate at zero periods the phase grows
       each word until it wraps, and no bits come out.
     - The candidates run from zero to four periods, and a centre past the end of the word is carried with
       16 subtracted.
     - bench run ``lanes``, bit-exact from 4 to 100 samples a bit
   * - DR-3
     - serious
     - A disabled lane has its clock stopped, so a write of enable = 1 or a read of its registers never
       completes, the command stream stalls, and a rescan including it never ends.
     - Lane registers, the ``cfg_`` response and the ``hs_`` path run on the ungated clock, and the engine
       skips disabled lanes.
     - bench run ``disable``
   * - DR-4
     - serious
     - A reset of one domain alone in the middle of a packet leaves the parser out of step, so the next
       header is taken as data, or held data as a header.
     - Either reset clears the parser, executor and status packer. Headers carry a marker, other words are
       dropped until a valid header, and a ``RESET`` packet follows each reset.
     - bench runs ``reset_core`` and ``reset_ctrl``
   * - DR-5
     - serious
     - A rescan of an empty histogram writes a period of zero or a stale one, and a unit interval too long
       for the period's format wraps to a fast rate.
     - The engine seeds only with a peak above ``SEARCH_MIN_COUNT`` and a unit interval within the period's
       range, and otherwise reports no estimate.
     - bench run ``idle``
   * - DR-6
     - serious
     - At 533 Mbaud some words hold five bit boundaries but ``rec_bits`` has four, and a proportional step can
       shorten a period below 4.0 samples.
     - The top rate was set at 532.5 Mbaud (P = 4.0). P is held at 4.0 or more, and the correction is
       clamped to half a period and counted in ``LIMITS``. The fix stays in place. With two edge slots the
       rated rate is now about 266 Mbaud, and the NCO still runs down to P = 4.0.
     - bench run ``lanes``, at 4.0 samples a bit with jitter and at 3.996 with ``PERIOD`` written below 4.0
   * - DR-7
     - serious
     - Followpins inside a reserved Metal5 band cannot reach TopMetal1, so those rows lose supply or are
       dropped and utilization rises from 52% to between 59% and 73%.
     - One band per partition pitch lies over the SRAM row. Rows still under a band are fed by Metal2
       stitches, and their drop counts in each level's 1.5%.
     - sign-off run (power grid and IR drop) and the band check on the GDS, not yet run
   * - DR-8
     - minor
     - With k = 6 or 7 unit intervals reach 32,640 samples, beyond a period with 12 integer bits.
     - Phase and period have 15 integer and 12 fraction bits.
     - bench run ``idle``, k = 7 at 4,300 samples a bit
   * - DR-9
     - minor
     - Dividing every centroid by every candidate on one divider costs about 490 cycles a lane, 8,100 for a
       rescan, over the limit of 8,000.
     - The other centroids are divided once by the shortest, and candidates are tested on the multiplier,
       about 236 cycles a lane.
     - bench run ``workload`` (``rescan_cycles``)
   * - DR-10
     - minor
     - The partition's reset pipeline is on the scan chains, so a 0 shifted through it resets the partition
       in mid-shift.
     - ``test_mode`` bypasses the partition's reset pipeline.
     - bench run ``test_mode`` for the raw resets. The scan shift simulation of every chain is not yet
       written.
   * - DR-11
     - minor
     - A clear in the cycle of a read puts both ports on one address, and forwarding can carry a count from
       before a freeze into a cleared bin.
     - Each bin is cleared two cycles after its read, and a freeze flushes the forwarding.
     - bench run ``freeze``
   * - DR-12
     - minor
     - A partition pitch of 342 um is not a whole number of rows or Metal5 tracks, so each instance sits at
       another track phase.
     - The pitch is a multiple of 15.12 um and instance origins lie on the row and track grids.
     - floorplan check on the floorplan and global placement of both levels (run record Placement of both
       levels), passed
   * - DR-13
     - minor
     - The phase correction reaches the NCO with no cycle to spare, and no figure would show a stage added
       ahead of it.
     - One latency convention, no stage ahead of the NCO, and a model with the same loop delay.
     - bench run ``lanes``, bit-exact under jitter
   * - DR-14
     - minor
     - With 5% derate and the scan flop's setup the SRAM read path leaves about 1.6 ns, not 2.2 ns.
     - The specification uses 1.6 ns and places the capture flops within 50 um of the read data pins.
     - placed timing of the partition (run record Placement of both levels). Sign-off timing not yet run.

A second review of the plan worked further cases through the lane algorithm and the control interface.
Every case was fixed in the specification.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 8 47 27 18

   * - ID
     - Failing case
     - Outcome
     - Coverage
   * - R2-1
     - A correction that moves the next bit centre back across the start of a word, or a centre exactly at
       the end of a word, can lose a bit or sample one twice.
     - Fixed. C is the next centre not yet sampled and is clamped at 0, and a centre at 16.0 or later
       belongs to the next word.
     - bench run ``lanes`` (bit-exact against the model), and the vector generator, which holds the two lanes
       whose centres sit on the word boundary to the transmitted bits
   * - R2-2
     - After the channel changes rate, a rescan still sees the old signal's counts and estimates from a
       mixture.
     - Fixed. ``CTRL.clear`` and every ``BIN_SHIFT`` write clear the histogram, and a rescan follows a clear
       and a wait for new counts.
     - bench run ``saturate``
   * - R2-3
     - A reset of one domain clears logic that drives running logic in the other at any phase, so a
       partition can take a ``cfg_`` write with some bits already cleared, or the controller can take a
       status word whose bits are clearing.
     - Fixed. Each assertion is brought into the other domain as a synchronous clear, the ``cfg_`` and
       ``hs_`` drivers stop at a request boundary, and the core domain is reset only once the stream ports
       have closed at a ``clk_ctrl`` edge.
     - bench runs ``reset_core`` and ``reset_ctrl``, with a check that the status port changes only at
       ``clk_ctrl`` edges while ``rst_core_n`` falls at random phases (it fails on the earlier scheme)
   * - R2-4
     - A channel at the top rate gives estimates just below 4.0 samples, which the range check rejects, so the
       fastest lanes are never seeded.
     - Fixed. Estimates from 3.92 up to 4.0 seed 4.0.
     - bench run ``idle``
   * - R2-5
     - A disabled lane's outputs keep its last bits, count and lock, so a dead lane looks locked.
     - Fixed. The partition output register forces 0 while a lane is disabled, and a rising enable clears the
       lane's state.
     - bench run ``disable``
   * - R2-6
     - After the signal is lost no edges arrive, the lock window never fills, and lock stays 1.
     - Fixed. Lock is decided on a 64-edge window, and it drops after ``LOCK_TIMEOUT`` bits without an edge.
     - bench run ``lock``

Weaknesses found since
----------------------

Later work on the model, the RTL and the testbench found the following faults. Each is given with its case
and its state.

.. list-table:: Weaknesses found after the reviews
   :header-rows: 1
   :widths: 7 9 36 30 18

   * - ID
     - Severity
     - Failing case
     - Fix or state
     - Coverage
   * - W-1
     - serious
     - The multiple test divides every centroid by the shortest one, so a bias of about 2% in the first peak
       grows to a miss at the seventh or eighth multiple. In the reference model a channel at 6.4 samples a
       bit (k = 0, 0.3 samples of jitter) put its first centroid at 6.55 samples, its eighth peak lay 0.19
       from a multiple against a tolerance of 0.125, and 2 of 8 seeds gave no estimate. In the testbench a
       lane with a first centroid of 25.5 samples and peaks at 50 to 200 got no estimate.
     - Fixed. Each peak is tested by its spacing from the peak before it, and the multiples are the running
       sums of the rounded spacings, so an error in the reference no longer grows with the multiple. The
       arithmetic takes one cycle more a peak.
     - bench run ``search``: lane 10 (first centroid 2% long) seeded with the model's exact value, lanes 11
       to 13 at 6.4 samples a bit within 1%, and lanes 14 and 15 on the third candidate at a tolerance of
       0x7F8
   * - W-2
     - minor
     - ``rst_core_n`` falls just as ``ports_closed`` falls at the end of a reset handshake. The core reset
       synchronizer gets a short pulse, and the ports can open for about two ``clk_ctrl`` cycles before the
       core reset acts in full. In the testbench, with a control reset cut 5 ns before its ports reopened,
       ``cmd_ready`` was 1 after the core reset had cleared the lanes' outputs.
     - Fixed. The core reset is gated by its own flag, ``core_masked``, and the ports open two ``clk_ctrl``
       edges after it rises, only if the pin's synchronizer still shows the pin high. A pulse from a pin
       that fell just before the mask rose is followed by a full reset before the ports can open.
       ``cmd_ready`` returns one cycle later than before. The outcome is specified under Resets in the
       interface specification.
     - bench run ``reset_ctrl``: four control resets cut by ``rst_core_n`` 5 to 35 ns before the ports
       reopen, checked against the lanes' outputs, the ports and a command offered during the cut
   * - W-3
     - minor
     - The shadow update in ``cfg_arbiter`` wrote ``lane_shift`` through a part-select at ``3*lane``. The
       RTL reader of the mutation test elaborated it wrongly for lanes 6 to 15, so their rescans scaled the
       bins with the wrong k and the workload run failed under that reader.
     - Fixed. The shadows are written in a loop over constant indices, which every reader elaborates the
       same way.
     - bench run ``workload``, in simulation and as read by the sign-off mutation test
   * - W-4
     - minor
     - In two-state simulation from random flop values, a lane that was never enabled kept random ``PHASE``
       and lock state, because its gated flops saw no clock edge while the reset was low.
     - Fixed. The lane's clock gate is open while the lane is in reset.
     - every bench run, from random flop values (seeds 1 to 4)
   * - W-5
     - serious
     - The lane counts only the first interval that ends in each word, so a channel whose period divides
       the 16-sample word into few phases can put its first centroid long. In the reference model (10,000
       words, k = 0) a channel at 6.4 samples a bit with 0.1 samples of jitter (seed 0) put its first
       centroid at 6.98 samples and every candidate failed at the default tolerance of 0.125, and a channel
       at 4.0 samples a bit with 0.3 samples of jitter (seed 3) failed the same way. Both are faster than
       the rated 8.0 samples a bit. A sweep of the rated range in the model, four seeds a rate at every k
       that the rate allows, found misses of another kind. At k = 7 with the testbench's jitter (2.3% of
       the period at these rates) the seed missed 1% on one seed of four at 18,477 to 28,452 samples a bit,
       by up to 1.72%, and a unit interval of fewer than 8 or more than 25 bins missed at some rates.
     - Fixed in the RTL by the search change of finding U-1, laid out with both levels. At k = 7 a peak is
       a run of bins, and every rate slower than 3,200 samples a bit seeds within 1% in the model under the
       testbench's jitter and the lane vectors' (figures in the specification, section Rated baud rate, and
       finding V-2). Over the rated range the first-interval rule failed no
       seed at k = 0 (first centroid at most 1.5% long from 8.0 to 16.0 samples a bit, seeds within 0.2%).
       The specification gives the slowest rated rate (32,639 samples a bit less twice the jitter), the
       choice of k that places the unit interval at 8 to 25 bins, and the jitter that the search must
       tolerate. The cases at 6.4 and 4.0 samples a bit, faster than the rated range, still get no
       estimate at the default tolerance, and the model seeds both within 1% at a ``SEARCH_TOLERANCE`` of
       0x280.
     - reference model sweep ``model/rate_sweep.py``, four runs (specification, section Rated baud rate);
       bench run ``search``, five channels at k = 7. The testbench checks seeds up to 100
       samples a bit, at 4,300 samples a bit in its ``idle`` run, and at 17,000 to 28,452 in ``search``
   * - W-6
     - serious
     - With the NCO phase at 16 samples or more and the period below 16 samples, candidate 1 can lie before
       a late edge while candidates 2 to 4 pass it, so two of the phase detector's selects were set and the
       error was the OR of two errors (phase 66,000, period 50,000, edges at samples 14 and 15 gave -18,440
       and -14,344 against the model's 14,296 and 18,392). The model reaches the case at 12.5 samples a bit
       with a proportional gain of 0. A bounded proof of the phase detector against the error formula of
       the specification found it.
     - Fixed. Candidate 0 excludes candidates 2 to 4 from the select. The bounded proof then passed for
       every phase, edge index and period of 4.0 samples or more. The proof was run outside the
       repository and is not kept.
     - bench run ``lanes``: lane 14 runs 13 samples a bit with phase steps and a proportional gain of 0,
       and fails at word 3,715 without the fix
   * - W-7
     - minor
     - The bench's ``test_mode`` run expected ``scan_out`` at 0 after its register reads. Only the RTL and
       the synthesized netlist give that, because the chains are stitched after placement. In the final
       netlist of the third pass chain 35 ends on ``u_sts_fifo.wr_gray_seen[0]``, which holds 1 at that
       point, and the gate simulation of the run failed from every start with ``scan_out 800000000 with no
       scan chains``. The interface specification gives ``scan_out`` no value outside shift, so the check
       was wrong and the design was not.
     - Fixed in the bench, and the tie-offs are proved on the RTL. ``scan_out`` is not checked in the
       ``test_mode`` run, and ``scan_in`` changes in every cycle with ``scan_en`` at 0, so a chain that
       shifts in test mode fails the run. The interface specification states that ``scan_out`` has no
       specified value outside shift. The scan tie-off check reads the RTL of ``cdr_quad`` and of
       ``hornby_cdr`` with its partitions, flattened, and proves with a single-step SAT proof, every input
       and register state free and undefined values modelled, that every ``scan_out`` bit is 0. A proof that
       finds a model, times out or does not finish fails.
     - bench run ``test_mode`` on the RTL and in the sign-off gate simulation of the netlists.
       ``make check-scan-tieoff`` (part of ``make checks``) passes on the RTL, 8 of 8 and 36 of 36 bits. Its
       self-test ties ``cdr_quad``'s ``scan_out[5]`` to the flop ``reset_pipe[1]``, and the check fails at
       both levels. The netlists are not checked this way, since the chains are stitched after placement
   * - W-8
     - minor
     - The hold check into the partitions' ``rst_n`` pins is a false path inside ``clk_core`` with a
       written reason only. Nothing showed that ``rst_n`` reaches only the partition's reset pipeline, so
       a bypass multiplexer with its inputs swapped would release every lane flop straight from ``rst_n``
       with no hold check.
     - Fixed. The reset fanout check reads the partition's RTL with ``test_mode`` at 0 and proves that
       ``rst_n`` reaches only the active-low asynchronous resets of ``reset_pipe[0]`` and
       ``reset_pipe[1]``, which load 1 and then ``reset_pipe[0]`` on ``clk_core``.
     - ``make check-reset-fanout`` passes on the RTL. Its self-test swaps the bypass inputs and fails with
       4 other pins and 2,396 flops on ``rst_n``. The netlists are not checked this way.

Review of the second pass
-------------------------

The routed and signed-off second pass was reviewed against the plan and the limits. Each finding below
gives the failing case, the fix, and the run or test that covers it.

.. list-table:: Findings on the second pass
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or state
     - Coverage
   * - P-1
     - serious
     - The partition was placed without lane regions although the plan held each lane in a column under
       its SRAM. Lane 0's registers lay from 49 to 2,770 um along the strip, each lane's NCO and phase
       detector paths spread over 400 to 866 um, and setup missed by 1.124 ns on 117 endpoints.
     - Lane columns and boxes for each lane's loop were tried with the fitted wire model and lost at
       global routing or stopped the placer. Registering the phase detector's sums in the NCO lengthened
       the NCO's own path and added 17 to 37% logic. The bit sampler moved into the packer stage. The plan
       now describes the placement as built. See P-8 for the state of the miss.
     - run records Lane placement trials and NCO and phase detector restructure
   * - P-2
     - minor
     - The shift-mode SDCs timed 2,659 recovery endpoints from the reset ports with 20 ns of input delay
       through the ``test_mode`` bypass, and a pending row called the locked limit pair wrong.
     - Fixed. The tester holds both resets inactive while the chains shift, and both shift SDCs now say so
       by case analysis. The row and the crossings entries for the shift-mode bypass were removed.
     - whole sign-off run of the top, shift mode
   * - P-3
     - serious
     - The flat timing script read the top's parasitics again after the partitions', so every boundary net
       kept only the top's share (a clock driver read 0.077 pF against 0.712 pF), and the partitions'
       clocks arrived 0.45 ns early. Its two fast-corner hold misses came from that.
     - Fixed. The top is read first, then each partition with ``-path``, before and after the
       constraints. A self-test with a partition SPEF missing its port nets fails.
     - ``make flat-timing``, ``make checks-selftest``, run record Flat timing with the partitions' share of
       the boundary nets
   * - P-4
     - serious
     - The clock-layer rule failed at both levels (110 of 232 and 133 of 144 trunk nets had runs below the
       stated layers), since the detailed router took the lifted guides only as a preference.
     - Fixed in the fourth pass. The trunks are routed alone in a stage of their own, with the layers below
       the trunk layers closed outside each pin's window, and held while the other nets route (see T-2).
       The partition's worst setup path is about 0.2 ns worse with the stage.
     - ``make checks``, clock layers; run record Clock trunk layers
   * - P-5
     - minor
     - Two partition registers had no leaf buffer of their own and hung on long branch nets of the tree,
       so their clock pins had 194.6 and 170.0 ps of slew at the typical corner against 150 ps.
     - Fixed. After the tree is built, every register on a net that also drives a clock buffer gets a leaf
       buffer of its own.
     - run record Clock pin slew of lone registers; sign-off ``clocks``
   * - P-6
     - minor
     - The stages hashed every RTL file and every shared flow script, so a top-only edit reran the
       partition's placement, and the top of the second pass was built with ``make -o``.
     - Fixed. Synthesis reads and hashes only the level's own RTL, and a level's placement steps of its
       own are in its own hook file. ``make signoff`` was run from a clean checkout.
     - the clean-checkout ``make signoff`` run in the README
   * - P-7
     - serious
     - W-1 and W-2 were open, with no bench case.
     - Fixed in the top's RTL, each with a bench case that fails without the fix (see W-1 and W-2).
     - bench runs ``search`` and ``reset_ctrl``
   * - P-8
     - serious
     - After the fixes of P-1 to P-7 the partition still misses setup at the slow corner.
     - Fixed in the fifth pass, after three earlier attempts (lane placement trials, NCO and phase detector
       restructure, ECO with pin swaps). Each lane's loop is first placed in a box under its SRAM and then
       spread without boxes, and the ECO fault T-5 is fixed. The partition's sign-off run meets setup
       (+0.054 ns, slow corner).
     - run records Lane loop placement and Fifth pass

The third pass and the runs that followed it gave these findings.

.. list-table:: Findings on the third pass
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or state
     - Coverage
   * - T-1
     - serious
     - Lane 3's sample registers were clocked 0.600 ns after the partition's mean at the slow corner, against
       0.5 ns. The tree builder had joined their leaf clusters at the west edge to a branch point 1,528 um
       away by one unbuffered wire.
     - Fixed. After the tree is built, the leaf buffers of port registers more than 0.25 ns late are fed from
       the buffer after their clock gate by a repeater chain.
     - sign-off ``clocks``; run record Port skew in the partition
   * - T-2
     - serious
     - The first partition routed with the trunk stage had 19 shorts and 53 spacing violations between
       signal wires and trunks, found by sign-off's ``routing``, ``lvs`` and ``drc`` checks. The held trunks
       were copied into special wires without the router's minimum-area patches.
     - Fixed. The holding step copies the patches too and stops when it cannot account for all of them.
     - sign-off ``routing``, ``lvs``, ``drc``; run record Clock trunk layers
   * - T-3
     - serious
     - One top net broke the antenna rule (ratio 424 against 200). The flow's check had flagged it, but each
       repair round started its new diode on the older diode, which the router joined through Metal4.
     - Fixed. Each new diode starts on the nearest gate of its net. The routing stage still goes on when
       nets remain over the ratio after three rounds, and only counts them.
     - sign-off ``antenna``; run record Top-level antenna net
   * - T-4
     - minor
     - ``make signoff`` stopped after the partition's run ended FAIL, so the top and the own checks did not
       run in it.
     - Fixed. Each level's exit status is kept, the top and the checks run, and the target fails at its end.
     - the clean-checkout ``make signoff`` run of the fourth pass
   * - T-5
     - serious
     - The partition's ECO step runs ``repair_design``, which counts antenna diodes against the kit's fanout
       limit of 8 where sign-off does not. In four passes its only repairs after routing were nets whose
       ninth load was a diode. In the fourth pass's clean build one of them put a ``sg13g2_buf_1`` into the
       worst path (1.09 ns), and the ECO took setup from -1.787 to -2.574 ns (sign-off -2.328 ns).
     - Fixed. The buffers that ``repair_design`` adds under one driver are taken out again where the loads
       other than diodes fit the limit, and their nets are routed again. The setup repair resizes only: its
       buffer removal built the net's tree from global routes, which stopped with RSZ-0074 on a net whose
       guides missed a pin. On the fifth pass's routed partition 13 such buffers were taken out, and the step
       went from -0.267 to -0.087 ns (flow timing), where the version that kept five of them gave -0.466 ns.
     - run records Lane loop placement and Fifth pass
   * - T-6
     - serious
     - In ``make -j2 signoff`` the top was floorplanned against the partition's placed-stage abstract while
       the partition routed. A layout keeps its blocks' LEF from the floorplan on, so sign-off's ``macros``
       check failed the fourth pass's top on the obstructions of Metal1 to Metal5.
     - Fixed in the Makefile (commit 451a42e): a level is floorplanned once its blocks' routed views exist.
     - sign-off ``macros``; run record Fifth pass
   * - T-7
     - minor
     - At the top, ``clk_core`` kept a 4.6 um Metal4 run and a Via4 below its trunk layers, the one miss of
       the clock-layer rule. Two antenna diodes that the trunk stage's second session added at the root
       buffer were legalized into rows under a reserved Metal5 band, where a pin cannot reach Metal5 within
       its pin access.
     - Fixed. While the second session places its diodes, the lowest trunk layer's obstructions are covered
       by placement blockages, and both sessions report trunk pins under such obstructions.
     - the project's clock-layer check; run record Top clock trunk jog
   * - T-8
     - serious
     - The top's first detailed route left 24 nets over the antenna rule, and the repair round that followed
       stalled in the router (68 markers for over 20 minutes). In 22 of them the router had changed track
       in a long Metal4 run by a short jog on Metal5, so the gate's side met its driver only on Metal5. The
       check on global routes credits the driver on every layer and saw none of them.
     - Fixed at the top. Each gate whose share of one layer's run would break the rule alone gets a diode
       at global routing, up to the fanout limit, and the nets are routed globally again. One net remained
       after the first detailed route in the trial, and the repair round cleared it in about a minute.
     - sign-off ``antenna``; run record Top-level antennas at global routing
   * - T-9
     - serious
     - In the fifth pass's clean build the top's run failed ``routing`` and ``lvs`` on one TopMetal1 short
       between the clock trunks ``clknet_3_4_0_clk_core_regs`` and ``clknet_6_35__leaf_clk_core_regs``. The
       trunk stage's second session had ended with 7 markers on four trunks, and the routing step, which
       holds the trunks as special wires, did not see them.
     - Fixed. The ECO step routes again the trunks named in the trunk stage's last markers, with the other
       trunks held, so its router sees them. The first trial's sign-off run read a stale layout and failed;
       run again on the ECO's database, the top gave SIGNOFF PASS with the two trunks apart. The trunk stage
       itself still goes on with markers left.
     - sign-off ``routing``, ``lvs``; run records ECO reroute of the trunks with markers, Fifth pass
   * - T-10
     - serious
     - Flat timing failed the partition's paths at the slow corner by -0.095 ns (24 endpoints) in the fifth
       pass, and the partition's own flow ended at -0.099 ns with the same Liberty. A hold delay cell of
       0.725 ns with 0.45 ns of hold to spare lay on the worst path, and gates at the kit's largest size
       drove long wires with slews up to 0.6 ns, which the resize-only repair could not mend.
     - Fixed. In the ECO step, delay cells on near-critical paths step down while hold keeps 0.05 ns, a
       buffer goes beside each slow driver on near-critical paths, and the repair aims at 0.1 ns; a second
       round repairs again on the first round's extraction. The sixth pass (one round) ended at -0.009 ns on
       one NCO path; the seventh pass (two rounds) at +0.070 ns, and flat timing passed.
     - flat timing; run records Partition ECO trials, Sixth pass, Seventh pass
   * - T-11
     - serious
     - In the seventh pass the top failed ``routing`` and ``drc`` on TopMetal1 spacing between the trunks
       ``clknet_3_0_0_clk_core_regs`` and ``clknet_3_0_1_clk_core_regs``. The trunk stage's router laid a
       TopMetal1 run at x = 3,060.00 um, off the layer's tracks, 1.52 um from the next trunk, and reported no
       marker. The TopMetal1 tracks lie 2.28 um apart, while its width and spacing need 3.28 um between
       centres, and the router lays short runs at the lower layers' x of 3,060.00 um beside the column's
       clock buffers.
     - Fixed in the trunk stage. Its second session also routes again, with the other trunks held and the
       obstructions below the trunk layers in place, each trunk with a TopMetal run off its layer's tracks
       and each trunk named in the first session's markers. Routing such trunks again against held trunks
       cleared sign-off in the seventh pass's trial. On the eighth pass's trunks the runs came back at the
       same place with no trunk within 1.64 um. The ninth pass had no off-track run and passed sign-off at
       both levels. The eleventh pass kept one, and passed sign-off at both levels with it. The runs
       themselves remain, and only sign-off judges their spacing to the signal nets.
     - sign-off ``routing``, ``drc``; run records Seventh pass, Eighth pass, Ninth pass, Eleventh pass
   * - T-12
     - minor
     - In the eighth pass the partition failed sign-off's ``record`` check, and the top failed ``levels`` on
       the partition's verdict. The figures that the check compares with dated from the fifth pass's
       pre-run (setup +0.054 ns), and the ECO's second round had taken the partition to +0.229 ns, beyond
       the check's 0.15 ns.
     - Fixed. The figures were recorded again from the eighth pass's whole sign-off runs. The ninth pass
       passed ``record`` at both levels.
     - sign-off ``record``; run records Eighth pass, Ninth pass
   * - T-13
     - serious
     - In the tenth pass the top failed the clock-layer check on three trunks (8.4 um of Metal4). The trunk
       stage's second session had routed 13 trunks again together, and three of them hopped down to Metal4
       inside the open pin access window of another trunk of the same session. The session ended with 3
       detours, and the later stages hold the trunks.
     - Fixed. The second session runs in rounds, and a round takes only trunks whose pins lie 20 um apart.
       The others wait for the next round. In a trial on the tenth pass's trunks, two rounds left 0 detours
       and 0 markers, and the top gave SIGNOFF PASS (setup +0.398 ns). In the eleventh pass, a clean build,
       two rounds took the top's 11 trunks with detours to 0, and the clock-layer check passed at both
       levels.
     - own check clock layers; run records Tenth pass, Eleventh pass
   * - T-14
     - minor
     - Two clean builds of the same flow did not repeat. The ninth and tenth passes ended the partition's
       detailed routing at -0.258 and -0.277 ns, and the top's first trunk session left 10 and 11 detours,
       so a clean build could miss where the one before had passed. The builds parted at the partition's
       global placement, which wrote a different database from the same inputs, with the same log and DEF.
       OpenROAD orders some objects by address, and the addresses moved with address-space randomization
       and with the size of the environment.
     - Fixed. Every OpenROAD stage runs with randomization off and with only the flow's own variables in
       its environment. Two clean builds of the same commit, from different folders and environments, gave
       equal databases, netlists and timing views at every stage.
     - run records Repeatable stages, Eleventh pass

Review of release 1.2
---------------------

Release 1.2 was read again as chip integration would receive it. These findings came from that reading and
from the mutation test of the eleventh pass. The RTL was not changed for any of them.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Coverage
   * - R-1
     - serious
     - The abstracts carried no antenna data. The top's sign-off ``antenna`` check noted ``not checked, for
       want of ANTENNAGATEAREA in the LEF: the inputs of cdr_quad``, so nothing checked the top's wires into
       the partitions' sample, configuration, search, scan and reset pins. The block's hand-off abstract
       had the same gap, so the chip could not check its wires into the block either.
     - Fixed. Every abstract that the flow writes gives each signal pin the antenna model that the kit's
       rules use, from the database that it is written from: the gate area that the pin's net reaches, the
       diffusion area of its drivers and diodes, and its metal and cut areas inside the level per layer. In
       the twelfth pass the top's ``antenna`` check ran without the note and found no violation.
     - sign-off ``antenna``, hornby_cdr; run record Twelfth pass
   * - R-2
     - minor
     - The integration notes said in What was not checked that the block's abstract obstructs Metal1 to
       TopMetal2 over the whole outline, the bands and the keep-out included. The abstract opens Metal5 in
       the bands and Metal1 to Metal4 in the keep-out, as the section Bands and keep-out said.
     - Fixed. The notes give the obstructions layer by layer as ``make handoff`` writes them, with what the
       chip may use in the bands and in the keep-out, and an excerpt of both abstracts' obstructions is kept
       with the run records.
     - hand-off abstracts of the twelfth pass
   * - R-3
     - serious
     - The hand-off SDC sourced the sign-off command's helper for the port delays' reference register, so
       the chip could not read it without that command.
     - Fixed. ``make handoff`` writes plain SDC for each level, mode and corner, with the port delays
       resolved to numbers from the final netlist and parasitics, and times each file in plain OpenSTA
       against the constraints on the same netlist and parasitics. Every endpoint and port must agree
       within 10 fs, and a warning fails the check.
     - hand-off SDC check, 12 of 12 files in the twelfth pass; its self-test
   * - R-4
     - minor
     - The README named the tags of releases 1.0 to 1.2, which a clone of the main branch does not hold.
     - Fixed. The README gives a release table with each release's commit, the build that signed it off
       and its state, and no statement rests on a tag.
     - README
   * - R-5
     - minor
     - The partition's mutation survivor removes candidate 0's exclusion from the select of candidate 3
       (slot 1 of lane 3). The bench never led a phase of 16.0 samples or more into a period below 8.0
       samples with an edge between candidates 2 and 3, which a large negative period step gives.
     - Test added. The fourth segment of ``lanes`` cuts lane 3's period from 19.0 to 7.0 samples in one
       word with an integral gain of 1. With the mutant the period settles at 4.5 samples against the
       model's 8.5, and 25 lane outputs differ.
     - bench run ``lanes``; sign-off ``mutants``, cdr_quad (30 of 30)
   * - R-6
     - minor
     - The top's survivor leaves the loop filter's correction without a reset. In normal operation the
       lane's clock gate is open during reset and the reset synchronizers need ``clk_core`` edges, so the
       register is always loaded. In test mode the raw pin resets the lanes, and a core reset while
       ``clk_core`` is stopped gives them no edge, so a lane enabled after it would start from the
       correction in flight before the reset (``PHASE`` 0x8C8 against 0).
     - Test added. ``test_mode`` resets the core with ``clk_core`` stopped while lane 7 corrects in every
       word, and checks the registers of lanes 0 to 7 after they are enabled.
     - bench run ``test_mode``; sign-off ``mutants``, hornby_cdr
   * - R-7
     - minor
     - The top's survivor inverts bit 11 of the first candidate's lower-limit sum in lane 0. The sign of the
       sum changes only where the phase lies 31 to 32 samples past half the period, and there the lower
       limit is taken either way, so no input sequence tells the mutant from the design.
     - No change. The lead limit check proves by induction in Yosys that the phase detector with the
       inversion equals the RTL in every output and register, for every input and state. It fails with
       bit 16 inverted in its place, which the proof does not find harmless. The mutant remains a listed
       survivor of the top's mutation test (29 of 30 caught).
     - own check lead limit (``make check-lead-limit``, part of ``make checks``) and its self-test

Review of release 1.3
---------------------

Release 1.3 was read again with weakness W-5 as the next functional change. The search engine lies in the
top, so the change was made as an ECO on the routed top of release 1.3, with the partitions frozen.

.. list-table:: Findings on release 1.3
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - U-1
     - serious
     - At k = 7 the one-interval peak of a channel slower than about 16,000 samples a bit is wider than the
       five-bin window for a jitter of a few percent of the period. The first local maximum on its rising
       flank starts a peak, and the seed misses 1%: in the model one seed of four at 18,477 to 28,452
       samples a bit with the testbench's jitter, by up to 1.72%, and with the lane vectors' jitter by up
       to 1.20%.
     - Fixed in the RTL, and both levels are laid out again from it. An ECO on the routed top of release 1.3
       did not close setup after routing (run records Search ECO on the frozen top and Fourteenth pass). At
       k = 7 a peak is a run of bins above the threshold that may hold three bins at
       or below it, widened by three bins at each end, and its centroid is the mean of that window (18-bit
       divider). At k = 0 to 6 the five-bin window stays, since runs of neighbouring multiples merge below
       8 bins. The model then seeds every k = 7 rate beyond 3,200 samples a bit within 1% (worst seeds
       0.20% and 0.52%), and the 8 to 25 bin results are unchanged. The worst rescan grows from 5,491 to
       at most 5,939 cycles, and to 5,955 with the fit of finding V-2.
     - bench run ``search``: five lists of 47 intervals at 17,000 to 28,452 samples a bit fail on the RTL
       of release 1.3 (lane 0 reads ``PERIOD`` 0x0413F200 against 0x04268600) and pass on the patched RTL,
       and a sixth at 31,000 puts a run's window past bin 255; sign-off goal ``bench_slow_seed_error_pct``
   * - U-2
     - moderate
     - The top's sign-off drop fed every TopMetal2 strap over its whole length, so its 0.34% left out the
       drop along the straps, which the specification feeds at the die's west and east edges. The
       integration notes estimated that drop by hand and put a condition on the chip.
     - Fixed. Both top configurations feed every strap at its west and east end only, with the points
       written from the database by script, and judge the drop at the slow corner, for which the
       specification states the share. The partition is judged at the same corner. Release 1.3's top then
       drops 6.04 mV (0.559%), within its 16.2 mV (thirteenth pass), so the straps were not widened. The slow
       corner draws the most current.
     - sign-off ``ir`` of both top configurations; own checks power sources and combined drop;
       ``make ir-corners``
   * - U-3
     - minor
     - The integration notes' figures and the worst paths in the run records were the eleventh pass's.
     - Fixed. Both are printed by script from the release build.
     - ``make integration-figures``, ``make worst-paths``
   * - U-4
     - minor
     - The interface specification did not say what a core reset does in test mode while ``clk_core`` is
       stopped, and the bench case of finding R-6 depended on it.
     - Fixed. The interface specification states that the reset acts with the clock stopped and leaves
       every lane's loop state at its reset value, as the bench case checks.
     - bench run ``test_mode``
   * - U-5
     - minor
     - A mutation draw of the search change's RTL held a control survivor that keeps the histogram's SRAM
       read enabled in cycles with no operation. The data of such a read
       reaches no write, because the write stage follows the read's valid flag.
     - No change. No input tells the mutant from the design at the ports. No proof was run for it. The
       present draw holds the same kind of mutant (number 95, ``u_quad3`` lane 1), which ``signoff`` set aside
       by its rule for idle RAM pins and unused reads in the seventeenth pass's runs and replaced (control
       mutants 20 of 20), though an earlier run of the same draw left it undecided as a survivor. Both stay
       listed here.
     - sign-off ``mutants``
   * - U-6
     - minor
     - In an earlier draw of the search change's RTL, a mutant that held the store of a bin's ninth bit at 0
       survived a bench channel that puts the bin at 256. At k = 7 the centroid is a 27-bit value of samples
       times 4,096, where the ninth bit would stand at bit 27, so no input can show it. The same change
       widened the offset to 21 bits, which wrapped differently from release 1.3 at k = 0 to 6 for a peak
       at bin 0 or 1.
     - Fixed: the bin stays 8 bits and the offset 20 bits, as in release 1.3. The reasoning
       was not proved by a tool. The bench channel stays.
     - bench run ``search``, sixth slow channel; sign-off ``mutants``


Faults found by verification from the specification
----------------------------------------------------

The RTL with the search change of finding U-1 was driven at the ports of ``hornby_cdr`` and ``cdr_quad``
with expected values taken from the specification and the interface specification. Each fault below was
fixed in the RTL or the constraints, and both levels were laid out again.

.. list-table:: Faults found against the specification
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - V-1
     - serious
     - A ``RESCAN_DONE`` that had entered the status FIFO but not left ``sts_data`` in full was lost when
       ``rst_ctrl_n`` fell: the status stream carried ``RESET`` and then nothing, also when the
       ``RESCAN_DONE`` waited behind two ``STATUS`` responses or had been cut after its header. With a
       second ``RESCAN`` held behind the first, only the second's ``RESCAN_DONE`` arrived. The rescan's
       state was cleared when the data word entered the FIFO, and the control reset empties both halves of
       the FIFO and the packer.
     - Fixed. The status FIFO carries a flag on the ``RESCAN_DONE`` data word. The top registers keep the
       ``RESCAN_DONE`` owed, with its result, until a toggle on ``clk_ctrl``, flipped when that word leaves
       ``sts_data`` and reset by ``rst_core_n`` alone, reaches ``clk_core`` through a two-flop synchronizer.
       After a control reset the packer sends an owed ``RESCAN_DONE`` again behind the ``RESET`` packet, and
       a newer one waits until the owed one has left. One that had left in full is not sent again.
     - bench run ``reset_ctrl``: the fault's case, behind two ``STATUS`` responses, cut after its header,
       two rescans reset during the second and after both, and one taken in full before the reset
   * - V-2
     - serious
     - At k = 7 a lone bin above the threshold on the sparse flank of a wide one-interval peak formed a run
       of its own, and both runs entered the least-squares fit as multiple 1. In the model a channel at
       26,000 samples a bit with 2.5% Gaussian jitter was seeded 2.72% short, and 3 of 400 seeds at 22,000
       and 26,000 samples a bit missed, by up to 2.89%. At k = 4 with 1% uniform jitter, a one-interval peak
       that fills one bin lies up to half a bin off, and a spacing of two unit intervals across a multiple at
       or below the threshold carries twice that error against the same tolerance. A channel at 139.2
       samples a bit (8.7 bins) got no estimate.
     - Fixed in the model and the RTL, bit for bit. Of consecutive peaks with one multiple only the one with
       the largest total enters the fit, and the tolerance of a spacing of two unit intervals or more is
       doubled, up to a quarter of a unit interval. With 40 seeds a rate at k = 7 from 16,000 samples a bit
       and the lane vectors' jitter, 200 of 200 seeds lie within 1% (198 before). In 1,000 seeds each at
       128.8, 139.2 and 143.2 samples a bit at k = 4, 2,999 of 3,000 do (2,998 before). The remaining seed,
       1.01% long at 128.8 samples a bit, has every gap at the low end of its bin, and stays open. The
       worst rescan grows to 5,955 cycles.
     - bench run ``search``: the k = 7 channel at a twentieth of the count and the k = 4 histogram exactly,
       which the RTL before the fix seeded 2.77% short and left without estimate; ``model/rate_sweep.py``
       runs in ``runs/rate_sweep.txt``
   * - V-3
     - minor
     - The lock detector was cleared a cycle after the alignment, so ``STATUS`` read 0x11 (lock 1, align 0)
       in the cycle after it, and a lane disabled in that cycle (``PERIOD`` written in cycle t, ``CTRL`` = 0
       in cycle t+1) kept lock 1 for as long as it stayed disabled. The lock register, which also drives
       ``rec_lock``, took the clear from ``word_aligned``, a cycle after ``align`` had cleared, and the clock
       gate could close before that edge.
     - Fixed. ``STATUS`` reads lock as 0 while ``word_aligned`` is set, which is from the cycle after the
       alignment and holds while the gate is closed. A rising enable clears the lock state. ``rec_lock`` is
       unchanged.
     - bench run ``lock``: 48 trials each of a ``PERIOD`` write followed by six ``STATUS`` reads, and of a
       ``PERIOD`` write followed by a disable
   * - V-4
     - minor
     - The written reason on the ``test_mode`` case analysis in both levels' flow constraints said that the
       reset bypass in shift mode was bounded by the reset's maximum delay, while the shift constraints hold
       the resets at 1, so no reset path is timed there.
     - Fixed. The reason states that the bypass carries no timed path in shift mode.
     - reading of both flow SDC files

Review of release 1.4
---------------------

Release 1.4 was checked again against the seeding rule of the specification, its own documents and its
sign-off state. The findings below came from that check, and X-6 and X-7 from one-line faults planted in
its RTL, which passed every run of the testbench. The RTL was not changed for X-6 and X-7.

.. list-table:: Findings on release 1.4
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - ID
     - Severity
     - Finding
     - Fix
     - Test or run
   * - X-1
     - minor
     - With 1% uniform jitter at 8.05 to 8.95 bins, where every gap of a multiple lies at the same end of its
       bin, every centroid lies off the same way, and the least-squares fit kept that error: seeds 1.01% and
       1.26% long at 128.8 samples a bit and 1.01% short at 143.2 samples a bit (k = 4), two seeds in 600
       channels, and one in 3,000 in the model.
     - Fixed in the model and the RTL, bit for bit. Each peak of the fit weighs four times the one below
       it, so the highest multiples, whose centroids carry the smallest share of the bin's error, decide the
       unit interval. The three histograms seed 0.75% and 0.91% long and 0.92% short. At 8 to 9 bins the
       weighted fit still left one seed in 20,000 at 1.02%, so the rule for k is now 9 to 25 bins, and 8 to
       25 bins at k = 0, where a bin is one sample. The worst rescan grows to 6,899 cycles.
     - bench run ``search``: the three histograms at k = 4, which the RTL before the fix seeded 1.01%,
       1.26% and 1.01% off; ``model/rate_sweep.py`` runs in ``runs/rate_sweep.txt``; RTL against the model on
       2,560 lanes in a scratch harness
   * - X-2
     - moderate
     - The specification's seeding table gave the first miss of the lane vectors' jitter above 25 bins as 133
       bins, from four seeds a rate. With 40 seeds a rate the first miss is at 97 bins (k = 3, 779.1 samples
       a bit). The interface specification gave cycle t+3 for ``LOCK_THRESHOLD`` and ``LOCK_TIMEOUT``, which
       act on the lock detector's update of the word at the sample port in cycle t-1, in cycle t+2.
     - Both statements corrected.
     - ``model/rate_sweep.py`` with 40 seeds a rate above 25 bins; partition-level simulation of the three
       fields in a scratch bench
   * - X-3
     - serious
     - Release 1.4 was not signed off: the fifteenth pass was an incremental build, flat timing failed inside
       the partitions (-0.161 ns) and at the top (-0.008 ns), the top's floorplan utilization read 61.8%
       against 56% within 3 points, and ``signoff/pending`` was empty.
     - Closed by the eighteenth pass, a clean build of both levels with the partition shortened to 2,836.32
       um, so that the top's column holds its logic at 56.4% at global placement (target 56%, within 3
       points), and with the FIFOs' write enables, the centroid's borrow chain and the port diodes fixed at
       their causes. The trunk stage's rounds go on while a marker is left, so no trunk is routed again by
       the ECO step, and the top's clock step splits tree buffers over the fanout limit. Both levels pass
       sign-off and ``--release``, and every own check passes, flat timing and the clock layers included.
     - ``make signoff`` of the eighteenth pass (run record Eighteenth pass)
   * - X-4
     - serious
     - At k = 7 a run could hold only part of a multiple's gaps and be taken as the whole. Where the gaps of
       two or three unit intervals straddle bin 255, their lower tail formed a run ending at bin 254, whose
       centroid lay short of its multiple, and the fit gave it most of its weight: 16,550 samples a bit
       seeded 1.64% short, and with the lane vectors' jitter 1 to 38 seeds in 40 missed from 16,300 to 16,650
       samples a bit, by up to 2.4%. A run also ended at the threshold on the sparse flank of a wide peak and
       left out the rest of the flank (27,160 samples a bit, 1.07% short).
     - Fixed in the model and the RTL, bit for bit. A run starts above a quarter of the threshold, ends at
       the larger of that and a sixteenth of its largest bin, and counts as a peak only with a bin above the
       threshold. A run still open at the end of the histogram is left out where a peak came before it.
       With 100 seeds a rate every 1% from 10,000 samples a bit to the slowest rate, 33,600 of 33,600 seeds
       lie within 1% under the three jitters (worst 0.39%).
     - bench run ``search``: four histograms at k = 7 (16,550, 16,650, 11,000 and 27,160 samples a bit),
       which the RTL before the fix seeded 1.07% to 2.36% short; ``model/rate_sweep.py`` runs in
       ``runs/rate_sweep.txt``
   * - X-5
     - minor
     - At the upper end of the rule for k, the gaps of one multiple spread over eight to ten bins, wider
       than the five-bin window. A bump on a flank formed a peak of its own (24.63 samples a bit at k = 0, no
       estimate), and the window of the highest multiple sat on whichever bin of a flat top was highest, which
       the fit's weights passed on to the seed (92.5 samples a bit at k = 2, 1.03% short, and 49.42 at k = 1,
       1.03% long). About 1 to 4 seeds in 100 missed from 16 to 25 bins at k = 1 and 2 with the testbench's
       jitter and from 23 to 25 bins at k = 0 with the lane vectors'.
     - Fixed in the model and the RTL, bit for bit. A lane whose first window peak lies at bin 8 or above
       takes runs of bins as its peaks at every k, and one below keeps the five-bin windows, where runs of
       neighbouring multiples would merge. Every 1% from 9 to 25 bins (8 to 25 at k = 0) at every k, 100
       seeds a rate, 253,200 of 253,200 seeds lie within 1% under the three jitters (worst 0.84%).
     - bench run ``search``: three histograms at k = 0, 1 and 2, which the RTL before the fix left without
       estimate or seeded 1.03% off; ``model/rate_sweep.py`` runs in ``runs/rate_sweep.txt``
   * - X-6
     - moderate
     - A write of ``SEARCH_THRESHOLD`` that kept bits [14:0] and dropped bit 15 passed the testbench: no run
       wrote bit 15 of the register, or read it back, and no rescan ran at a threshold of 0x8000 or more.
       The lanes' ``PERIOD``, ``LOCK_THRESHOLD`` and ``LOCK_TIMEOUT`` had the same gap in their upper bits,
       which the backpressure run's values never set.
     - Test added. The ``backpressure`` run writes every read-write field of the top's search settings and
       of each lane, ``CTRL`` and ``LIMITS`` aside, as all ones and reads back the field masks. The
       ``search`` run rescans a lane at a threshold of 0x8000, which leaves it without estimate.
     - bench runs ``backpressure`` and ``search``: each fails on the fault in a scratch copy of the RTL
       (``SEARCH_THRESHOLD`` reads 0x7FFF after all ones, and 0 after 0x8000); ``search`` also fails on a
       copy whose engine drops bit 15 of the threshold it holds (the fourth lane seeded at 0x8000)
   * - X-7
     - moderate
     - The engine's copy of the search settings loaded in every cycle but the one that starts a rescan
       passed the testbench, so a ``GWRITE`` of a setting while a rescan runs would act at once, against
       the interface specification (Shared resources). Every run wrote the settings only while the engine
       was idle.
     - Test added. The ``search`` run writes each setting right behind a ``RESCAN`` of three lanes, to a
       value at which no lane would be seeded, and checks with a ``STATUS`` behind the write that the rescan
       was still busy. The three lanes must be seeded with the model's value, and a fourth lane rescanned
       next must find no estimate at the new value.
     - bench run ``search``: it fails on the fault in a scratch copy of the RTL (none of the first three
       lanes seeded), and on copies in which only one of the three settings follows the register
