# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Placed top level: four partitions with their reserved Metal5 bands, and the top's column](runs/hornby_cdr_place.png)

The picture is the top after detailed placement (commit db1250e, the run "north band and level rec_* ports"
in runs/placement.rst). The partitions appear as their abstracts.

## Status

Not signed off. Both levels are synthesized at full size and placed on the designed floorplan; clock tree,
routing, GDS and a whole sign-off run are not done yet. Open items are listed in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, placed | 133 MHz (7.518 ns); placement within 5% of the period | WNS -0.351 ns (cdr_quad), +0.013 ns (top), flow timing, slow corner, ideal clocks, with a 0.75 ns repair slew | runs/backend_second.rst, commit 1c36508 |
| Core clock, routed | no negative slack at any corner | cdr_quad -3.089 ns at global route with 56 overflowing gcells; no detailed route | runs/backend_second.rst, commit 1c36508 |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,476 cycles | bench run `workload`, commit 7f54b6b |
| Output latency | at most 8 cycles | 6 cycles on every lane | bench runs `workload` and `lanes` |
| Phase correction to NCO | at most 5 cycles | 5 cycles (by construction, compared bit-exactly with the model) | doc/plan.rst, Lane |
| Partition size | about 16,000 cells | 31,378 cells with EDGE_SLOTS = 2 | runs/first_synthesis.rst |
| Top size | about 12,000 cells | 15,166 cells | runs/first_synthesis.rst |
| Utilization at global placement | 52% partition, 56% top | 49.4%, 58.0% | runs/placement.rst |
| Outline | twice as wide as tall | 3,292.32 x 1,644.30 um | runs/placement.rst |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off `mutants`, commit 0f0f97c |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | sign-off `coverage`, commit 0f0f97c |
| Gate simulation of the synthesized netlists | all runs pass | pass at both levels (final netlists not built yet) | sign-off `gatesim`, commit 377d459 |
| Setup and hold at all corners, IR drop, DRC, LVS | sign-off | not run | |

What is closed: the RTL of both levels and its self-checking bench (twelve runs, all passing, bit-exact
against the reference model for recovered bits, counts and lock, from random starts too); mutants and
coverage; gate simulation of both synthesized netlists; placement of both levels within 5% of the period.
What is open: clock trees, routing, GDS, the hand-off views of routed databases, and every sign-off check
after placement. A first back-end trial of the partition reached GDS with no router marker but missed
timing by 5.55 ns after extraction (runs/backend_trial.rst); a second round with tighter repair reached
global route at -3.089 ns, limited by lane logic of 30 gates and more (runs/backend_second.rst). Two weaknesses are open in the review table:
the search's multiple test, which a 2% bias in the first peak defeats at the 7th or 8th multiple, and a
race of a core reset against the stream ports reopening.

## Building

The project needs the open-source EDA tools of the machine image (Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from it is sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the partition through global placement with its checks, both levels' early sign-off runs, and the documents |
| `make place-cdr_quad`, `make place-hornby_cdr` | synthesis, floorplan, power grid, scan stitching and placement of a level |
| `make abstract-cdr_quad` | the partition's LEF and timing views for slow, typical and fast corners |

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
| `doc/` | the specification (`plan.rst`), the interface reference (`interface.rst`) and the design review table |
| `runs/` | run records, the runs table and layout pictures |
