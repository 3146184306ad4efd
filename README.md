# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the fifth pass (commit e364e6c, runs/fifth_pass.rst).

## Status

**The partition `cdr_quad` is signed off: SIGNOFF PASS** in the clean-checkout `make -j2 signoff` of commit
e364e6c (the fifth pass, runs/fifth_pass.rst). **The top `hornby_cdr` is not signed off.** Its run in the
same build is FAIL on `routing` and `lvs`, both for one short on TopMetal1 between two clock trunks
(`clknet_3_4_0_clk_core_regs` and `clknet_6_35__leaf_clk_core_regs`), and every other check of the top passes,
`levels` and `record` included. The figures below come from that build unless a row says otherwise.
Release 1.0 is tagged `v1.0` at commit b945f21 (the third pass).

The partition's setup miss of four passes is closed at its cause. Each lane's loop (edge slots, phase
detector, filter, NCO) is first placed in a box under its SRAM and then spread without boxes, so each lane
stays in its quarter of the strip (runs/lane_loop_placement.rst), and the ECO step no longer keeps the
buffers that `repair_design` adds for antenna diodes alone (review finding T-5). Setup went from -2.328 ns
(fourth pass) to +0.076 ns. The top's antenna stall (T-8), its clock trunk jog (T-7) and its floorplan
against the wrong abstract (T-6) are fixed, and the top's run passes `macros`, `antenna` and the
clock-layer check.

The short comes from the trunk stage: its second routing session ended with 7 markers on four trunks, and
the routing step, which holds the trunks as special wires, did not see them. The ECO step now routes those
trunks again with the other trunks held. A trial of that step on a copy of the clean build's routed top
rerouted the four trunks with no router marker, but the detailed router laid the same TopMetal1 crossing
again, and the top's sign-off run still failed on it (runs/fifth_pass.rst, review finding T-9, open).

`signoff/pending` is empty. Misses of the project's own checks:

| Level | Check | Figure and cause |
|---|---|---|
| hornby_cdr | flat timing | func slow: partition setup -0.095 ns on 24 endpoints (six in each instance, lane 1's histogram saturation flag). Flat timing and the flow read the kit's Liberty under `$PDK_ROOT`, where the partition's own flow ends at -0.099 ns; the sign-off command reads another revision of the slow corner and gives +0.076 ns. A hold delay cell (0.67 ns) from the global routing step's hold repair sits on the worst path. The attempts on the partition's setup are those of review finding P-8 (four recorded). |

The other own checks pass at both levels in the clean build: scan shift through every chain, the
four-state simulation, padding, bands, keep-out, clock layers (0 of 188 and 0 of 111 trunk nets), clocks
(utilization, skew and insertion delay), current density and the reset fanout check. `make checks-selftest`
ran in the clean build: 13 of 14 self-tests saw their check fail on the planted fault. The figures
self-test failed because its mirror of the build folder linked relative paths that pointed nowhere; it is
fixed, and on the same build it then passed (run by hand, commit after e364e6c). `make ci` passed on a
fresh clone of e364e6c with an empty HOME. `make handoff` and `make integration-figures` ran on the clean
build.

**RTL freeze: declared at commit 8702a9b.** Later RTL changes each name their reason (a report, a review
finding or a failing test) in their commit: the phase detector's select (W-6), the bit sampler in the packer
stage (the timing report), the search's spacing test (W-1) and the core reset mask (W-2). The fourth and
fifth passes changed no RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | pass, +0.076 ns (func, slow) | sign-off `slack`, cdr_quad; runs/lane_loop_placement.rst |
| Hold, partition alone | no negative slack | pass, +0.096 ns (fast) | sign-off `slack`, cdr_quad |
| Port skew, partition | 0.5 ns from the mean at the port registers | pass, 0.104 ns at slow | sign-off `clocks`, cdr_quad |
| Clock pin slew | 150 ps at typical | pass, 46.0 ps in the partition, 31.8 ps at the top | sign-off `clocks` |
| Setup and hold, top against the partition views | no negative slack | pass, setup +0.308 ns, hold +0.104 ns, both modes | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | func slow: partition setup -0.095 ns (24 endpoints, with the kit's Liberty under `$PDK_ROOT`), boundary +1.183 ns and top +0.179 ns; func fast and shift pass | `make flat-timing` |
| DRC, LVS, antenna | clean | partition pass; top: DRC and antenna pass, LVS and `routing` fail on one short between two clock trunks | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| IR drop, grid | 1.5% a level | partition 0.40%; top 0.27% | sign-off `ir`, `grid` |
| Gate simulation, equivalence, crossings | pass | pass at both levels | sign-off `gatesim`, `equiv`, `crossings` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,482 cycles | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Mutants | 26 of 30, 14 of 20 control | partition 29 of 30, 20 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | partition 100%, 98.4%; top 99.5%, 98.3% | sign-off `coverage`, in CI |
| Partition size | about 31,400 cells (locked limit 32,000) | 31,561 synthesized, 39,097 placed and routed | sign-off `size` |
| Outline | at most 1,123,000 um2 (partition), 5,600,000 um2 (top) | 2,891.04 x 388.24 um, 1,122,417 um2; 3,337.92 x 1,666.98 um, 5,564,246 um2 | sign-off `goals` |

What is closed: RTL and bench, with W-1, W-2, W-6, W-7 and W-8 fixed; the partition's whole sign-off run;
the top's setup, hold, DRC, antennas, IR drop, `macros` and `levels`; the shift-mode timing of both levels;
the clock-layer rule at both levels. The false path on the hold check into the partitions' `rst_n` pins
(`constraints/hornby_cdr.func.sdc`) lies inside one clock, and the reset fanout check (`make
check-reset-fanout`, part of `make checks`) proves on the partition's RTL that with `test_mode` at 0 `rst_n`
reaches only the asynchronous resets of the two-flop reset pipeline. The netlists are not checked this way.

What is open: the top's trunk short (above); flat timing's partition setup with the kit's Liberty; the
weakness W-5 of the review table; no run checks the RTL's `scan_out` tie-offs (W-7). Weaknesses: the
trunk stage goes on when its router leaves markers and only reports them; the routing stage goes on when
nets remain over the antenna ratio after three repair rounds and only counts them (sign-off catches them);
the top's long-run diodes do not reach nets at the full port-buffer rows, whose diodes are legalized rows
away, so the repair rounds still run there; the long-run estimate uses global-route guides, which were 12%
and 21% shorter than the routed wire on two nets; diodes placed at global routing often sit more than 10 um
from their gates; the partition's inputs are not checked for antennas at the top, since the partition's
abstract has no antenna gate area; the flow does not repeat exactly from global routing on (TNS differed in
the third decimal between two builds of the same commit at the same thread count); the trunk stage relies
on router behaviour that is not documented (run record Clock trunk layers). The integration notes (`doc/integration.rst`) give the fifth pass's figures, as the
generator printed them from the clean build (181 figures).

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
