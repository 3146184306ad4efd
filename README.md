# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the twelfth pass (commit 530130d, runs/twelfth_pass.rst).

## Status

**Release 1.4 is in progress and not signed off.** It fixes weakness W-5, the search's misses slower than
about 16,000 samples a bit, by an ECO on the routed top of release 1.3 (run record Search ECO on the frozen
top). Done: the reference model and the specification (every k = 7 rate beyond 3,200 samples a bit now
seeds within 1%, worst seed 0.20% with the testbench's jitter and 0.52% with the lane vectors', and the 8 to
25 bin results are unchanged); the patch in `eco/`, which keeps release 1.3's peak store bit for bit, with
five slow bench channels that fail on the RTL of release 1.3 and pass on the patched RTL and a sixth whose
run ends past bin 255 (worst seed error 0.024%); bench, coverage and mutants of the patched copy through
`signoff` (lines 99.27%, branches 98.16%, mutants 29 of 30 and 20 of 20); the top's IR drop judged with the
feed at the ends of its TopMetal2 straps at the slow corner (6.04 mV, 0.559%, within its 16.2 mV).

The fourteenth pass (run record Fourteenth pass) is the release build, not finished. In a clean checkout it
rebuilt both frozen levels equal to release 1.3 and signed them off at commit 653a38a: SIGNOFF PASS for
`cdr_quad` (29 checks) and for the frozen top `hornby_cdr` (30 checks, `ir` at the stated feed included).
Its ECO has not reached sign-off. The first run (commit b2d718e) routed every net with no marker and missed
setup after routing by 0.341 ns; the routing step's first repair round then found no room for three upsized
window registers (DPL-0036) and stopped, as in the third trial. Commit 653a38a holds the registers at their
size through those rounds and sizes them at global routing instead. Its run routed with no marker and
missed setup after routing by 0.352 ns (total -0.666 ns); the first repair round then legalized its 16
cells with no failure (-0.177 ns before its reroute), and its reroute was running when the build was
stopped. Since the third trial, the ECO's repair runs in a session of its own (the import's own
session had timed +0.20 ns where a new one read -2.67 ns), the new logic is sized on global routing's
parasitics before detailed routing (-1.004 to -0.191 ns in the fourteenth pass), and the ECO's synthesis
leaves out synth's technology-free ABC pass, which had rebuilt the 27-bit sum as a 35-gate ripple chain
(21 gates without it). Open: setup of the ECO after routing and the routing step's repair rounds; then the
ECO's sign-off run, its `[frozen]` except list (`signoff/hornby_cdr_eco.frozen.toml`, whose committed
content comes from no complete run) and its rows of `runs/signoff.csv`, written from that same run, since
the import's placement changes with the environment and with the text of the stage's script; then the
release steps.

**Closed: release 1.3, signed off at both levels from a clean build.** In the twelfth pass, a clean-checkout
`make -j2 signoff` of commit 530130d (runs/twelfth_pass.rst) ended with status 0. `cdr_quad` passed 29
sign-off checks and `hornby_cdr` 30. Every own check passed: scan shift, four-state, floorplan, padding,
bands, clock layers, keep-out, flat timing, current density, the clocks' utilization, skew and insertion
delay, the reset fanout, the scan tie-offs and the lead limit. In the same build `make handoff` wrote and
checked the hand-off views, `make checks-selftest` saw each of its 17 self-tests fail on its planted fault,
and `signoff run --release` gave SIGNOFF PASS at both levels with the locked limits compared. `signoff lock`
gave LOCK PASS. `signoff/pending` is empty. The figures below come from the twelfth pass.

Release 1.3 adds, against release 1.2:
- antenna data in every abstract, so that the top's `antenna` check covers the partitions' inputs (it ran
  with no note about them and found no violation) and the chip can check its wires into the block
  (review finding R-1);
- integration notes that give the hand-off abstract's obstructions layer by layer (R-2);
- plain hand-off SDC for each level, mode and corner, timed in plain OpenSTA against the constraints (R-3);
- bench cases that catch two of the three mutation survivors of release 1.2, and a proof that the third
  changes nothing in its unit (R-5 to R-7);
- a proof on the RTL that every `scan_out` bit is tied to 0 (W-7), and the seeding measured over the rated
  baud range in the reference model (W-5, still open).

