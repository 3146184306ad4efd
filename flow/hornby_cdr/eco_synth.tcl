# the search ECO's synthesis: the frozen synthesis script with one change, read and run from its own text.
# Its second synth call leaves out synth's own technology-free ABC pass (-noabc). That pass has no delay
# target and rebuilds the parallel-prefix adders as rippling chains: in the ECO's third trial the path from
# run_total through the 27-bit sum into peak_moment took 35 gates and 4.65 ns before wires (slow corner, no
# wire load), and after placement and global routing it missed setup by 0.47 ns with its gates sized up.
# Without the pass the same path takes 21 gates and 2.99 ns. The kit mapping that follows is unchanged. The
# two syntheses name 15 registers of the command parser differently, which the cone import pairs by function,
# so that no register outside the patch's modules counts as changed
set script $::env(FLOW)/synth.tcl
set in [open $script]
set text [read $in]
close $in
set frozen {synth -top $design -extra-map $adders -run fine:check}
set count 0
for {set at [string first $frozen $text]} {$at >= 0} {set at [string first $frozen $text [expr {$at + 1}]]} {
    incr count
}
if {$count != 1} {
    error "eco_synth: $script has $count lines '$frozen', not one"
}
eval [string map [list $frozen "$frozen -noabc"] $text]
