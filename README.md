# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the fourth pass (commit e8d2f5f, runs/fourth_pass.rst).

## Status

**Not signed off.** Release 1.0 is tagged `v1.0` at commit b945f21 (the third pass, runs/third_pass.rst).
The fourth pass ran `make -j2 signoff` from a clean checkout of commit e8d2f5f (runs/fourth_pass.rst), and
the figures below come from it unless a row says otherwise. Both levels are routed to GDS with no DRC
marker, and pass DRC, LVS, antennas, IR drop, equivalence, gate simulation, crossings, clocks, mutants
and coverage in their whole sign-off runs.

The partition's run is OPEN on setup alone: -2.328 ns on 153 of 4,777 endpoints. The miss is the lanes'
own loop from the NCO into the phase detector (best -1.341 ns in the third pass, after three recorded
attempts), made worse in this pass by a fanout buffer that the ECO step added for an antenna diode (review
finding T-5, open). Its first run in the clean build also failed the `record` check, since the figures had
been recorded from a partition built without the diode fix; the run was repeated with `--record` on the
same build, and that run is OPEN.

The top's run in the clean build is FAIL on one check, `macros`. A layout keeps its blocks' LEF from the
floorplan on, and with `-j2` the top was floorplanned against the partition's placed-stage abstract while
the partition was still routing, so the obstructions of the LEF it was made with differ from the final
one. Every other check of the top passes, and `levels` is open on the partition. The Makefile now
floorplans the top once the partition's routed views exist (commit 451a42e). A rebuild of the top with that
change in the same build folder was started after the clean run, and it was stopped unfinished when its
first antenna repair round stalled in detailed routing around the held trunks (68 markers for over 20
minutes).

The clock-layer rule now passes in the partition, where the clock trunks are routed in a stage of their own
and held while the other nets route. Port skew, the top's antenna net and the `test_mode` gate simulation
case of the third pass are fixed. `make signoff` now runs every level and check even when one fails, and
fails at its end.

**RTL freeze: declared at commit 8702a9b.** Later RTL changes each name their reason (a report, a review
finding or a failing test) in their commit: the phase detector's select (W-6), the bit sampler in the packer
stage (the timing report), the search's spacing test (W-1) and the core reset mask (W-2). The fourth pass
changed no RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | -2.328 ns, 153 of 4,777 endpoints (func, slow); best -1.341 ns (third pass); three attempts recorded | sign-off `slack`, cdr_quad; runs/lane_placement.rst, runs/nco_restructure.rst, runs/eco_pin_swap.rst |
| Hold, partition alone | no negative slack | pass (+0.100 ns, fast) | sign-off `slack`, cdr_quad |
| Port skew, partition | 0.5 ns from the mean at the port registers | pass, 0.137 ns at slow, 0.117 ns at typical | sign-off `clocks`, cdr_quad; runs/port_skew.rst |
| Clock pin slew | 150 ps at typical | pass (67.3 ps worst in the partition) | sign-off `clocks` |
| Setup and hold, top against the partition views | no negative slack | pass, setup +0.309 ns, hold +0.125 ns, both modes | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | func slow: partition setup -2.539 ns (964 endpoints, the partition's own paths, with the kit's Liberty under `$PDK_ROOT`), boundary and top pass; func fast and shift pass (partition hold +0.054 ns) | `make flat-timing` |
| DRC, LVS, antenna | clean | pass at both levels | sign-off `drc`, `lvs`, `antenna` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| IR drop, grid | 1.5% a level | partition 0.48%; top 0.31% | sign-off `ir`, `grid` |
| Gate simulation, equivalence, crossings | pass | pass at both levels | sign-off `gatesim`, `equiv`, `crossings` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,482 cycles | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Mutants | 26 of 30, 14 of 20 control | partition 29 of 30, 20 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | partition 100%, 98.4%; top 99.5%, 98.3% | sign-off `coverage`, in CI |
| Partition size | about 31,400 cells (locked limit 32,000) | 31,561 synthesized, 39,674 placed and routed | sign-off `size` |
| Outline | at most 1,123,000 um2 (partition), 5,600,000 um2 (top) | 2,891.04 x 388.24 um, 1,122,417 um2; 3,337.92 x 1,666.98 um, 5,564,246 um2 | sign-off `goals` |

Misses of the project's own checks (`signoff/pending` names only sign-off checks):

| Level | Check | Figure and cause |
|---|---|---|
| hornby_cdr | clock layers | 1 of 116 trunk nets (`clk_core`) has a 4.6 um jog on Metal4 and one via below Metal5, which the trunk stage's second session left (runs/checks.txt) |
| hornby_cdr | flat timing | func slow: partition setup -2.539 ns (964 endpoints), the partition's own miss as timed with the flow's Liberty revision |

The other own checks pass in the fourth pass: scan shift through every chain at both levels, the
four-state simulation, padding, bands, keep-out, the clock-layer rule in the partition (0 of 238 trunk nets
below Metal4), utilization, skew and insertion delay, current density and the reset fanout check.
`make checks-selftest` ran on the clean build after `make signoff`: 13 of 14 self-tests saw their check fail
on its planted fault. The integration figures' self-test failed, because its copy of the build folder found
no level databases and no hand-off folder (`make handoff` was not run in this pass), so it did not reach its
planted fault. That miss is open and its cause was not traced further.

What is closed: RTL and bench, with W-1, W-2, W-6, W-7 and W-8 fixed; routing with no DRC marker, DRC, LVS,
antenna and IR drop at both levels; port skew, clock pin slew and hold in the partition; the top's setup
and hold; the shift-mode timing of both levels; the clock-layer rule in the partition. The false path on
the hold check into the partitions' `rst_n` pins (`constraints/hornby_cdr.func.sdc`) lies inside one clock,
and the reset fanout check (`make check-reset-fanout`, part of `make checks`) proves on the partition's RTL
that with `test_mode` at 0 `rst_n` reaches only the asynchronous resets of the two-flop reset pipeline. The
netlists are not checked this way.

What is open: the partition's setup (P-8) and the ECO fault that worsened it (T-5); the top's `macros` check (T-6, fixed in the Makefile and not yet rerun) and its one trunk jog on Metal4; the weakness
W-5 of the review table; no run now checks the RTL's `scan_out` tie-offs (W-7). Weaknesses found in this
pass: the routing stage goes on when nets remain over the antenna ratio after three repair rounds and only
counts them (sign-off catches them); diodes placed at global routing often sit more than 10 um from their
gates; the partition's inputs are not checked for antennas at the top, since the partition's abstract has
no antenna gate area; the clock-layer check and the trunk stage do not count the router's patches at the
trunks' own via stacks; rerouting for antenna repair around held trunks can stall for many passes; the
trunk stage relies on router behaviour that is not documented (run record Clock
trunk layers). The integration notes (`doc/integration.rst`) still give the third pass's figures.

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