| Release | Commit | Signed off by | State |
|---|---|---|---|
| 1.3 | cf45920, which adds the twelfth pass's records; its RTL, bench, constraints and flow are those of 530130d | twelfth pass, clean checkout of 530130d: SIGNOFF PASS at both levels, with `--release` | current |
| 1.2 | b55e17c; RTL, constraints and flow of 60ba04f | eleventh pass, clean checkout of 60ba04f: SIGNOFF PASS at both levels, with `--release` | replaced by 1.3 |
| 1.1 | f40a283 | ninth pass, clean checkout of f40a283: SIGNOFF PASS at both levels, with `--release` | replaced by 1.2 |
| 1.0 | b945f21 | none: the third pass, a clean checkout of b945f21, ended OPEN at the partition and FAIL at the top | not signed off |

A clone of the main branch carries no release tags, so the commits above are the reference.

A clean build repeats exactly only on one machine image. On this machine, two clean builds of commit
60ba04f started together gave equal databases at every stage (review finding T-14, runs/repeatability.rst),
and the twelfth pass's partition equals theirs in every view, netlist and DEF. A clean build on another
machine gave other figures, though both levels passed there too.

Earlier clean builds missed as follows, and each miss was fixed at its cause:

| Build | Miss | Figure and cause |
|---|---|---|
| seventh pass | sign-off `routing`, `drc`, hornby_cdr | TopMetal1 spacing 1.52 um against 1.64 um between `clknet_3_0_0_clk_core_regs` and `clknet_3_0_1_clk_core_regs`, a trunk run off the layer's tracks without a router marker (T-11). Fixed in the trunk stage; the ninth and eleventh passes passed. |
| eighth pass | sign-off `record`, cdr_quad; `levels`, hornby_cdr | partition setup +0.229 ns against +0.054 ns recorded (T-12). Recorded again; later passes passed. |
| tenth pass | own check, clock layers, hornby_cdr | 3 of 111 trunk nets, 8.4 um of Metal4 and 6 vias below Metal5 outside the pin access, each inside another trunk's window from the same routing session (T-13). Fixed by routing the trunks again in rounds; the eleventh pass passed. |

`make ci` (`.ci/run`) passed on a fresh clone of commit cf45920 (release 1.3) with an empty HOME, in 16 minutes
(beside the release runs). `make ci` now also runs the patched copy's bench, coverage and mutants, and `.ci/run` passed
on a fresh clone of commit 5708124, with the patch and the ECO stage as they now stand, with an empty HOME in
15 minutes.

**RTL freeze: declared at commit 8702a9b.** Later RTL changes each name their reason (a report, a review
finding or a failing test) in their commit: the phase detector's select (W-6), the bit sampler in the packer
stage (the timing report), the search's spacing test (W-1) and the core reset mask (W-2). The fourth to
twelfth passes changed no RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | pass, +0.109 ns (func, slow) | sign-off `slack`, cdr_quad |
| Hold, partition alone | no negative slack | pass, +0.096 ns (fast) | sign-off `slack`, cdr_quad |
| Port skew, partition | 0.5 ns from the mean at the port registers | pass, 0.107 ns at slow | sign-off `clocks`, cdr_quad |
| Clock pin slew | 150 ps at typical | pass, 46.2 ps in the partition, 32.7 ps at the top | sign-off `clocks` |
| Setup and hold, top against the partition views | no negative slack | pass, setup +0.348 ns, hold +0.112 ns, both modes | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | pass in both modes at both corners, with the kit's Liberty under `$PDK_ROOT`: setup at func slow partition +0.021 ns, boundary +1.088 ns, top +0.175 ns; hold at func fast partition +0.046 ns, boundary +0.148 ns, top +0.107 ns | `make flat-timing` |
| DRC, LVS, antenna, routing | clean | pass at both levels; the top's antenna check covers the partitions' inputs | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| IR drop, grid | 1.5% a level | partition 0.40%; top 0.34% | sign-off `ir`, `grid` |
| Gate simulation, equivalence, crossings | pass | pass at both levels | sign-off `gatesim`, `equiv`, `crossings` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,482 cycles | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Mutants | 26 of 30, 14 of 20 control | partition 30 of 30, 20 of 20; top 29 of 30, 20 of 20; the top's survivor is proved to change nothing in its unit (R-7) | sign-off `mutants` |
| Coverage | 90% lines and branches | partition 100%, 98.4%; top 99.5%, 98.3% | sign-off `coverage`, in CI |
| Partition size | about 31,400 cells (locked limit 32,000) | 31,561 synthesized, 39,139 placed and routed | sign-off `size` |
| Outline | at most 1,123,000 um2 (partition), 5,600,000 um2 (top) | 2,891.04 x 388.24 um, 1,122,417 um2; 3,337.92 x 1,666.98 um, 5,564,246 um2 | sign-off `goals` |

