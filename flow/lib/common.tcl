source $::env(FLOW)/lib/rules.tcl

proc read_views {corner {lefs 1}} {
    global macros
    set_thread_count $::env(NUM_THREADS)
    if {$lefs} {
        foreach file [kit_lefs $macros] {
            read_lef $file
        }
    }
    foreach file [kit_liberty $corner $macros] {
        read_liberty $file
    }
    foreach view [abstract_views $corner] {
        if {[string match *.lef $view]} {
            if {$lefs} {
                read_lef $view
            }
        } else {
            read_liberty $view
        }
    }
}

# views of hardened blocks that this level instantiates
proc abstract_views {corner} {
    global hardened
    set views {}
    if {![info exists hardened]} {
        return $views
    }
    foreach block $hardened {
        lappend views $::env(BUILD_ROOT)/$block/$block.lef $::env(BUILD_ROOT)/$block/${block}_$corner.lib
    }
    return $views
}

# rectangles of a box less the given holes, in database units
proc subtract_boxes {box holes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
        foreach x [list $hole_x0 $hole_x1] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $hole_y0 $hole_y1] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]

    # runs of grid cells outside every hole, slab by slab
    set pieces {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set start {}
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set covered 0
            foreach hole $holes {
                lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
                if {$hole_x0 <= $left && $right <= $hole_x1 && $hole_y0 <= $bottom && $top <= $hole_y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered && $start == ""} {
                set start $left
            } elseif {$covered && $start != ""} {
                lappend pieces [list $start $bottom $left $top]
                set start {}
            }
        }
        if {$start != ""} {
            lappend pieces [list $start $bottom $x1 $top]
        }
    }

    # slabs of equal width joined again
    set merged {}
    foreach piece [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pieces]]] {
        set last [lindex $merged end]
        if {$last != "" && [lindex $last 0] == [lindex $piece 0] && [lindex $last 2] == [lindex $piece 2]
                && [lindex $last 3] == [lindex $piece 1]} {
            lset merged end 3 [lindex $piece 3]
        } else {
            lappend merged $piece
        }
    }
    return [lsort -integer -index 1 $merged]
}

proc microns {values dbu} {
    return [lmap value $values {expr {$value % $dbu ? double($value) / $dbu : $value / $dbu}}]
}

# the block's abstract: pins, supply pins and an obstruction over each layer that it uses, with the floorplan's
# own blockages left open, since the reserved bands and the keep-out are there for the level above; the
# keep-out, with no cells and no Metal1 to Metal4, also lies outside the block's overlap outline. The pins'
# antenna model comes from the database that the session read, since only OpenROAD's Python reads it whole
proc write_block_lef {file database} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    write_abstract_lef -bloat_occupied_layers $file.bloat
    set in [open $file.bloat]
    set text [read $in]
    close $in
    file delete $file.bloat
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        error "abstract: no obstructions in the abstract of [$block getName]"
    }

    # the top leaves its bands and keep-out open for the chip's routing; a partition's band stays an
    # obstruction, since the level above must not route there either
    set openings {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {![info exists ::hardened] && $layer in {Metal5 Via4 TopVia1}} {
            continue
        }
        dict lappend openings $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set keepouts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$blockage isSoft] && [dict exists $openings Metal1] && $rect in [dict get $openings Metal1]} {
            lappend keepouts $rect
        }
    }

    set lines [list "  OBS"]
    set die [$block getDieArea]
    if {$keepouts != {}} {
        lappend lines "    LAYER OVERLAP ;"
        foreach piece [subtract_boxes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $keepouts] {
            lappend lines "     RECT  [microns $piece $dbu] ;"
        }
    }
    set old [string range $text [lindex $section 0] [lindex $section 1]]
    foreach {-> layer rect} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+([-0-9. ]+?) ;} $old] {
        set box [lmap value $rect {expr {round($value * $dbu)}}]
        set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
        lappend lines "    LAYER $layer ;"
        foreach piece [subtract_boxes $box $holes] {
            lappend lines "     RECT  [microns $piece $dbu] ;"
        }
    }
    lappend lines "  END"
    set out [open $file w]
    puts -nonewline $out [string replace $text [lindex $section 0] [lindex $section 1] "\n[join $lines \n]\n"]
    close $out
    puts "abstract: $file, [dict size $openings] layers with openings, [llength $keepouts] keep-outs"
    puts [exec [info nameofexecutable] -python -no_splash -exit scripts/lef_antenna.py $database $file 2>@1]
}

