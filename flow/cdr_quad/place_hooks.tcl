# partition placement hooks: each lane's logic is held in a column under its sram during global placement
# (plan: Floorplan), so that its one-cycle loops (NCO, phase detector and filter, histogram read-modify-write)
# stay within the column; the logic that the lanes share is free

# only registers keep the lane's scope in their names, so the unnamed logic joins a lane when the registers in
# its fan-in and fan-out cones belong to that lane and to no other
proc lane_of {inst} {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
        return $lane
    }
    return shared
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] != "NULL"}]
}

# clock, reset and scan pins carry no lane data
proc data_pin {iterm} {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND CLOCK}} {
        return 0
    }
    return [expr {[[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD GATE}}]
}

proc lane_labels {block} {
    set touched [dict create]
    set sources [dict create]
    foreach inst [$block getInsts] {
        if {[is_boundary $inst]} {
            dict lappend sources [lane_of $inst] $inst
        }
    }
    dict for {label insts} $sources {
        # forward from the registers' outputs, then back from their data inputs
        foreach direction {forward backward} {
            set queue $insts
            set seen [dict create]
            while {[llength $queue] > 0} {
                set next {}
                foreach inst $queue {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
                            continue
                        }
                        if {$direction == "forward" && [$iterm isOutputSignal]} {
                            set reached [$net getITerms]
                        } elseif {$direction == "backward" && [$iterm isInputSignal] && [data_pin $iterm]} {
                            set reached [$net getITerms]
                        } else {
                            continue
                        }
                        foreach other $reached {
                            if {($direction == "forward") == [$other isOutputSignal]} {
                                continue
                            }
                            set cell [$other getInst]
                            set name [$cell getName]
                            if {[is_boundary $cell] || [dict exists $seen $name]} {
                                continue
                            }
                            dict set seen $name 1
                            dict set touched $name $label 1
                            lappend next $cell
                        }
                    }
                }
                set queue $next
            }
        }
    }
    # cells on a port's net count as shared logic
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set touched [[$iterm getInst] getName] shared 1
        }
    }
    return $touched
}

# one region a lane column, between the midpoints of neighbouring srams, with channels between the columns for
# the shared logic, a free strip at the west edge for the sample port buffers and one at the east edge for the
# port registers
set lane_channel 30.0
set sample_column 20.0
set port_column 120.0

proc before_global_placement {} {
    global lane_channel sample_column port_column
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend centres [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        }
    }
    set centres [lmap item [lsort -real -index 1 $centres] {lindex $item 1}]
    set lanes [llength $centres]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_right [expr {double([$core xMax]) / $dbu}]
    set groups {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$lane == 0} {
            set left [expr {$core_left + $sample_column}]
        } else {
            set left [expr {([lindex $centres $lane-1] + [lindex $centres $lane]) / 2 + $lane_channel / 2}]
        }
        if {$lane == $lanes - 1} {
            set right [expr {$core_right - $port_column}]
        } else {
            set right [expr {([lindex $centres $lane] + [lindex $centres $lane+1]) / 2 - $lane_channel / 2}]
        }
        set region [odb::dbRegion_create $block lane$lane]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
        lappend groups [odb::dbGroup_create $region lane$lane]
        puts [format "region lane%d %.2f to %.2f um" $lane $left $right]
    }
    set touched [lane_labels $block]
    set members [lrepeat $lanes 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set lane [lane_of $inst]
        if {$lane == "shared"} {
            if {![dict exists $touched [$inst getName]]} {
                continue
            }
            set labels [lsearch -all -inline -not [dict keys [dict get $touched [$inst getName]]] shared]
            if {[llength $labels] != 1} {
                continue
            }
            set lane [lindex $labels 0]
        }
        [lindex $groups $lane] addInst $inst
        lset members $lane [expr {[lindex $members $lane] + 1}]
    }
    puts "lane region members: $members"

    # the global placer cannot spread ungrouped cells between regions, so for that step the rest of the logic
    # joins a region over the whole core
    set count 0
    if {![info exists ::env(PLACE_SHARED_FREE)]} {
        set shared_region [odb::dbRegion_create $block shared]
        odb::dbBox_create $shared_region [$core xMin] [$core yMin] [$core xMax] [$core yMax]
        set shared [odb::dbGroup_create $shared_region shared]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst getGroup] == "NULL"} {
                $shared addInst $inst
                incr count
            }
        }
    }
    puts "shared logic: $count cells"
}

# the regions serve only the global placer: the legalizer places a group's cells afresh across its region, so
# the lanes stay where the global placer put them and the groups go
proc after_global_placement {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region != "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
}

# the timing-driven placer's virtual repair buffers join no region
proc global_placement_drive {} {
    if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN)} {
        return {-routability_driven -timing_driven -keep_resize_below_overflow 0}
    }
    return {-routability_driven}
}

# experiment: each lane's loop (edge slots, phase detector, filter, NCO) alone in a box under its sram
set loop_units {u_slots u_phase u_filter u_nco}
if {[info exists ::env(PLACE_LOOP_BITS)]} {
    lappend loop_units u_bits
}
set loop_density 0.55

proc loop_label {inst} {
    global loop_units
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.(u_[a-z]+)} [$inst getName] -> lane unit]} {
        if {$unit in $loop_units} {
            return loop$lane
        }
        return lane$lane
    }
    return shared
}

proc before_global_placement_loops {} {
    global loop_density
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    rename lane_of lane_of_saved
    rename loop_label lane_of
    set touched [lane_labels $block]
    rename lane_of loop_label
    rename lane_of_saved lane_of
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set label [loop_label $inst]
        if {$label == "shared" || [string match lane* $label]} {
            if {![dict exists $touched [$inst getName]]} {
                continue
            }
            set labels [dict keys [dict get $touched [$inst getName]]]
            set loops [lsearch -all -inline $labels loop*]
            if {[llength $loops] != 1} {
                continue
            }
            set label [lindex $loops 0]
            if {[info exists ::env(PLACE_LOOP_BITS)]} {
                if {[llength [lsearch -all -inline -not $labels lane[string range $label 4 end]]] != 1} {
                    continue
                }
            } elseif {[llength $labels] != 1} {
                continue
            }
        }
        if {![string match loop* $label]} {
            continue
        }
        dict lappend members $label $inst
    }
    set centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
    set centres [lsort -real -index 0 $centres]
    set bottom [expr {double([$core yMin]) / $dbu}]
    dict for {label insts} $members {
        set lane [string range $label 4 end]
        set area 0.0
        foreach inst $insts {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        lassign [lindex $centres $lane] centre sram_bottom
        set height [expr {$sram_bottom - 20.0 - $bottom}]
        set width [expr {$area / $loop_density / $height}]
        set region [odb::dbRegion_create $block $label]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round(($centre - $width / 2) * $dbu)}] [$core yMin] \
            [expr {round(($centre + $width / 2) * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
        set group [odb::dbGroup_create $region $label]
        foreach inst $insts {
            $group addInst $inst
        }
        puts [format "region %s: %d cells, %.0f um2, %.1f x %.1f um" $label [llength $insts] $area $width $height]
    }
}
if {[info exists ::env(PLACE_LOOP_CLUSTER)]} {
    rename before_global_placement {}
    rename before_global_placement_loops before_global_placement
}
