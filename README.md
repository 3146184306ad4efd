# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the eleventh pass (commit 60ba04f, runs/eleventh_pass.rst).

## Status

**Closed: `make signoff` from a clean checkout passes at both levels, and a second clean build repeats it
exactly.** In the eleventh pass, a clean-checkout `make -j2 signoff` of commit 60ba04f
(runs/eleventh_pass.rst) ended with status 0. `cdr_quad` passed 29 sign-off checks and `hornby_cdr` 30. Every
own check passed: scan shift, four-state, floorplan, padding, bands, clock layers, keep-out, flat timing,
current density, the clocks' utilization, skew and insertion delay, and the reset fanout check.
`make checks-selftest` ran in the same build, and each of its 14 self-tests saw its check fail on the planted
fault. `make handoff` and `make integration-figures` passed there too. `signoff/pending` is empty. The figures
below come from the eleventh pass.

A twin build of the same commit, started at the same time from another folder with another environment, gave
equal databases, netlists and timing views at every stage, and its GDS differs only in time stamps (review
finding T-14, runs/repeatability.rst). Every OpenROAD stage now runs with address-space randomization off and
only the flow's own variables in its environment. Before that, clean builds of one flow parted at the
partition's global placement, so the tenth pass could miss a check that the ninth had passed.

Release 1.2 is tagged `v1.2` at commit b55e17c, which added the eleventh pass's records. Its RTL,
constraints and flow are those of commit 60ba04f. On the eleventh pass's build, `signoff run --release` gave
SIGNOFF PASS at both levels (31 checks at the top and 30 at the partition, with the locked limits compared
and the recorded figures met), and `signoff lock` gave LOCK PASS. Release 1.1 (`v1.1`, commit f40a283, the
ninth pass) and release 1.0 (`v1.0`, commit b945f21, the third pass) came before it.

Earlier clean builds missed as follows, and each miss was fixed at its cause:

| Build | Miss | Figure and cause |
|---|---|---|
| seventh pass | sign-off `routing`, `drc`, hornby_cdr | TopMetal1 spacing 1.52 um against 1.64 um between `clknet_3_0_0_clk_core_regs` and `clknet_3_0_1_clk_core_regs`, a trunk run off the layer's tracks without a router marker (T-11). Fixed in the trunk stage; the ninth and eleventh passes passed. |
| eighth pass | sign-off `record`, cdr_quad; `levels`, hornby_cdr | partition setup +0.229 ns against +0.054 ns recorded (T-12). Recorded again; later passes passed. |
| tenth pass | own check, clock layers, hornby_cdr | 3 of 111 trunk nets, 8.4 um of Metal4 and 6 vias below Metal5 outside the pin access, each inside another trunk's window from the same routing session (T-13). Fixed by routing the trunks again in rounds; the eleventh pass passed. |

`make ci` passed on a fresh clone of commit b55e17c (release 1.2) with an empty HOME (15 minutes). Its
partition databases through placement equal the eleventh pass's.

**RTL freeze: declared at commit 8702a9b.** Later RTL changes each name their reason (a report, a review
finding or a failing test) in their commit: the phase detector's select (W-6), the bit sampler in the packer
stage (the timing report), the search's spacing test (W-1) and the core reset mask (W-2). The fourth to
eleventh passes changed no RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | pass, +0.109 ns (func, slow) | sign-off `slack`, cdr_quad |
| Hold, partition alone | no negative slack | pass, +0.096 ns (fast) | sign-off `slack`, cdr_quad |
| Port skew, partition | 0.5 ns from the mean at the port registers | pass, 0.107 ns at slow | sign-off `clocks`, cdr_quad |
| Clock pin slew | 150 ps at typical | pass, 46.2 ps in the partition, 32.5 ps at the top | sign-off `clocks` |
| Setup and hold, top against the partition views | no negative slack | pass, setup +0.309 ns, hold +0.115 ns, both modes | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | pass in both modes at both corners, with the kit's Liberty under `$PDK_ROOT`: setup at func slow partition +0.021 ns, boundary +1.195 ns, top +0.161 ns; hold at func fast partition +0.046 ns, boundary +0.149 ns, top +0.112 ns | `make flat-timing` |
| DRC, LVS, antenna, routing | clean | pass at both levels | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| IR drop, grid | 1.5% a level | partition 0.40%; top 0.34% | sign-off `ir`, `grid` |
| Gate simulation, equivalence, crossings | pass | pass at both levels | sign-off `gatesim`, `equiv`, `crossings` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,482 cycles | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Mutants | 26 of 30, 14 of 20 control | partition 29 of 30, 20 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | partition 100%, 98.4%; top 99.5%, 98.3% | sign-off `coverage`, in CI |
| Partition size | about 31,400 cells (locked limit 32,000) | 31,561 synthesized, 39,139 placed and routed | sign-off `size` |
| Outline | at most 1,123,000 um2 (partition), 5,600,000 um2 (top) | 2,891.04 x 388.24 um, 1,122,417 um2; 3,337.92 x 1,666.98 um, 5,564,246 um2 | sign-off `goals` |

