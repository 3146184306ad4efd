# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the sixth pass (commit c86fd19, runs/sixth_pass.rst).

## Status

**Both levels are signed off: SIGNOFF PASS at `cdr_quad` (29 checks) and at `hornby_cdr` (30 checks)** in the
clean-checkout `make -j2 signoff` of commit c86fd19 (the sixth pass, runs/sixth_pass.rst). `signoff/pending`
is empty. The figures below come from that build unless a row says otherwise. Release 1.0 is tagged `v1.0` at
commit b945f21 (the third pass).

No single clean build has yet passed both sign-off runs and every own check:
- Sixth pass (commit c86fd19): both levels SIGNOFF PASS. One own check misses. Flat timing at the slow corner
  of the functional mode fails the partition's paths by -0.009 ns (four endpoints, one in each instance).
- Seventh pass (commit 2ec066a, the flow at the head of the repository, runs/seventh_pass.rst): every own
  check passes, flat timing included (partition +0.070 ns), and the partition is SIGNOFF PASS (setup
  +0.189 ns). The top fails `routing` and `drc` on TopMetal1 spacing between two clock trunks
  (review finding T-11, open).

`make signoff` ends with a failing status in both builds, as it is written to do when a run or a check fails.

Since the fifth pass:
- The top's trunk short (review finding T-9) is fixed. The ECO step routes again the trunks that the trunk
  stage left with markers, so its router sees them. The fifth pass's trial of that step had read a stale
  layout; run again, the top passed (runs/trunk_reroute_eco.rst).
- The partition's flat setup miss (T-10) is fixed. The ECO step now shortens hold delay cells on
  near-critical paths where hold allows, and puts buffers beside slow drivers of long wires. It repairs to a
  0.1 ns margin, and it runs a second round on the first round's extraction (runs/partition_eco_trials.rst).
  The sixth pass, with one round, ended at -0.009 ns, and the seventh, with two, at +0.070 ns.
- T-11 is new. The trunk stage's router laid a TopMetal1 run between the layer's tracks, 1.52 um from the
  next trunk (1.64 um required), and reported no marker. The fifth pass's short came with runs at the same
  x = 3,060.00 um. A trial routed such trunks again in the ECO step. Sign-off then passed, but four trunks
  left the trunk layers and the clock-layer check failed, so the trial was not kept. The fix belongs in the
  trunk stage, and a clean build must then repeat it.

The partition's setup miss of four passes was closed in the fifth pass at its cause. Each lane's loop is
first placed in a box under its SRAM and then spread without boxes (runs/lane_loop_placement.rst).

