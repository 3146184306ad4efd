source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/hornby_cdr/setup.tcl

read_views slow
read_verilog $::env(BUILD)/1_synth.v
link_design $design
read_constraints

repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]
remove_buffers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# partitions in stacking order, u_quad0 at the south
set quads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened} {
        lappend quads [$inst getName]
    }
}
set quads [lsort -dictionary $quads]
set strip [[$block findInst [lindex $quads 0]] getMaster]
set strip_width [expr {double([$strip getWidth]) / $dbu}]
set strip_height [expr {double([$strip getHeight]) / $dbu}]
set strip_pitch [expr {$strip_height + $channel}]

# the die is twice as wide as tall, and the top's own cells fill what the buffer column and the strips
# leave east of them; the partition's outline was sized for a column at the target utilization
set core_height [expr {ceil(([llength $quads] * $strip_pitch - $channel) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $die_margin}]
set die_width [expr {round(2 * $die_height / 9.12) * 9.12}]
set core_inset_x 9.12
# the strips' origin stays on a multiple of 9.12 um (19 sites, 4 TopMetal1 pitches), so that every level's
# tracks are in phase
set strip_left [expr {ceil(($core_inset_x + $buffer_column + $column_gap) / 9.12 - 1e-6) * 9.12}]
set column_width [expr {$die_width - $core_inset_x - $strip_left - $strip_width - $column_gap}]
set keepout_in_core [expr {($keepout - $core_inset_x) * ($keepout - $die_margin)}]
puts [format "top column utilization %.1f%% against %.0f%%" \
    [expr {100 * [std_cell_area 0] / ($column_width * $core_height - $keepout_in_core)}] [expr {100 * $utilization}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $die_margin [expr {$die_width - $core_inset_x}] [expr {$die_margin + $core_height}]]
puts [format "die %.2f x %.2f um, column %.2f um wide, strips %.2f x %.2f um at a pitch of %.2f um" \
    $die_width $die_height $column_width $strip_width $strip_height $strip_pitch]

source $::env(FLOW)/lib/tracks.tcl

# strips stacked on the row and track grids, east of the sample buffer column
set q 0
foreach name $quads {
    place_macro -macro_name $name -location [list $strip_left [expr {$die_margin + $q * $strip_pitch}]] -orientation R0
    incr q
}
check_macros

# keep-out at the north-east corner: no cells, no Metal1 to Metal4
set keepout_box [list [expr {round(($die_width - $keepout) * $dbu)}] [expr {round(($die_height - $keepout) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# channels and the gap to the column stay free of cells
cut_rows -halo_width_x $column_gap -halo_width_y [expr {$channel / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [lindex $keepout_box 0] || [$box yMax] <= [lindex $keepout_box 1]} {
        continue
    }
    set site [$row getSite]
    set sites [expr {([lindex $keepout_box 0] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# reserved Metal5 bands, one per pitch, where each partition has its own over the sram row
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(BUILD_ROOT)/[lindex $hardened 0]/2_floorplan.odb
foreach obstruction [[[$partition_db getChip] getBlock] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == "Metal5"} {
        set band_offset [$box yMin]
        set band_size [expr {[$box yMax] - [$box yMin]}]
    }
}
odb::dbDatabase_destroy $partition_db
set bands {}
for {set q 0} {$q < [llength $quads]} {incr q} {
    set bottom [expr {round(($die_margin + $q * $strip_pitch) * $dbu) + $band_offset}]
    lappend bands [list $bottom [expr {$bottom + $band_size}]]
}

# the partitions' bands hold a quarter of the pitch, which falls a few tracks short of a quarter of the die,
# so the rest is reserved along the north edge, where there are no rows, pins or partition wires
set bands [reserve_bands $bands]
report_bands $::env(BUILD)/reports/bands.txt

# the buffer column has no rows under a band, since their followpins could not reach TopMetal1 there
set buffer_right [expr {round(($strip_left - $column_gap) * $dbu)}]
set buffer_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $buffer_right} {
        continue
    }
    set covered 0
    foreach band $bands {
        if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
            set covered 1
        }
    }
    if {$covered} {
        odb::dbRow_destroy $row
    } else {
        incr buffer_rows
    }
}
puts "buffer column: $buffer_rows rows"

# the buffer column holds the sample port buffers alone: a soft blockage keeps the global placer out of it,
# while legalization still places the port buffers there. Without it the placer once moved 149 of the
# partitions' configuration and handshake cells there, 2.9 mm from their pins
set column_blockage [odb::dbBlockage_create $block [expr {round($core_inset_x * $dbu)}] [expr {round($die_margin * $dbu)}] \
    $buffer_right [expr {round(($die_margin + $core_height) * $dbu)}]]
$column_blockage setSoft

# samples enter each strip straight from the west ports at its own pins' heights
set q 0
foreach name $quads {
    set origin [expr {$die_margin + $q * $strip_pitch}]
    for {set bit 0} {$bit < 64} {incr bit} {
        set mterm [$strip findMTerm "smp_data\[$bit\]"]
        set box [[lindex [$mterm getMPins] 0] getBBox]
        set y [expr {$origin + double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        place_pin -pin_name "smp_data\[[expr {64 * $q + $bit}]\]" -layer Metal3 -location [list 0 $y] \
            -pin_size {0.6 0.3} -force_to_die_boundary
    }
    incr q
}

# recovered bits leave east level with their partition's own pins, so they cross the column straight;
# those of the northern partition would lie beside the keep-out and move down just below it
set rec_limit [expr {round(($die_height - $keepout - 5) * $dbu)}]
set tracks [metal5_tracks]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach name $quads {
    set inst [$block findInst $name]
    set origin [lindex [$inst getOrigin] 1]
    set heights [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match rec_* [[$iterm getMTerm] getName]] || $net == "NULL"} {
            continue
        }
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        foreach bterm [$net getBTerms] {
            dict set heights [$bterm getName] [expr {$origin + ([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set highest [tcl::mathfunc::max {*}[dict values $heights]]
    set shift 0
    if {$highest > $rec_limit} {
        set shift [expr {int(ceil(double($highest - $rec_limit) / $track_pitch)) * $track_pitch}]
    }
    dict for {port y} $heights {
        place_pin -pin_name $port -layer Metal3 -location [list $die_width [expr {double($y - $shift) / $dbu}]] \
            -pin_size {0.6 0.3} -force_to_die_boundary
    }
    puts [format "%s: %d recovered bit ports %.2f to %.2f um" $name [dict size $heights] \
        [expr {double([tcl::mathfunc::min {*}[dict values $heights]] - $shift) / $dbu}] [expr {double($highest - $shift) / $dbu}]]
}

# streams, clocks, resets and scan south under the column
set column_left [expr {$strip_left + $strip_width + $column_gap}]
set_io_pin_constraint -pin_names [get_ports {cmd_* sts_* clk_* rst_* scan_* test_mode}] \
    -region bottom:$column_left-[expr {$die_width - 5}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_stage 2_floorplan.odb
report_stage floorplan
