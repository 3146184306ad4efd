# clock nets above the last buffer level: the net of a clock port, and every clock net with a clock buffer,
# inverter or clock gate among its loads; nets that reach only register, SRAM or partition clock pins are leaves
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] != "CLOCK"} {
            continue
        }
        set trunk 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                set trunk 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_cell_input $iterm]} {
                set trunk 1
            }
        }
        if {$trunk} {
            lappend trunks $net
        }
    }
    return $trunks
}

proc is_clock_cell_input {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    if {[$master findMTerm GCLK] != "NULL"} {
        return [expr {[[$iterm getMTerm] getName] == "CLK"}]
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] == "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] == "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

# guides taken off nets that the detailed router must not route, since it stops at the guides of a special
# net, and put back afterwards
proc stash_guides {nets} {
    set guides {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            odb::dbGuide_destroy $guide
        }
    }
    return $guides
}

proc restore_guides {guides} {
    foreach guide $guides {
        lassign $guide net layer via x0 y0 x1 y1 congested connected jumper
        set restored [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $restored setIsConnectedToTerm $connected
        $restored setIsJumper $jumper
    }
}

# the detailed router keeps the special wires of special nets as they are, while it rips up and moves regular
# wires even with wire type FIXED or dont_touch; a held net gets its routing copied into special wires, and
# its own wire is detached until release, since the router destroys the regular wire of a special net
proc hold_nets {nets} {
    set ::held_guides [stash_guides $nets]
    set ::held_wires {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire == "NULL"} {
            error "hold_nets: [$net getName] has no wires"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set item [$shape cget -shape]
                if {[$item isVia]} {
                    set point [$shape cget -point]
                    set via [$item getTechVia]
                    if {$via == "NULL"} {
                        set via [$item getVia]
                    }
                    odb::dbSBox_create $swire $via [$point x] [$point y] NONE
                } else {
                    set box [$item getBox]
                    odb::dbSBox_create $swire [$item getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        # the path iterator leaves out the router's minimum-area patches, which held signal nets then
        # shorted in the fourth pass; the decoder gives each patch's layer and point, the raw entries its
        # offsets (an opcode of 14, then three operands)
        set offsets {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 31) == 14} {
                lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
            }
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set patches 0
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                lassign [lindex $offsets $patches] x0 y0 x1 y1
                odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}] NONE
                incr patches
            }
        }
        if {$patches != [llength $offsets]} {
            error "hold_nets: [$net getName] has [llength $offsets] patches, $patches decoded"
        }
        $wire detach
        dict set ::held_wires $net $wire
        $net setSpecial
    }
}

proc release_nets {nets} {
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] != "NULL"} {
            error "release_nets: [$net getName] was given new wires while held"
        }
        [dict get $::held_wires $net] attach $net
    }
    restore_guides $::held_guides
}