| Build | Miss | Figure and cause |
|---|---|---|
| sixth pass | own check, flat timing | func slow: partition setup -0.009 ns, TNS -0.037 ns, 4 endpoints (lane 2's `u_nco.phase[18]` from `u_nco.phase[0]` in each instance). The flow and flat timing read the kit's Liberty under `$PDK_ROOT`. The ECO's resizing stopped at this path (RSZ-0062). The sign-off command reads another revision of the slow corner and gives the partition +0.131 ns. Fixed in the seventh pass by the ECO's second round. |
| seventh pass | sign-off `routing`, `drc`, hornby_cdr | TopMetal1 spacing 1.52 um against 1.64 um between `clknet_3_0_0_clk_core_regs` and `clknet_3_0_1_clk_core_regs`, a trunk run off the layer's tracks without a router marker (T-11). |

In the sixth pass the other own checks pass at both levels: flat timing's other cases, scan shift through
every chain, the four-state simulation, padding, bands, keep-out, clock layers (0 of 188 and 0 of 111 trunk
nets), clocks (utilization, skew and insertion delay), current density and the reset fanout check. `make
checks-selftest` ran in the clean build, and each of its 14 self-tests saw its check fail on the planted
fault. `make handoff` and `make integration-figures` ran on the clean build. `make ci` passed on a fresh
clone of commit 2ec066a with an empty HOME (17 minutes).

**RTL freeze: declared at commit 8702a9b.** Later RTL changes each name their reason (a report, a review
finding or a failing test) in their commit: the phase detector's select (W-6), the bit sampler in the packer
stage (the timing report), the search's spacing test (W-1) and the core reset mask (W-2). The fourth to sixth
passes changed no RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | pass, +0.131 ns (func, slow) | sign-off `slack`, cdr_quad |
| Hold, partition alone | no negative slack | pass, +0.096 ns (fast) | sign-off `slack`, cdr_quad |
| Port skew, partition | 0.5 ns from the mean at the port registers | pass, 0.112 ns at slow | sign-off `clocks`, cdr_quad |
| Clock pin slew | 150 ps at typical | pass, 45.3 ps in the partition, 33.1 ps at the top | sign-off `clocks` |
| Setup and hold, top against the partition views | no negative slack | pass, setup +0.412 ns, hold +0.121 ns, both modes | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | sixth pass: func slow partition setup -0.009 ns (4 endpoints, with the kit's Liberty under `$PDK_ROOT`), boundary +1.108 ns and top +0.228 ns, func fast and shift pass; seventh pass: every case passes (partition +0.070 ns, boundary +1.160 ns, top +0.171 ns at func slow) | `make flat-timing` |
| DRC, LVS, antenna, routing | clean | pass at both levels | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| IR drop, grid | 1.5% a level | partition 0.40%; top 0.29% | sign-off `ir`, `grid` |
| Gate simulation, equivalence, crossings | pass | pass at both levels | sign-off `gatesim`, `equiv`, `crossings` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,482 cycles | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Mutants | 26 of 30, 14 of 20 control | partition 29 of 30, 20 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | partition 100%, 98.4%; top 99.5%, 98.3% | sign-off `coverage`, in CI |
| Partition size | about 31,400 cells (locked limit 32,000) | 31,561 synthesized, 39,165 placed and routed | sign-off `size` |
| Outline | at most 1,123,000 um2 (partition), 5,600,000 um2 (top) | 2,891.04 x 388.24 um, 1,122,417 um2; 3,337.92 x 1,666.98 um, 5,564,246 um2 | sign-off `goals` |

What is closed: RTL and bench, with W-1, W-2, W-6, W-7 and W-8 fixed; both levels' whole sign-off runs
(SIGNOFF PASS, sixth pass); the shift-mode timing of both levels; the clock-layer rule at both levels; every
own check, flat timing included (seventh pass). The false path on the hold check into the partitions' `rst_n` pins
(`constraints/hornby_cdr.func.sdc`) lies inside one clock, and the reset fanout check (`make
check-reset-fanout`, part of `make checks`) proves on the partition's RTL that with `test_mode` at 0 `rst_n`
reaches only the asynchronous resets of the two-flop reset pipeline. The netlists are not checked this way.

What is open:
- T-11, the top's trunk spacing in the seventh pass (above). One clean build must pass both sign-off runs and
  every own check.
- The weakness W-5 of the review table.
- No run checks the RTL's `scan_out` tie-offs (W-7).

Weaknesses:
- The trunk stage goes on when its router leaves markers. The ECO step routes those trunks again, without the
  trunk stage's obstructions below the trunk layers, so they can leave those layers (the clock-layer check
  catches that). Sign-off is the only check of their spacing after it.
- The trunk stage's router can lay trunk runs off the top metals' tracks without a marker (T-11).
- The routing stage goes on when nets remain over the antenna ratio after three repair rounds, and only
  counts them (sign-off catches them).
- The top's long-run diodes do not reach nets at the full port-buffer rows, whose diodes are legalized rows
  away, so the repair rounds still run there.
- The long-run estimate uses global-route guides, which were 12% and 21% shorter than the routed wire on two
  nets.
- Diodes placed at global routing often sit more than 10 um from their gates.
- The partition's inputs are not checked for antennas at the top, since the partition's abstract has no
  antenna gate area.
- The flow does not repeat exactly from global routing on. TNS differed in the third decimal between two
  builds of the same commit at the same thread count, and the sixth pass's partition routed at -0.251 ns
  against -0.290 ns in the fifth, from the same global routing.
- The ECO step's driver buffers are placed by rule, not judged by the repair. Only the extraction after the
  reroute judges them.
- The trunk stage relies on router behaviour that is not documented (run record Clock trunk layers).

The integration notes (`doc/integration.rst`) give the sixth pass's figures, as the generator printed them
from that clean build.

## Building

The project needs the open-source EDA tools of the machine image (Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from it is sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the partition through global placement with its checks, both levels' early sign-off runs, and the documents |
| `make place-cdr_quad`, `make place-hornby_cdr` | synthesis, floorplan, power grid, scan stitching and placement of a level; the top is floorplanned once the partition's routed views exist |
| `make abstract-cdr_quad` | the partition's LEF and timing views from its placement, for slow, typical and fast corners (CI's early run of the top) |
| `make final-LEVEL`, `make views-LEVEL` | clock tree, routing, ECO, fill and GDS of a level, and its routed views, one corner a session |
| `make handoff` | each level's GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode, scan chains, rule reports and a manifest, in `build/handoff/LEVEL/`, from the final results as they stand |
| `make signoff` | both levels to GDS and views, a whole sign-off run of each, then `make checks` and `make flat-timing`; it goes on past a failed run or check and fails at its end |
| `make checks`, `make checks-selftest`, `make flat-timing` | the project's own checks, each on its planted fault, and flat timing across the hierarchy |
| `make integration-figures FIGURES_BUILD=DIR` | the measured figures of the integration notes, printed from the reports of one build folder; fails on a report or value that is missing or cannot be read |

`.ci/run` installs what CI needs and runs `make ci`. Results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | the top-level bench and the vectors that `model/gen_cases.py` generates |
| `model/` | the reference model of the lane and the search engine, and the channel generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `Makefile` | the Tcl flow and its helpers |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface reference (`interface.rst`), the design review table and the integration notes (`integration.rst`) |
| `runs/` | run records, the runs table and layout pictures |
