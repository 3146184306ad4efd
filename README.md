# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the second pass (partition flow of commit d44c119,
runs/second_pass.rst).

## Status

Not signed off. Both levels are routed to GDS by `make` and have had a whole `signoff run`. In the second
pass the partition ends OPEN with 26 checks passed, and the top ends OPEN with 28 checks passed once the
pending rows of its two newly passing checks were removed (the whole run itself printed FAIL on those stale
rows, runs/signoff_hornby_cdr.txt). Every miss of a sign-off check is in `signoff/pending`, and the misses
of the project's own checks are listed under the table below. The figures come from the second pass (RTL of
commit 8702a9b, partition flow of commit d44c119, top flow of commit eea8312, runs/second_pass.rst) unless
the row says otherwise.

**RTL freeze: declared at commit 8702a9b.** A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | -1.124 ns, 117 endpoints (func, slow) | sign-off `slack`, cdr_quad |
| Hold, partition alone | no negative slack | pass (+0.074 ns) | sign-off `slack`, cdr_quad |
| Setup and hold, top against the partition views | no negative slack | pass in func; shift-mode reset paths -18.0 ns (limit pair listed in pending) | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | func slow: partition setup -1.316 ns (682), boundary and top pass; func fast: pass (partition hold +0.035 ns) | `make flat-timing`, runs/flat_timing.rst |
| DRC, LVS | clean | pass at both levels | sign-off `drc`, `lvs` |
| Antenna | clean | pass at both levels | sign-off `antenna` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| Clock pin slew | 150 ps at typical | 194.6 ps on 2 of 2,202 partition pins; top passes | sign-off `clocks` |
| IR drop, grid | within limits | pass at both levels | sign-off `ir`, `grid` |
| Gate simulation of the final netlists | all runs pass | pass at both levels | sign-off `gatesim` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,482 cycles | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (top); 29 of 30, 20 of 20 (partition) | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 98.2% branches (top); 100%, 98.4% (partition) | sign-off `coverage`, in CI |
| Partition size | about 16,000 cells (locked limit 32,000) | 31,341 synthesized, 39,383 placed and routed | sign-off `size`, runs/second_pass.rst |
| Outline | twice as wide as tall | partition 2,891.04 x 388.24 um, top 3,337.92 x 1,666.98 um | runs/second_pass.rst |
| Clock trunks on the stated layers | none below | 110 of 232 partition and 133 of 144 top trunk nets with runs below | own check, runs/checks.txt |

Misses of the project's own checks (runs/checks.txt; `signoff/pending` names only sign-off checks):

| Level | Check | Figure |
|---|---|---|
| cdr_quad | clock layers | 110 of 232 trunk nets have runs below Metal4, 2,821 um in all outside the via stacks at their pins |
| hornby_cdr | clock layers | 133 of 144 trunk nets have runs below Metal5, 6,140 um in all |
| hornby_cdr | flat timing | func slow: partition setup -1.316 ns (682 endpoints), on the partition's own paths; shift: the reset paths of the limit pair in pending, up to -23.2 ns |

Flat timing keeps the partition's share of the wire on the nets that cross into a partition, and its
earlier hold misses came from leaving it out (runs/flat_timing.rst). It times with the kit's Liberty under
`$PDK_ROOT`, which reads the partition's setup 0.23 ns worse than the revision that sign-off reads.

What is closed: RTL and bench; routing with no DRC marker at both levels, DRC and LVS clean GDS, antennas,
slew, load, fanout and port buffers, IR drop, gate simulation of the final netlists, the partition's hold,
the top's setup and hold in functional mode against the partition views; scan shift through every chain,
the four-state simulation, padding, bands, keep-out and current density; each own check fails on its
planted fault (`make checks-selftest`). What is open: the partition's setup after routing, clock pin slew
on two partition pins, the clock-layer rule at both levels,
and a pair of locked limits that the reset pins cannot meet in shift mode. The two weaknesses of the review
table that were open at the second pass (the search's multiple test, and a race of a core reset against the
stream ports reopening) were fixed in the top's RTL afterwards, and the layouts have not been rebuilt since.
`make signoff` has not yet been run from a clean checkout; both passes were built stage by stage with the
same targets, and in the second pass the top was built with `make -o` on the partition's outputs, since a
later top-only edit of the placement script would otherwise have rerun the partition's placement.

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