# one window for each pin of a trunk net, its outline grown by the pin access distance; where two windows
# overlap, both are cut back from the middle of the gap between their pins, so that a strip of obstruction
# keeps a wire from joining the two pins below the trunk layers
proc pin_access_windows {trunks margin strip} {
    set pins {}
    foreach net $trunks {
        foreach terminal [concat [$net getITerms] [$net getBTerms]] {
            set box [$terminal getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set windows [lmap pin $pins {
        lassign $pin x0 y0 x1 y1
        list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]
    set count [llength $pins]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $windows $i] ax0 ay0 ax1 ay1
            lassign [lindex $windows $j] bx0 by0 bx1 by1
            if {$ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} {
                continue
            }
            lassign [lindex $pins $i] px0 py0 px1 py1
            lassign [lindex $pins $j] qx0 qy0 qx1 qy1
            set gap_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
            set gap_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
            if {$gap_x <= 0 && $gap_y <= 0} {
                continue
            }
            if {$gap_x >= $gap_y} {
                if {$px1 <= $qx0} {
                    set middle [expr {($px1 + $qx0) / 2}]
                    set ax1 [expr {min($ax1, $middle - $strip / 2)}]
                    set bx0 [expr {max($bx0, $middle + $strip / 2)}]
                } else {
                    set middle [expr {($qx1 + $px0) / 2}]
                    set bx1 [expr {min($bx1, $middle - $strip / 2)}]
                    set ax0 [expr {max($ax0, $middle + $strip / 2)}]
                }
            } else {
                if {$py1 <= $qy0} {
                    set middle [expr {($py1 + $qy0) / 2}]
                    set ay1 [expr {min($ay1, $middle - $strip / 2)}]
                    set by0 [expr {max($by0, $middle + $strip / 2)}]
                } else {
                    set middle [expr {($qy1 + $py0) / 2}]
                    set by1 [expr {min($by1, $middle - $strip / 2)}]
                    set ay0 [expr {max($ay0, $middle + $strip / 2)}]
                }
            }
            lset windows $i [list $ax0 $ay0 $ax1 $ay1]
            lset windows $j [list $bx0 $by0 $bx1 $by1]
        }
    }
    return $windows
}

# the die less the windows, as rectangles in vertical slabs
proc outside_windows {windows} {
    set die [[ord::get_db_block] getDieArea]
    set xs [list [$die xMin] [$die xMax]]
    foreach window $windows {
        lappend xs [lindex $window 0] [lindex $window 2]
    }
    set xs [lsort -integer -unique $xs]
    set rects {}
    set open {}
    set open_x 0
    set gaps_before {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        if {$x0 < [$die xMin] || $x1 > [$die xMax]} {
            continue
        }
        set spans {}
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$wx0 <= $x0 && $wx1 >= $x1} {
                lappend spans [list $wy0 $wy1]
            }
        }
        set gaps {}
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} {
                lappend gaps [list $y $y0]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < [$die yMax]} {
            lappend gaps [list $y [$die yMax]]
        }
        if {$gaps != $gaps_before} {
            foreach gap $gaps_before {
                lappend rects [list $open_x [lindex $gap 0] $x0 [lindex $gap 1]]
            }
            set gaps_before $gaps
            set open_x $x0
        }
    }
    foreach gap $gaps_before {
        lappend rects [list $open_x [lindex $gap 0] [$die xMax] [lindex $gap 1]]
    }
    return $rects
}

# the given trunks alone, with the layers below the trunk layers closed outside their pin access windows, so
# the router can reach each pin by its via stack and nothing more. Every other net that is not held already
# is made special without guides, which hides it from the router. The router reads the nets once per
# session, so this is the first detailed routing of its session, and the other nets are routed in the next.
proc route_clock_trunks {trunks low_layers margin report} {
    set block [ord::get_db_block]
    foreach net $trunks {
        dict set is_trunk $net 1
    }
    set hidden {}
    foreach net [$block getNets] {
        if {![dict exists $is_trunk $net] && ![$net isSpecial]} {
            lappend hidden $net
        }
    }
    set guides [stash_guides $hidden]
    foreach net $hidden {
        $net setSpecial
    }

    # the obstructions get the minimum width for their spacing, since the kit's wide-metal spacing of
    # 0.6 um would leave too little of a window for the via stack
    set strip [[[ord::get_db_tech] findLayer [lindex $low_layers 0]] getWidth]
    set rects [outside_windows [pin_access_windows $trunks $margin $strip]]
    set obstructions {}
    foreach name $low_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach rect $rects {
            set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
            $obstruction setEffectiveWidth [$layer getWidth]
            lappend obstructions $obstruction
        }
    }
    puts "clock trunks: [llength $trunks] nets, [llength $rects] obstructions on each of $low_layers"
    detailed_route -output_drc $::env(BUILD)/reports/$report -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }

    restore_guides $guides
    foreach net $hidden {
        $net clearSpecial
    }

    # the access points of this session cover the trunk pins only, and the router of the next session
    # crashed writing its own over them (signal 11 in dbITerm::setAccessPoint), so they go
    set pin_access {}
    foreach inst [$block getInsts] {
        dict set pin_access [$inst getPinAccessIdx] 1
        $inst setPinAccessIdx -1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $pin_access] {
                if {$index >= 0} {
                    $master clearPinAccess $index
                }
            }
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