# a constraint that matches nothing is an error
proc read_constraints {} {
    tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
    puts $sdc_log
    if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $sdc_log unmatched]} {
        error "constraints: $unmatched"
    }
    source $::env(FLOW)/lib/rc.tcl

    # the repair limit stays out of the timing views, whose pins the level above checks against their own limits
    if {[info exists ::max_slew] && ![info exists ::timing_view]} {
        set_max_transition $::max_slew [current_design]
    }
}

proc open_stage {odb} {
    read_db $::env(BUILD)/$odb
    read_views slow 0
    read_constraints
}

proc write_stage {odb} {
    write_db $::env(BUILD)/$odb
}

# tie cells can be left out: most of them tie scan inputs that stitching frees again
proc std_cell_area {{ties 1}} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {!$ties && [string match sg13g2_tie* [$master getName]]} {
            continue
        }
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    return [expr {$area / 1e6}]
}

# macros inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend placed $inst
    }
    puts "macros: [llength $placed] placed legally"
}

# every supply pin on its net, and each net passes the grid check
proc check_supplies {args} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

proc row_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    return $area
}

# utilization counts the rows, which leave out macros, halos and keep-outs
proc report_stage {stage} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr count
        }
    }
    set cells [std_cell_area]
    set report $::env(BUILD)/reports/$stage.txt
    set out [open $report w]
    puts $out "stage $stage"
    puts $out [format "std_cells %d" $count]
    puts $out [format "std_cell_area_um2 %.0f" $cells]
    puts $out [format "row_area_um2 %.0f" [row_area]]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $cells / [row_area]}]]
    puts $out [format "wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
    puts $out [format "tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
    close $out
    puts [exec cat $report]
}

proc check_unconstrained {} {
    tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
    if {[string trim $unconstrained] != ""} {
        puts $unconstrained
        error "unconstrained endpoints"
    }
}

# the target density leaves some room above the padded cell area
proc placement_density {floor} {
    set block [ord::get_db_block]
    set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth])}]
    set dbu [$block getDbUnitsPerMicron]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set width [$master getWidth]
        if {[$master getName] in $::padded_masters} {
            set width [expr {$width + 2 * $site}]
        }
        set area [expr {$area + double($width) * [$master getHeight] / $dbu / $dbu}]
    }
    set density [expr {$area / [row_area] + 0.06}]
    if {$density < $floor} {
        set density $floor
    }
    puts [format "placement density %.3f" $density]
    return $density
}

# repair_timing can string dozens of rebuffer cells on a side path and then fail on it, so runs of at least
# the given length are taken out again before the next pass; shorter runs are kept, as they repeat long wires.
# A run goes on through a rebuffer whose output drives exactly one other rebuffer, whatever else it drives:
# in the fifteenth pass a run of 41 on the partition's phase error path fed a side load from each cell and
# cost 4.5 ns
proc next_rebuffer {name} {
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    set next {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $load]]
        if {[string match rebuffer* $cell]} {
            lappend next $cell
        }
    }
    if {[llength $next] == 1} {
        return [lindex $next 0]
    }
    return ""
}

proc remove_buffer_chains {length} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} {
            continue
        }
        # start at the head of a run: no rebuffer continues its run into it
        set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
        if {$driver != ""} {
            set driver_cell [get_full_name [get_cells -of_objects $driver]]
            if {[string match rebuffer* $driver_cell] && [next_rebuffer $driver_cell] == $name} {
                continue
            }
        }
        set run [list $name]
        for {set next [next_rebuffer $name]} {$next != "" && [lsearch -exact $run $next] < 0} \
                {set next [next_rebuffer $next]} {
            lappend run $next
        }
        if {[llength $run] >= $length} {
            lappend names {*}$run
        }
    }
    puts "rebuffer runs: [llength $names] cells removed"
    # remove_buffers with no names strips every buffer, the clock tree too
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}

# each placed cell's master, so that a later legalization can tell new and resized cells from the rest
# clock pins of registers on port paths; scan, test, reset and clock ports are held or bounded in the
# functional mode, so they are left out
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(scan_|test_mode|rst|clk_)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set pins {}
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set inst [[$path pin] instance]
        if {[$inst is_leaf] && [get_pins -quiet [get_full_name $inst]/CLK] != ""} {
            dict set pins [get_full_name $inst]/CLK 1
        }
    }
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_property $path startpoint]] 1
    }
    return $pins
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] == "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

# only cells added or resized since the given snapshot move; legalizing every cell after a repair
# moved cells on the worst paths by tens of microns
proc legalize_changed {masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] == [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_rule_padding
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "legalized with [llength $held] cells held"
}
