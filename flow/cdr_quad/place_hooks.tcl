# each lane's loop (edge slots, phase detector, filter and NCO) is first placed in a box under its SRAM, and
# the boxes are then taken away so that the placer spreads the loops from there for routability; placed
# alone, each lane spread along the strip, and held in its box, the loops overflowed at global routing
# (run records Lane placement trials and Lane loop placement)
set loop_units {u_slots u_phase u_filter u_nco}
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

# only registers keep their scope in their names, so each unnamed cell takes the labels of the registers
# in its fan-in and fan-out cones
proc cone_labels {block} {
    set touched [dict create]
    set sources [dict create]
    foreach inst [$block getInsts] {
        if {[is_boundary $inst]} {
            dict lappend sources [loop_label $inst] $inst
        }
    }
    dict for {label insts} $sources {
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

    # cells on a port's net stay shared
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

# a box a loop, as tall as the rows below the SRAM's halo and as wide as the loop's cells need at the box
# density, centred under the lane's SRAM
proc before_global_placement {} {
    global loop_density
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set touched [cone_labels $block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set label [loop_label $inst]
        if {![string match loop* $label]} {
            if {![dict exists $touched [$inst getName]]} {
                continue
            }
            set labels [dict keys [dict get $touched [$inst getName]]]
            if {[llength $labels] != 1 || ![string match loop* [lindex $labels 0]]} {
                continue
            }
            set label [lindex $labels 0]
        }
        dict lappend members $label $inst
    }

    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend srams [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
    set srams [lsort -real -index 0 $srams]
    set bottom [expr {double([$core yMin]) / $dbu}]
    dict for {label insts} $members {
        set area 0.0
        foreach inst $insts {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        lassign [lindex $srams [string range $label 4 end]] centre sram_bottom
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

# with every cell in a group, the timing-driven placer's repair buffers find no region, so none are kept
proc global_placement_drive {} {
    return {-routability_driven -timing_driven -keep_resize_below_overflow 0}
}

# a second placement from where the first left the cells, without its initial placement and without boxes
proc after_global_placement {} {
    global place_density
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region != "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
    global_placement -skip_initial_place -density [placement_density $place_density] -routability_driven \
        -timing_driven -pad_left 1 -pad_right 1
}
