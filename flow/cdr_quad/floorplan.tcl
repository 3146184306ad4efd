source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/cdr_quad/setup.tcl

read_views slow
read_verilog $::env(BUILD)/1_synth.v
link_design $design
read_constraints

# one tie cell per load, then drop what abc buffered
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        lappend srams [$inst getName]
    }
}
# hierarchical names sort in lane order
set srams [lsort -dictionary $srams]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
lassign $sram_halo halo_x halo_y

# for each pitch in range, the strip width that makes the die twice as wide as tall, with the top's column
# east of four strips; the smallest pitch whose width keeps the utilization at or below the target wins, because
# ties and padding put the figure at global placement above this estimate
set sram_blocked [expr {[llength $srams] * ($sram_width + 2 * $halo_x) * ($sram_height + $halo_y)}]
set row_width [expr {[llength $srams] * ($sram_width + 2 * $halo_x)}]
set best {}
for {set units [lindex $pitch_units 0]} {$units <= [lindex $pitch_units 1]} {incr units} {
    set pitch [expr {$units * $pitch_unit}]
    set rows [expr {int(($pitch - $channel - 2 * $core_inset_y) / $row_height)}]
    set height [expr {$rows * $row_height}]
    set top_height [expr {4 * $pitch - $channel + 2 * $top_margin}]
    set width [expr {$die_aspect * $top_height - $column_estimate - 2 * $core_inset_x}]
    if {$width < $row_width} {
        continue
    }
    set free [expr {$width * $height - $sram_blocked}]
    set fill [expr {[std_cell_area 0] / $free}]
    set best [list $pitch $rows $width $fill]
    if {$fill <= $utilization} {
        break
    }
}
lassign $best strip_pitch rows core_width fill
set strip_height [expr {$strip_pitch - $channel}]
set core_height [expr {$rows * $row_height}]
puts [format "strip pitch %.2f um, utilization %.1f%% against %.0f%%" $strip_pitch [expr {100 * $fill}] [expr {100 * $utilization}]]

# die width a multiple of 9.12 um keeps Metal2 and TopMetal1 tracks in phase at the top
set die_width [expr {ceil(($core_width + 2 * $core_inset_x) / 9.12) * 9.12}]
set core_top [expr {$core_inset_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $strip_height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] $core_top]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um" $die_width $strip_height [expr {$die_width - 2 * $core_inset_x}] $core_height]

source $::env(FLOW)/lib/tracks.tcl

# srams along the north edge, one centred over each lane, pins facing down
set lane_width [expr {($die_width - 2 * $core_inset_x) / [llength $srams]}]
set sram_y [expr {$core_top - $sram_height}]
set lane 0
foreach name $srams {
    set x [expr {$core_inset_x + ($lane + 0.5) * $lane_width - $sram_width / 2}]
    set x [expr {round($x / 0.48) * 0.48}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation R0
    incr lane
}
check_macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# reserved Metal5 band over the sram row, a quarter of the strip pitch
set band [band_at [expr {round($sram_y * $dbu)}] [expr {round($strip_pitch * $dbu)}]]
reserve_bands [list $band]
report_bands $::env(BUILD)/reports/bands.txt
lassign $band band_bottom band_top
puts [format "band %.2f to %.2f um" [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]

# pins: samples west in lane order, everything else east
set samples {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend samples "smp_data\[$bit\]"
}
set_io_pin_constraint -pin_names $samples -region left:* -group -order
set third [expr {$strip_height / 3}]
set_io_pin_constraint -pin_names [get_ports {rec_*}] -region right:[expr {2 * $third}]-$strip_height
set_io_pin_constraint -pin_names [get_ports {cfg_*}] -region right:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [get_ports {hs_* clk_core rst_n scan_* test_mode}] -region right:0-$third
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_stage 2_floorplan.odb
report_stage floorplan
