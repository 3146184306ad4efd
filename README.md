# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the third pass (commit b945f21, runs/third_pass.rst).

## Status

**Release 1.0 is not signed off.** It is tagged `v1.0` at commit b945f21, where `make signoff` ran from a
clean checkout (the third pass, runs/third_pass.rst). Both levels are routed to GDS with no DRC marker and
pass DRC, LVS, IR drop and equivalence in their whole sign-off runs. The partition's run is OPEN: it misses
setup by 1.341 ns and port skew by 0.1 ns. The top's run is FAIL: one net breaks the antenna rule and one
gate simulation case checks a value that only the RTL gives, and its levels check is open on the partition.
That bench case has since been corrected (W-7 in the review table) and its row taken out of
`signoff/pending`. Run alone with the sign-off command line, it passes on the third pass's netlists, and no
whole run has included it yet.
The clock-layer rule fails at both levels. Every miss of a sign-off check is in `signoff/pending` (the
top's two failures were added after its run, in commit 3fda805) and every miss of the project's own
checks is in the second table below, each with its best figure and cause. The figures come from the third pass unless a row says
otherwise.

The partition's whole run in `make signoff` ended FAIL on its new port skew miss and on the `record` check,
whose figures were still the second pass's, so make stopped after the top's routing. The miss was added to
`signoff/pending` (commit a7f0ded, which changes only that list and a run record), and in the same build
folder the partition's run was repeated with `--record`, the top was finished with `make final-hornby_cdr
views-hornby_cdr` (which placed and routed it again against the partition's routed views), and the top's
run and the project's checks followed.

**RTL freeze: declared at commit 8702a9b.** Later RTL changes each name their reason (a report, a review
finding or a failing test) in their commit: the phase detector's select (W-6), the bit sampler in the packer
stage (the timing report), the search's spacing test (W-1) and the core reset mask (W-2).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | -1.341 ns, 107 of 4,777 endpoints (func, slow); three attempts recorded | sign-off `slack`, cdr_quad; runs/lane_placement.rst, runs/nco_restructure.rst, runs/eco_pin_swap.rst |
| Hold, partition alone | no negative slack | pass (+0.072 ns, fast) | sign-off `slack`, cdr_quad |
| Port skew, partition | 0.5 ns from the mean at the port registers | 0.600 ns at slow, 16 of 199 port registers (lane 3's sample registers) | sign-off `clocks`, cdr_quad |
| Clock pin slew | 150 ps at typical | pass (61.3 ps worst in the partition) | sign-off `clocks` |
| Setup and hold, top against the partition views | no negative slack | pass, setup +0.330 ns, hold +0.129 ns, both modes | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | func slow: partition setup -1.508 ns (717 endpoints, the partition's own paths, with the kit's Liberty under `$PDK_ROOT`), boundary and top pass; func fast and shift pass (partition hold +0.024 ns) | `make flat-timing`, runs/checks.txt |
| DRC, LVS, antenna | clean | pass at both levels, except one top net over the antenna ratio (424 against 200, `net13936` at an output port buffer) | sign-off `drc`, `lvs`, `antenna` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| IR drop, grid | 1.5% a level | partition 0.48%; top 0.28% | sign-off `ir`, `grid` |
| Gate simulation, equivalence, crossings | pass | partition pass; top passes 23 of 24 gate simulation runs, and fails `test_mode`, whose check of `scan_out` at 0 holds only for the RTL; equivalence and crossings pass at both levels | sign-off `gatesim`, `equiv`, `crossings` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,482 cycles | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Mutants | 26 of 30, 14 of 20 control | partition 29 of 30, 20 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | partition 100%, 98.4%; top 99.5%, 98.3% | sign-off `coverage`, in CI |
| Partition size | about 31,400 cells (locked limit 32,000) | 31,561 synthesized, 39,671 placed and routed | sign-off `size` |
| Outline | at most 1,123,000 um2 (partition), 5,600,000 um2 (top) | 2,891.04 x 388.24 um, 1,122,417 um2; 3,337.92 x 1,666.98 um, 5,564,246 um2 | sign-off `goals` |

Misses of the project's own checks (runs/checks.txt; `signoff/pending` names only sign-off checks):

| Level | Check | Figure and cause |
|---|---|---|
| cdr_quad | clock layers | 108 of 233 trunk nets have runs below Metal4, 958 um in all outside the via stacks at their pins; the detailed router takes the lifted guides only as a preference (runs/checks.txt) |
| hornby_cdr | clock layers | 106 of 116 trunk nets have runs below Metal5, 5,712 um in all |
| hornby_cdr | flat timing | func slow: partition setup -1.508 ns (717 endpoints), the partition's own miss as timed with the flow's Liberty revision |

The other own checks pass on the third pass: scan shift through every chain at both levels, the
four-state simulation, padding, bands, keep-out, utilization (66.4% and 65.0% of the free rows at the
final stage), skew and insertion delay, current density, and every check's self-test (12 of 12 fail on
their planted faults).

What is closed: RTL and bench, with W-1, W-2 and W-6 fixed and their bench cases; routing with no DRC marker,
DRC and LVS clean GDS, IR drop and equivalence at both levels, the partition's antennas and gate
simulation; the partition's hold and clock pin slew; the top's setup, hold and port skew; the shift-mode timing of both levels, with the resets held inactive as the tester
holds them. What is open: the partition's setup and port skew, the top's antenna net and its test_mode gate
simulation case until a whole run includes the corrected bench, the clock-layer rule at both levels, and the
weakness W-5 of the review table. The false path on the hold check into the partitions' `rst_n` pins
(`constraints/hornby_cdr.func.sdc`) lies inside one clock. The reset fanout check (`make check-reset-fanout`,
part of `make checks`) proves on the partition's RTL that with `test_mode` at 0 `rst_n` reaches only the
asynchronous resets of the two-flop reset pipeline, and its self-test fails on a bypass with swapped inputs.
The netlists are not checked this way, and the third pass ran neither the check nor its self-test.

## Building

The project needs the open-source EDA tools of the machine image (Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from it is sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the partition through global placement with its checks, both levels' early sign-off runs, and the documents |
| `make place-cdr_quad`, `make place-hornby_cdr` | synthesis, floorplan, power grid, scan stitching and placement of a level |
| `make abstract-cdr_quad` | the partition's LEF and timing views for slow, typical and fast corners |
| `make final-LEVEL`, `make views-LEVEL` | clock tree, routing, ECO, fill and GDS of a level, and its routed views, one corner a session |
| `make handoff` | each level's GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode, scan chains, rule reports and a manifest, in `build/handoff/LEVEL/`, from the final results as they stand |
| `make signoff` | both levels to GDS and views, a whole sign-off run of each, then `make checks` and `make flat-timing` |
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