What is closed: RTL and bench, with W-1, W-2, W-6, W-7 and W-8 fixed; both levels' whole sign-off runs and
every own check, flat timing included, in one clean build (the twelfth pass); the shift-mode timing of both
levels; the clock-layer rule at both levels; review findings T-1 to T-14 and R-1 to R-7. The false path on the
hold check into the partitions' `rst_n` pins (`constraints/hornby_cdr.func.sdc`) lies inside one clock, and
the reset fanout check (`make check-reset-fanout`, part of `make checks`) proves on the partition's RTL that
with `test_mode` at 0 `rst_n` reaches only the asynchronous resets of the two-flop reset pipeline. The
netlists are not checked this way.

What is open:
- W-5 in release 1.3. Its fix, release 1.4, is not signed off (see above). In release 1.3 the search missed
  the 1% seeding accuracy on one seed of four at 18,477 to 28,452 samples a bit (by up to 1.72%, testbench
  jitter in the reference model).
- In release 1.4 at k = 7, a unit interval below 8 bins, outside the specification's rule for k, misses at
  some rates up to 4.6 bins (testbench jitter) and 5.3 bins (lane vectors' jitter), against 4.5 and 4.0 in
  release 1.3, and a jitter of 8% of the period, beyond the stated tolerance, still misses at k = 7 from
  10,390 samples a bit down.
- The ECO places about 10,700 unchanged cells of the column again (10,661 in the fourteenth pass), not only
  its new ones, and its repair at global routing and the routing step's repair rounds size and move more
  (4 in the third trial's second complete run, two registers among them, by up to 160 um). The re-placed
  unchanged logic of the region is now among the paths that limit setup. Its cone choice rests on simulation, random and corner lanes, which only sign-off's `equiv` check
  proves: random lanes alone missed 101 changed registers in the first complete run.
- The ECO's results depend on the environment's strings, as every stage of the flow does: two runs of the
  import that differed only in those gave -0.67 and -0.87 ns at placement. They depend on the folder and on
  the stage script's text too: at one commit a copy of the tree and the fourteenth pass placed the region
  differently (-0.682 and -1.004 ns at global routing), and so did the fourteenth pass at two commits that
  changed only later steps of the script. The frozen levels repeated exactly across two clean checkouts
  (thirteenth and fourteenth passes). The `[frozen]` except list must name exactly the cells that moved, so
  it holds only for a build that repeats the run it was written from.
- The ECO's import times the new logic wrongly in its own session (+0.20 ns where the same database read in
  a new session gave -2.67 ns); the cause was not found, and the repair now runs in a session of its own.
  The import's timing-driven placement still runs in that session.
- The except list's self-test (`selftest-frozen-except`, part of `make checks-selftest`) has not run: it
  needs the ECO's final database and a fragment written from the same run.
- An earlier mutation draw of the patched RTL had a second survivor (95), an SRAM read enabled in idle cycles
  that no output shows (finding U-5); no proof was run for it. The present draw sets it aside by the tool's
  rule. The ninth bit of a run's bin was taken out of the patch as unused at k = 7 by reasoning, not by a
  proof (finding U-6).
- The top's mutation survivor 32 (bit 11 of the lower-limit sum of lane 0's first candidate) stays a
  survivor. No input can tell it from the design: the lead limit check proves that the phase detector with
  the inversion equals the RTL, for every input and state. No bench assertion shows it, since the bench
  sees the ports only.

Weaknesses:
- The trunk stage's router lays short TopMetal1 runs off the layer's tracks beside the top's column of clock
  buffers (x = 3,060.00 um), where the tracks lie closer than the layer's width and spacing allow. The trunk
  stage routes such trunks again against the held trunks, which kept the spacing in both trials, but the runs
  come back, trunks routed again in one session are not held against each other, and only sign-off judges
  their spacing (T-11). The twelfth pass kept one such run, and sign-off's `routing` and `drc` passed with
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
- The top's routing stage still puts a diode beside each cell input that a partition output drives, a rule
  written when the partition's abstract had no diffusion area. The abstract now has it, so those diodes are
  not needed. The rule was kept in release 1.3, since changing it routes the top again.
- OpenROAD's `check_antennas` reads the partition pins' gate and diffusion areas but not their metal and cut
  areas, so the top's ratios at those pins count the top's wires only. The block's abstract counts the top's
  own wires and not the partitions'.
