yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/$level/setup.tcl

set liberty [kit_liberty slow $macros]
set abc_script $build/abc.script
set clock_ps [expr {int($::env(CLOCK_PERIOD) * 1000)}]

# kit cells and macros as black boxes
foreach file $liberty {
    read_liberty -lib -overwrite $file
}

# design
foreach file [lsort $::env(RTL_FILES)] {
    read_verilog -defer -sv $file
}
# hardened blocks become black boxes before the check, so what lies inside them need not resolve here
hierarchy -top $design
foreach module $blackboxes {
    blackbox $module
}
hierarchy -check -top $design

# parallel-prefix carry chains for adders and comparators
set adders +/choices/kogge-stone.v
synth -top $design -flatten -extra-map $adders -run :fine
# a level may leave out synth's technology-free abc pass, which has no delay target and rebuilds the
# parallel-prefix sums as ripple chains
set fine_args {}
if {[info exists fine_without_abc] && $fine_without_abc} {
    lappend fine_args -noabc
}
synth -top $design -extra-map $adders -run fine:check {*}$fine_args
chformal -remove
delete t:\$print

# keep register names from the RTL
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# every flop becomes a scan flop with an active-low asynchronous reset
dfflegalize -cell \$_DFF_PN0_ 01
set map [open $build/scan_map.v w]
puts $map {module \$_DFF_PN0_ (input D, input C, input R, output Q);
    sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(R), .SCD(1'b0), .SCE(1'b0), .Q(Q));
endmodule}
close $map
techmap -map $build/scan_map.v
opt
setundef -zero

# abc maps for delay; its default script gives slow logic on this kit
set script [open $abc_script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constraints
set abc_args [list -script $abc_script -constr $build/abc.constr -D $clock_ps]
foreach file $liberty {
    lappend abc_args -liberty $file
}
foreach cell [kit_dont_use] {
    lappend abc_args -dont_use $cell
}
abc {*}$abc_args

splitnets
opt_clean -purge

# scan enable on every flop, scan data tied low until stitching
set flops [tee -q -s result.string select -list t:sg13g2_sdfrbpq_1]
yosys cd $design
foreach flop [split [string trim $flops] "\n"] {
    set name [string range $flop [expr {[string first / $flop] + 1}] end]
    connect -port $name SCE scan_en
}
yosys cd

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $build/reports/synth_check.txt check -mapped -assert
set stat_args {}
foreach file $liberty {
    lappend stat_args -liberty $file
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
