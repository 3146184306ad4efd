# Hornby-CDR

Hornby-CDR is the baud-rate estimation and clock-recovery block of a 16-channel oscilloscope acquisition
ASIC, on IHP SG13G2 at 133 MHz. Each of 16 lanes finds edges in its channel's 16-sample words, keeps a
histogram of edge-to-edge intervals in its own two-port SRAM, and recovers up to four bits a word with a
digital loop (an NCO with a proportional-integral filter). A rate search engine at the top reads one lane's
histogram at a time, estimates the unit interval from the peaks and seeds that lane's loop. Configuration
and status travel as packets on two 32-bit valid/ready streams. The block is four `cdr_quad` partitions of
four lanes and four SRAMs each, under the top `hornby_cdr`.

![Routed partition cdr_quad: four SRAMs on the north edge under the reserved band](runs/cdr_quad_route.png)

The picture is the routed partition of the eighteenth pass (runs/eighteenth_pass.rst), which reproduced the
seventeenth pass's partition from the same stage inputs.

## Status

**Release 1.4 is signed off in the eighteenth pass, one clean build of both levels (stage inputs of commit 04f3e70, records of commit 52a6427).** Its
`make -j2 signoff` gave SIGNOFF PASS for `cdr_quad` (29 checks) and `hornby_cdr` (30 checks), and every
own check passed, flat timing, the clock layers and the starting utilization included (56.4% at the top's
global placement against 56%, within the specification's 3 points). `signoff run --release` gave SIGNOFF PASS
at both levels with the locked limits compared. Both levels are laid out from `rtl/`, which holds the search
change that release 1.3 left open as weakness W-5, the fixes of faults V-1 to V-4, the weighted fit of
finding X-1 and the peak rules of findings X-4 and X-5 (design review, sections Faults found by verification
from the specification and Review of release 1.4). Release 1.4 adds, against release 1.3:
- the search's peaks as runs of bins wherever a lane's first window peak lies at bin 8 or above, at every k,
  with five-bin windows below; a run starts above a quarter of `SEARCH_THRESHOLD`, ends at the larger of that
  and a sixteenth of its largest bin, counts only with a bin above the threshold, and is left out when cut by
  bin 255 after another peak (W-5, X-4, X-5). Its fit takes one peak a multiple with each weighted four times
  the one below it, and its tolerance is doubled across two unit intervals or more (V-2, X-1). Software
  should place the unit interval at 9 to 25 bins, or at 8 to 25 bins at k = 0. In the reference model, every
  1% of the period across that rule at every k with 100 seeds a rate, 253,200 of 253,200 seeds lie within 1%
  under the three stated jitters (worst 0.84%), and at k = 7 from 10,000 samples a bit to the slowest rate
  33,600 of 33,600 do (worst 0.39%); 32,000 of 32,000 do at the rule's lower end with 1,000 seeds a rate
  (worst 0.85%). The worst rescan is 6,899 cycles (limit 8,000);
- a `RESCAN_DONE` that a control reset cuts or finds waiting is sent after the `RESET` packet (V-1);
- `STATUS` shows the lock detector cleared in the cycle that the specification gives for an alignment (V-3);
- documents that close the gaps and false statements found by verifying from them (X-2 among them);
- a partition 2,836.32 um long instead of 2,891.04 um, so that the top's column holds its logic near the
  specified starting utilization, with the die unchanged.

The eighteenth pass (run record Eighteenth pass) built both levels at 8 threads in one clone that started
empty at commit 52bcc5f. The partition was built and signed off there first; the clone was then brought
forward with `git pull`, and `make` ran again only the top's stages, whose inputs had changed, while the
partition's stage hashes stayed equal. The top was laid out at commit 66d483e, failed sign-off `electrical`
(eight clock tree buffers driving 16 leaf buffers against 8), and was laid out again from its clock step at
commit 04f3e70 with the fix. The top's figures were recorded from a `--record` run on that build
(commit 52a6427), and `make -j2 signoff` at 04f3e70, with those records pulled into the clone before the
top's run began, then passed as above. On the same build `make handoff`,
`make ir-corners`, `make worst-paths`, `make integration-figures` and `make checks-selftest` ran
(hand-off SDC timed as the constraints in all 12 level, mode and corner runs, the top's drop 0.46% at
the typical corner and 0.39% at the fast one, 203 integration figures with no FAIL line, and each of the 20
self-tests failing on its planted fault). `signoff lock` gave LOCK PASS. `signoff/pending` is empty.

The nineteenth pass (run record Nineteenth pass) built both levels again in a clone that started empty at
commit c044cd4, with release 1.4's stage inputs, and ran `make -j2 signoff` at commit 82b7ac3, whose bench
adds the checks of design review findings X-6 and X-7: a write of every read-write field as all ones, read
back, and search settings written while a rescan runs. Both levels gave SIGNOFF PASS (29 and 30 checks, the
top's gate simulations of all 12 runs on both netlists included), every own check passed, and every recorded
figure equals the eighteenth pass's. `signoff run --release` passed at both levels (30 and 31 checks) and
`signoff lock` gave LOCK PASS. The RTL is unchanged.

**Closed: release 1.3, signed off at both levels from a clean build.** In the twelfth pass, a clean-checkout
`make -j2 signoff` of commit 530130d (runs/twelfth_pass.rst) ended with status 0. `cdr_quad` passed 29
sign-off checks and `hornby_cdr` 30. Every own check passed: scan shift, four-state, floorplan, padding,
bands, clock layers, keep-out, flat timing, current density, the clocks' utilization, skew and insertion
delay, the reset fanout, the scan tie-offs and the lead limit. In the same build `make handoff` wrote and
checked the hand-off views, `make checks-selftest` saw each of its 17 self-tests fail on its planted fault,
and `signoff run --release` gave SIGNOFF PASS at both levels with the locked limits compared. `signoff lock`
gave LOCK PASS. At release 1.3 `signoff/pending` was empty. The targets table below gives the eighteenth pass's
figures.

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
| 1.4 | 52a6427, which adds the eighteenth pass's records; its RTL, bench, constraints and flow are those of 04f3e70 | eighteenth pass: SIGNOFF PASS at both levels in `make signoff`, with `--release`; nineteenth pass: the same at 82b7ac3, with the bench of a058d90 | current |
| 1.3 | cf45920, which adds the twelfth pass's records; its RTL, bench, constraints and flow are those of 530130d | twelfth pass, clean checkout of 530130d: SIGNOFF PASS at both levels, with `--release` | replaced by 1.4 |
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

`make ci` (`.ci/run`) passed on a fresh clone of commit 355053a with an empty HOME, in about 35 minutes
(nineteenth pass), and earlier on one of cf45920 (release 1.3). CI of the present commits runs the top's bench, coverage and mutants on `rtl/`;
its result for the landing is in the project's CI record, not here.

**RTL freeze: declared at commit 8702a9b.** Later RTL changes each name their reason (a report, a review
finding or a failing test) in their commit: the phase detector's select (W-6), the bit sampler in the packer
stage (the timing report), the search's spacing test (W-1), the core reset mask (W-2), and for release 1.4
the search's runs at k = 7 (W-5, U-1), its fit and tolerance (V-2), the owed `RESCAN_DONE` (V-1), the lock
mask of `STATUS` (V-3), the fit's weights (X-1) and the search's peak rules at every k (X-4, X-5).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition alone | no negative slack, every mode and corner | pass, +0.214 ns (func, slow) | sign-off `slack`, cdr_quad |
| Hold, partition alone | no negative slack | pass, +0.098 ns (fast) | sign-off `slack`, cdr_quad |
| Port skew, partition | 0.5 ns from the mean at the port registers | pass, 0.191 ns at typical | sign-off `clocks`, cdr_quad |
| Clock pin slew | 150 ps at typical | pass, 41.8 ps in the partition, 32.9 ps at the top | sign-off `clocks` |
| Setup and hold, top against the partition views | no negative slack | pass: setup +0.368 ns at func slow, hold +0.090 ns | sign-off `slack`, hornby_cdr |
| Flat timing across the hierarchy | no negative slack | pass: setup at func slow in the partitions +0.140 ns, boundary +0.587 ns, top +0.209 ns; hold at func fast +0.052, +0.155, +0.082 ns; shift mode passes | `make flat-timing` |
| DRC, LVS, antenna, routing | clean | pass at both levels | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Electrical (slew, load, fanout, port buffers) | within limits | pass at both levels | sign-off `electrical` |
| IR drop, grid | 1.5% a level | partition 0.33%; top 0.56%, fed at the west and east ends of its TopMetal2 straps | sign-off `ir`, `grid` |
| Gate simulation, equivalence, crossings | pass | pass at both levels | sign-off `gatesim`, `equiv`, `crossings` |
| Full rescan of 16 lanes | at most 8,000 cycles | 4,949 cycles (worst case 6,899 by the specification's count) | bench run `workload` |
| Output latency | at most 8 cycles | 6 cycles | bench runs `workload`, `lanes` |
| Seed error of the slow channels | at most 1% | 0.024% | bench run `search`, sign-off `goals`, hornby_cdr |
| Mutants | 26 of 30, 14 of 20 control | partition 30 of 30, 20 of 20; top 28 of 30, 20 of 20; survivor 32 is proved to change nothing in its unit (R-7), and survivor 25 differs only for a `rst_core_n` pulse shorter than specified | sign-off `mutants` (top: bench of commit a058d90; partition: eighteenth pass) |
| Coverage | 90% lines and branches | partition 100%, 98.4%; top 99.5%, 98.5% | sign-off `coverage`, in CI |
| Partition size | about 31,400 cells (locked limit 32,000) | 31,507 synthesized, 38,720 placed and routed | sign-off `size` |
| Outline | at most 1,123,000 um2 (partition), 5,600,000 um2 (top) | 2,836.32 x 388.24 um, 1,101,172 um2; 3,337.92 x 1,666.98 um, 5,564,246 um2 | sign-off `goals` |
| Starting utilization | 52% in partitions, 56% at the top, within 3 points | 52.7% and 56.4% at global placement | own floorplan check |

What is closed: RTL and bench, with W-1, W-2, W-5 to W-8, V-1 to V-4, X-1, X-4 and X-5 fixed, and the bench's gaps X-6 and X-7 (a `SEARCH_THRESHOLD` write that drops bit 15, and search settings that follow their registers during a rescan) closed by tests that fail on each fault; release 1.4,
signed off by `make signoff` and `--release` of both levels in the eighteenth pass; flat timing across the
hierarchy and the starting utilization of both levels; the shift-mode timing of both levels; the clock-layer
rule at both levels; review findings T-1 to T-14, R-1 to R-7 and U-1 to U-4. The false path on the hold check
into the partitions' `rst_n` pins (`constraints/hornby_cdr.func.sdc`) lies inside one clock, and the reset
fanout check (`make check-reset-fanout`, part of `make checks`) proves on the partition's RTL that with
`test_mode` at 0 `rst_n` reaches only the asynchronous resets of the two-flop reset pipeline. The netlists
are not checked this way.

What is open:
- Below the rule for k the seeding misses at some rates: at 8 to 9 bins for k = 1 to 7, one seed in 33,600
  at 8.2 bins (k = 4) lies 1.02% short in the reference model, and on a 0.05-bin grid with 40 seeds a rate
  misses reach 5.8 bins (testbench jitter, k = 7), 5.4 bins (lane vectors' jitter) and 7.2 bins (uniform 1%).
- The top's mutation survivor 25 swaps the bypass of the reset synchronizer of the `RESCAN_DONE` departure
  toggle. It differs from the design only after a `rst_core_n` pulse shorter than the five `clk_ctrl` cycles
  that the interface specification requires, for which nothing is specified, so no bench case exists. No
  proof was run.
- The top's mutation survivor 32 (bit 11 of the lower-limit sum of lane 0's first candidate) stays a
  survivor. No input can tell it from the design: the lead limit check proves that the phase detector with
  the inversion equals the RTL, for every input and state. No bench assertion shows it, since the bench
  sees the ports only.
- Survivor 21 of an earlier draw (bit 68 of the peak buffer's first bank) is caught by a bench case whose
  last spacing sits in its buffer slot for exactly one cycle; a change in the estimate unit's schedule can
  make the case miss it again. A survivor that keeps the histogram SRAM's read enabled in idle cycles (finding
  U-5, mutant 95 of the present draw in `u_quad3` lane 1) is set aside by the tool's rule, without proof.
- `STATUS` masks the lock register with `word_aligned` rather than clearing it in the alignment cycle, so
  while a lane stays disabled after an alignment its lock register and window hold their old values, which
  only a rising enable clears. No output shows them (`rec_lock` is held at 0 while the lane is disabled).

Weaknesses:
- The trunk stage's router lays short TopMetal1 runs off the layer's tracks beside the top's column of clock
  buffers (x = 3,060.00 um), where the tracks lie closer than the layer's width and spacing allow. The trunk
  stage routes such trunks again against the held trunks, which kept the spacing in both trials, but the runs
  come back, trunks routed again in one session are not held against each other, and only sign-off judges
  their spacing (T-11). The twelfth pass kept one such run, and sign-off's `routing` and `drc` passed with
  it.
- The trunk stage routes marked trunks again in up to 12 rounds; a trunk still marked after the last round is
  routed again by the ECO step without the trunk stage's obstructions below the trunk layers, so it can leave
  those layers (the clock-layer check catches that). Sign-off is the only check of their spacing after it.
- The top's clock step splits a tree buffer with more than 8 loads into groups behind new buffers placed at
  each group's middle, since the tree builder places no buffer on branches shorter than 250 um. The split
  buffers' places and the skew they add are judged only by the repair after the tree and by sign-off.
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
- Flat timing reads the partition's internal setup worse than sign-off's own run of the partition (+0.140
  against +0.214 ns in the seventeenth pass, -0.162 against +0.056 ns in the sixteenth). Sign-off's timer
  reads the flow platform's copy of the cell Liberty (revision 0.1.3), while the flow and the flat check read
  the kit's in `$PDK_ROOT` (revision 0.1.4); the same path's data delay is 6.61 ns in sign-off and 6.81 ns in
  the flow (run record Sixteenth pass). How much of the difference each file makes was not measured.
- The ECO step's driver buffers are placed by rule, not judged by the repair. Only the extraction after the
  reroute judges them.
- The trunk stage relies on router behaviour that is not documented (run record Clock trunk layers).
- Sign-off's drop at the top takes each partition as one node near its centre, and the feed points at the
  strap ends as ideal sources.
- The flow's timing moves by several tenths of a nanosecond with small changes elsewhere. In the seventeenth
  pass's top trials the worst path moved by up to 1.2 ns between runs whose logic barely differed, and three
  changes of the partition moved its worst path rather than closing it (run records Fifteenth pass to
  Seventeenth pass). Synthesis maps each level in one abc run whose area recovery relaxes every path to the
  slowest one (7.26 ns in abc's own model at the top).
- The top's clock step, where legalization finds no site within the default search, legalizes again with up to
  600 um of displacement, and its ECO keeps registers at their size. The retry did not act in the
  seventeenth pass's clean build, which had the wider column; in a trial it moved one cell 502.5 um.
- The top's second ECO round can end worse than it began (sixteenth pass: -0.410 to -1.022 ns, by upsizing
  the loads of a single-size cell); the flow then keeps the first round's result, and the second round's reports
  then describe the discarded database.
- Where legalization with the unchanged cells held finds no room, the top legalizes every cell; it did so
  after the clock tree of the fifteenth pass (max displacement 21.5 um).
- The ECO step's reroute of trunks with markers has no scripted repair on a routed database: the trunk stage's
  routine, applied there, lost the wires of 27,567 nets (run record Seventeenth pass).

The integration notes (`doc/integration.rst`) give the eighteenth pass's figures, printed by
`make integration-figures` from its build, and its top's drop at each corner (`make ir-corners`).

## Building

The project needs the open-source EDA tools of the machine image (Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from it is sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the top's bench, coverage and mutants through `signoff`, the partition through global placement with its checks, both levels' early sign-off runs, and the documents |
| `make place-cdr_quad`, `make place-hornby_cdr` | synthesis, floorplan, power grid, scan stitching and placement of a level; the top is floorplanned once the partition's routed views exist |
| `make abstract-cdr_quad` | the partition's LEF and timing views from its placement, for slow, typical and fast corners (CI's early run of the top) |
| `make final-LEVEL`, `make views-LEVEL` | clock tree, routing, repair rounds, fill and GDS of a level, and its routed views, one corner a session |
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