What is closed: RTL and bench, with W-1, W-2, W-6, W-7 and W-8 fixed; both levels' whole sign-off runs and
every own check, flat timing included, in one clean build (the eleventh pass, repeated exactly by its twin);
the shift-mode timing of both levels; the clock-layer rule at both levels; review findings T-1 to T-14. The
false path on the hold check
into the partitions' `rst_n` pins (`constraints/hornby_cdr.func.sdc`) lies inside one clock, and the reset
fanout check (`make check-reset-fanout`, part of `make checks`) proves on the partition's RTL that with
`test_mode` at 0 `rst_n` reaches only the asynchronous resets of the two-flop reset pipeline. The netlists are
not checked this way.

What is open:
- The weakness W-5 of the review table.
- No run checks the RTL's `scan_out` tie-offs (W-7).

Weaknesses:
- The trunk stage's router lays short TopMetal1 runs off the layer's tracks beside the top's column of clock
  buffers (x = 3,060.00 um), where the tracks lie closer than the layer's width and spacing allow. The trunk
  stage routes such trunks again against the held trunks, which kept the spacing in both trials, but the runs
  come back, trunks routed again in one session are not held against each other, and only sign-off judges
  their spacing (T-11). The eleventh pass kept one such run, and sign-off's `routing` and `drc` passed with
  it.
- The ECO step routes again the trunks that the trunk stage's last session left with markers, without the
  trunk stage's obstructions below the trunk layers, so they can leave those layers (the clock-layer check
  catches that). Sign-off is the only check of their spacing after it.
- The routing stage goes on when nets remain over the antenna ratio after three repair rounds, and only
  counts them (sign-off catches them).
- The top's long-run diodes do not reach nets at the full port-buffer rows, whose diodes are legalized rows
  away, so the repair rounds still run there.
- The long-run estimate uses global-route guides, which were 12% and 21% shorter than the routed wire on two
  nets.
- Diodes placed at global routing often sit more than 10 um from their gates.
- The partition's inputs are not checked for antennas at the top, since the partition's abstract has no
  antenna gate area.
- A clean build repeats exactly only with the same tool versions and the same `PATH` and `PDK_ROOT`, since
  these stay in the flow's fixed environment. Builds on another machine image were not compared.
- The partition's flat setup slack is +0.021 ns (eleventh pass), where sign-off's own run of the partition
  reads +0.109 ns. The margin in the flat view is thin.
- The ECO step's driver buffers are placed by rule, not judged by the repair. Only the extraction after the
  reroute judges them.
- The trunk stage relies on router behaviour that is not documented (run record Clock trunk layers).
- The top's IR figure leaves out the drop along its TopMetal2 straps, which depends on how the chip feeds them.
  Fed at their west and east ends only, the integration notes estimate 12.6 mV at a strap's middle, which
  with the eleventh pass's 4.03 mV exceeds the top's 1.5% share at 1.08 V (16.6 mV against 16.2 mV). The chip
  must feed every strap at both ends with little resistance of its own.

The integration notes (`doc/integration.rst`) give the eleventh pass's figures, as the generator printed them
from that clean build. `runs/worst_paths.txt` holds both levels' worst setup and hold paths from its sign-off
runs.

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

Each OpenROAD stage runs through `scripts/fixed_env.sh`, which turns address-space randomization off with
`setarch` (util-linux) and keeps only the flow's own variables, so that a stage repeats exactly at a given
`NUM_THREADS` (8 for every recorded build). `.ci/run` installs what CI needs and runs `make ci`. Results go to
`build/`, which is never committed.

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