- The hand-off SDC picks each clock's reference register in plain OpenSTA, which counts the SRAMs' and the
  partitions' clock pins into the mean arrival. OpenROAD does not, and would pick other registers, with port
  delays up to 2.6 ps apart.
- The top's survivor R-6 is caught only by a core reset while `clk_core` is stopped in test mode, which the
  interface specification now states (finding U-4).
- A clean build repeats exactly only on one machine image, with the same tool versions, `PATH` and
  `PDK_ROOT`, since these stay in the flow's fixed environment. A clean build of commit 1aee443 on another
  machine gave other figures (partition setup +0.183 ns, top +0.404 ns), though it passed.
- The partition's flat setup slack is +0.021 ns (twelfth pass), where sign-off's own run of the partition
  reads +0.109 ns. The margin in the flat view is thin.
- The ECO step's driver buffers are placed by rule, not judged by the repair. Only the extraction after the
  reroute judges them.
- The trunk stage relies on router behaviour that is not documented (run record Clock trunk layers).
- Sign-off's drop at the top takes each partition as one node near its centre, and the feed points at the
  strap ends as ideal sources.
- The thirteenth pass's own checks, hand-off and release runs had not run when this was written.

The integration notes (`doc/integration.rst`) still give the eleventh pass's figures, and the release 1.3
top's drop with the feed at the strap ends (power and IR runs on the twelfth pass's build). Their generator and
`make worst-paths` now read the ECO'd top, and both are to be run on the release 1.4 build.

## Building

The project needs the open-source EDA tools of the machine image (Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from it is sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the top's bench, coverage and mutants through `signoff`, the partition through global placement with its checks, both levels' early sign-off runs, and the documents |
| `make place-cdr_quad`, `make place-hornby_cdr` | synthesis, floorplan, power grid, scan stitching and placement of a level; the top is floorplanned once the partition's routed views exist |
| `make abstract-cdr_quad` | the partition's LEF and timing views from its placement, for slow, typical and fast corners (CI's early run of the top) |
| `make final-LEVEL`, `make views-LEVEL` | clock tree, routing, ECO, fill and GDS of a level, and its routed views, one corner a session |
| `make handoff` | each level's GDS, LEF with antenna data, Liberty and SPEF at three corners, netlists, plain SDC by mode and corner (each timed against the constraints), scan chains, rule reports and a manifest, in `build/handoff/LEVEL/`, from the final results as they stand |
| `make signoff` | both levels to GDS and views, a whole sign-off run of each, then `make checks` and `make flat-timing`; it goes on past a failed run or check and fails at its end |
| `make ir-corners` | the top's power and drop at the typical and fast corners, beside the slow corner of its sign-off run |
| `make worst-paths WORST_PATHS_RUN=NAME` | `runs/worst_paths.txt` from the sign-off runs of one build |
| `make checks`, `make checks-selftest`, `make flat-timing` | the project's own checks, each on its planted fault, and flat timing across the hierarchy |
| `make integration-figures FIGURES_BUILD=DIR` | the measured figures of the integration notes, printed from the reports of one build folder; fails on a report or value that is missing or cannot be read |

Each OpenROAD stage runs through `scripts/fixed_env.sh`, which turns address-space randomization off with
`setarch` (util-linux) and keeps only the flow's own variables, so that a stage repeats exactly at a given
`NUM_THREADS` (8 for every recorded build). `.ci/run` installs what CI needs and runs `make ci`. Results go to
`build/`, which is never committed.

The search ECO on the routed top of release 1.3 (`flow/eco.mk`, `flow/hornby_cdr/eco_search.tcl`,
`flow/hornby_cdr/eco_synth.tcl`, `scripts/eco_cones.py`, `scripts/eco_frozen_except.py`,
`eco/search_runs.patch`, `signoff/hornby_cdr_eco.toml`, `signoff/hornby_cdr_eco.frozen.toml` and
`designs/hornby_cdr_eco.json`) stays in the tree, outside the build and CI, since both levels are now laid
out from `rtl/`, which holds its change. `make` does not include `flow/eco.mk`. The scripts run at commit
39083f7 (run records Search ECO on the frozen top and Fourteenth pass).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `eco/` | the search ECO's patch against release 1.3, kept with the ECO's scripts and not used by the build |
| `tb/`, `tests/cases/` | the top-level bench and the vectors that `model/gen_cases.py` generates |
| `model/` | the reference model of the lane and the search engine, and the channel generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `Makefile` | the Tcl flow and its helpers |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface reference (`interface.rst`), the design review table and the integration notes (`integration.rst`) |
| `runs/` | run records, the runs table and layout pictures |