# placement blockages over the obstructions of the lowest trunk layer, which at the top are the reserved
# Metal5 bands. A trunk pin beneath one has no via up to the trunk layers within its pin access, and the
# router then runs the layer below out to the band's edge, as it did from two diodes of clk_core.
proc block_trunk_layer_obstructions {layer} {
    set block [ord::get_db_block]
    set blockages {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == $layer} {
            lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $blockages
}

# trunk pins that overlap an obstruction of the lowest trunk layer
proc trunk_pins_under_obstructions {trunks layer} {
    set obstructions {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == $layer} {
            lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pins {}
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach obstruction $obstructions {
                lassign $obstruction x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    break
                }
            }
        }
    }
    return $pins
}

# trunks with a wire or via below the trunk layers that lies outside the pin access of their own pins, as the
# clock-layer check counts them; the router can take another trunk pin's window for a short jog
proc trunk_detours {trunks bottom margin} {
    set detours {}
    foreach net $trunks {
        set areas {}
        foreach terminal [concat [$net getITerms] [$net getBTerms]] {
            set box [$terminal getBBox]
            lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin [$net getWire]
        set outside 0
        while {!$outside && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set item [$shape cget -shape]
                if {[$item isVia]} {
                    set via [$item getTechVia]
                    if {$via == "NULL"} {
                        set via [$item getVia]
                    }
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$item getTechLayer] getRoutingLevel]
                }
                if {$level == 0 || $level >= $bottom} {
                    continue
                }
                set box [$item getBox]
                set inside 0
                foreach area $areas {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    set outside 1
                    break
                }
            }
        }
        if {$outside} {
            lappend detours $net
        }
    }
    return $detours
}

# trunks with a run on one of the given layers that lies off the layer's tracks, in the layer's own direction.
# The router lays such runs beside the pins of the top's column buffers (TopMetal1 at x = 3,060.00 um, between
# the tracks at 3,059.12 and 3,061.40 um), and in the seventh pass one of them lay 1.52 um from another trunk
# routed in the same session, where the layer needs 1.64 um, with no marker from the router
proc trunks_off_track {trunks layer_names} {
    set block [ord::get_db_block]
    set on_track {}
    foreach name $layer_names {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid [$block findTrackGrid $layer]
        if {$grid == "NULL"} {
            error "trunks_off_track: no tracks on $name"
        }
        set vertical [expr {[$layer getDirection] == "VERTICAL"}]
        set coordinates [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set tracks {}
        foreach coordinate $coordinates {
            dict set tracks $coordinate 1
        }
        dict set on_track $layer [list $vertical $tracks]
    }
    set off {}
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire == "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        set found 0
        while {!$found && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set item [$shape cget -shape]
                if {[$item isVia]} {
                    continue
                }
                set layer [$item getTechLayer]
                if {![dict exists $on_track $layer]} {
                    continue
                }
                lassign [dict get $on_track $layer] vertical tracks
                set box [$item getBox]
                if {$vertical && [$box dy] > [$box dx]} {
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                } elseif {!$vertical && [$box dx] > [$box dy]} {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    continue
                }
                if {![dict exists $tracks $centre]} {
                    puts "clock trunks: [$net getName] runs on [$layer getName] off its tracks at\
                        [expr {$vertical ? "x" : "y"}] = [format %.2f [expr {1.0 * $centre / [$block getDbUnitsPerMicron]}]] um"
                    set found 1
                    break
                }
            }
        }
        if {$found} {
            lappend off $net
        }
    }
    return $off
}

# trunks that a report of the detailed router names in its markers
proc trunks_named_in {trunks report} {
    if {![file exists $report]} {
        error "no report $report of the detailed router"
    }
    set in [open $report]
    set names {}
    foreach name [regexp -all -inline {net:(\S+)} [read $in]] {
        dict set names $name 1
    }
    close $in
    set named {}
    foreach net $trunks {
        if {[dict exists $names [$net getName]]} {
            lappend named $net
        }
    }
    return $named
}

# whether a pin of the net lies within the distance of a pin of one of the other nets
proc pins_near {net others distance} {
    set boxes [lmap terminal [concat [$net getITerms] [$net getBTerms]] {$terminal getBBox}]
    foreach other $others {
        foreach terminal [concat [$other getITerms] [$other getBTerms]] {
            set b [$terminal getBBox]
            foreach a $boxes {
                set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
                set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
                if {$dx < $distance && $dy < $distance} {
                    return 1
                }
            }
        }
    }
    return 0
}
