source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/lib/trunks.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

set step $::env(ROUTE_STEP)
set_thread_count $::env(NUM_THREADS)
read_db [dict get [list import $::env(BUILD_ROOT)/$design/final.odb repair $::env(BUILD)/2_import_placed.odb \
    trunks $::env(BUILD)/2_import.odb trunks_again $::env(BUILD)/2_trunks.odb route $::env(BUILD)/2_trunks_again.odb release $::env(BUILD)/9_eco.odb] $step]
define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat [kit_liberty $corner $macros] [lsearch -all -inline [abstract_views $corner] *.lib]] {
        read_liberty -corner $corner $file
    }
}
# the placement step's repair limit, which the import's repair of the new logic applies
set eco_max_slew $::max_slew
unset -nocomplain ::max_slew
set ::clock_tree_built 1
read_constraints
set_dont_use [kit_dont_use]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst == "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# a net whose pins change loses its wires, and is named in the report of rerouted nets
proc touch {net} {
    if {$net != "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old == $net} {
        return
    }
    if {$old != "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_inst {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst == "NULL"} {
        error "eco: cannot create $name of $master"
    }
    dict set ::added_cells $name 1
    return $inst
}

# a tie cell of its own for each constant pin, placed by its load
proc tie_net {value} {
    set master [dict get {0 sg13g2_tielo 1 sg13g2_tiehi} $value]
    set index [incr ::ties]
    set tie [new_inst $master eco_tie_$index]
    set net [odb::dbNet_create [ord::get_db_block] eco_tie_net_$index]
    [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]] connect $net
    return $net
}

# a reference of the patch: a net of the copied cones, a cell's output pin, a port or a constant
proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net == "NULL"} {
                if {![string match eco_net_* $name]} {
                    error "eco: no net $name in the layout"
                }
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        cell {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net == "NULL"} {
                set net [odb::dbNet_create $block eco_q_[incr ::q_nets]]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
                error "eco: no net on port $name"
            }
            return [$bterm getNet]
        }
        const {
            return [tie_net $name]
        }
    }
    error "eco: unknown reference $reference"
}

# the chain from a scan input: each scan flop whose SCD the previous output reaches, through buffers only
proc trace_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set chain {}
    set seen {}
    while {1} {
        set next {}
        set nets [list $net]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin == "SCD"} {
                    lappend next $inst
                } elseif {[is_clock_cell_input $iterm] && [[$inst getMaster] getType] != "CORE_ANTENNACELL"} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "eco: [llength $next] scan flops follow [expr {[llength $chain] ? [[lindex $chain end] getName] : $port}]"
        }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} {
            error "eco: chain from $port loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend chain $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $chain
}

proc flop_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "eco: [$inst getName] has [llength $clocks] clocks"
    }
    return [get_full_name $clocks]
}

# a synchronizer's first stage takes D from a tie cell or from a flop of another clock
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net == "NULL" || [set driver [$net getFirstOutput]] == "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return 1
    }
    if {[[$source getMaster] findMTerm SCD] != "NULL" && [flop_clock $source] != [flop_clock $inst]} {
        return 1
    }
    return 0
}

# cells whose outputs drive no cell input and no port are taken out, until none is left; antenna diodes on
# such a net go with it
proc sweep_dead_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] != "CORE"} {
                continue
            }
            set outputs 0
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net == "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    set used 1
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
                        set used 1
                    }
                }
            }
            if {$outputs && !$used} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} {
            break
        }
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    touch $net
                    if {[$iterm isOutputSignal]} {
                        lappend nets $net
                    }
                }
            }
            dict set ::removed_cells [$inst getName] [[$inst getMaster] getName]
            dict unset ::added_cells [$inst getName]
            odb::dbInst_destroy $inst
            incr removed
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set diode [$iterm getInst]
                    if {[[$diode getMaster] getType] == "CORE_ANTENNACELL"} {
                        dict set ::removed_cells [$diode getName] [[$diode getMaster] getName]
                        odb::dbInst_destroy $diode
                        incr removed
                    }
                }
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return $removed
}

proc added_insts {} {
    return [lmap name [dict keys $::added_cells] {[ord::get_db_block] findInst $name}]
}

# The new logic lands in the column's region where the changed units sit. Set into the gaps of the frozen
# layout with every unchanged cell held (run record Search ECO, second trial), it missed setup by 4.5 to 6.3 ns and by
# about 32 ns once the repair's buffers were legalized: the column is filled to 70 to 90% of its row area in
# gaps of a few microns, so the cones scattered. The small unchanged cells of the region are therefore placed
# again together with the new cells, by the placer's timing-driven global placement confined to the region,
# with the region's registers, clock cells, ties, diodes and every cell on a port's or a partition pin's net
# held. Each such cell is listed in [frozen]'s except entries of the ECO's configuration with this reason.
# The region's bottom edge: the changed units lie above y = 1,000 um, and the engine's other units down to
# y = 400 um. Once the new cells are in, the region's row area is filled to 85% from y = 1,000 um (more than
# the placer could spread at its density limit), 80% from 700 um and 77% from 400 um; from 700 um the
# legalized repair missed setup by 0.67 and 0.87 ns in two runs, from 400 um it met with 0.17 and 0.20 ns to spare
set eco_region_bottom 400
# the placer's density target in the region, above its filled share; the placer pads every cell by a site on
# each side, which stands for the legalizer's padding of the kit's rule cells and its site grid
set eco_density 0.86
# the setup miss at placement beyond which the stage stops before routing
set eco_placement_setup_limit 0.5

proc region_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set left [$core xMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $middle} {
            set left [expr {min($left, [$box xMin])}]
        }
    }
    set bottom [expr {round($::eco_region_bottom * [$block getDbUnitsPerMicron])}]
    return [list $left $bottom [$core xMax] [$core yMax]]
}

# the unchanged cells that the region's placement moves: plain logic whose box lies in the region, with no
# register, clock net, tie, diode, fill or dont_touch, and no pin on a net of a port or a partition pin
proc region_cells {} {
    set block [ord::get_db_block]
    lassign [region_box] left bottom right top
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] != "CORE" || [$inst getPlacementStatus] != "PLACED"
                || [$inst isDoNotTouch] || [dict exists $::added_cells [$inst getName]]} {
            continue
        }
        if {[$master findMTerm CLK] != "NULL" || [string match "*tie*" [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top} {
            continue
        }
        set plain 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$net getSigType] != "SIGNAL" || [llength [$net getBTerms]]} {
                set plain 0
                break
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} {
                    set plain 0
                    break
                }
            }
            if {!$plain} {
                break
            }
        }
        if {$plain} {
            lappend cells $inst
        }
    }
    return $cells
}

# the cells that are new since a snapshot of names and masters, or have another master
proc changed_since {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] != [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# every placed cell that is neither new, nor one of the region's moved cells, nor one of the given cells is
# locked for the legalizer
proc lock_held {{free {}}} {
    set given {}
    foreach inst $free {
        dict set given [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] in {PLACED FIRM} && ![dict exists $::added_cells $name]
                && ![dict exists $::region_moved $name] && ![dict exists $given $name]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc unlock_held {held} {
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
}

# the new cells and the region's small unchanged cells, placed together in the region
proc place_region {cells} {
    set block [ord::get_db_block]
    set moving [region_cells]
    set ::region_moved {}
    foreach inst $moving {
        dict set ::region_moved [$inst getName] 1
    }
    set report [open $::env(BUILD)/reports/region_cells.txt w]
    puts $report "# the frozen top's cells that the search ECO's region placement moves, written by the import stage"
    foreach name [lsort [dict keys $::region_moved]] {
        puts $report $name
    }
    close $report
    lappend moving {*}$cells
    lassign [region_box] left bottom right top
    set held [lock_held]
    # the region's held cells join its group, so that the placer counts their area in the region's bins
    set region [odb::dbRegion_create $block eco_region]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region eco_group]
    foreach inst $moving {
        $inst setPlacementStatus PLACED
        $group addInst $inst
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] != "LOCKED" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top} {
            $group addInst $inst
        }
    }
    puts [format "eco: %d new and %d unchanged cells placed again in the region x %.1f to %.1f um, y %.1f to %.1f um" \
        [llength $cells] [dict size $::region_moved] {*}[lmap value [list $left $right $bottom $top] {
            expr {double($value) / [$block getDbUnitsPerMicron]}}]]
    # the placer's virtual repair is not kept, since the repair below works on the legal placement
    global_placement -timing_driven -keep_resize_below_overflow 0 -density $::eco_density -pad_left 1 -pad_right 1
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    set_rule_padding
    legalize_within {20 50 200} {} legalize_region.json
    unlock_held $held
    # the moved cells' nets are routed again
    foreach name [dict keys $::region_moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
                touch $net
            }
        }
    }
}

# given cells placed among the region's cells, which the legalizer may shift, with every other cell held
proc legalize_region {cells report} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
    set held [lock_held $cells]
    set_rule_padding
    legalize_within {20 50 200 1000} {} $report
    unlock_held $held
}

# the legalizer at each reach in turn until it places every movable cell; the held cells, locked by the
# caller, are placed again afterwards
proc legalize_within {reaches held report} {
    set report $::env(BUILD)/reports/$report
    foreach reach $reaches {
        file delete $report
        set failed [catch {detailed_placement -max_displacement [list $reach $reach] -report_file_name $report} message]
        if {!$failed} {
            break
        }
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error $message
    }
}

# a net with a new cell or one of the region's moved cells on it
proc on_new_logic {net} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $::added_cells $name] || [dict exists $::region_moved $name]} {
            return 1
        }
    }
    return 0
}

# slew, capacitance, fanout and setup of the new logic, as the placement step repairs them, with every
# unchanged cell untouched: the copied cones come from synthesis unbuffered, and before this repair the
# worst new path missed by 25.9 ns on fanouts of up to 55. Cells that the repair adds count as added, and
# every net that they touch is routed again
proc repair_new_logic {} {
    set block [ord::get_db_block]
    # nets without a new cell on them are held, so that no buffer goes into the frozen layout's own nets, and
    # so are the unchanged cells on held nets only: the repair can size an unchanged cell that drives or
    # loads a new net, since it cannot buffer a net with a held load
    set held_nets {}
    set free {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial]} {
            continue
        }
        if {[on_new_logic $net]} {
            foreach iterm [$net getITerms] {
                dict set free [[$iterm getInst] getName] 1
            }
        } else {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set_max_transition $::eco_max_slew [current_design]
    # registers keep their size: a larger unchanged flop found no row room within 1,000 um (DPL-0036)
    set flops [get_lib_cells */sg13g2_sdf*]
    set_dont_use $flops
    estimate_parasitics -placement
    repair_design -max_wire_length $::max_wire_length
    estimate_parasitics -placement
    # setup repair may buffer a frozen net on a new path, which then goes with the rerouted ones; with the
    # nets held it stopped on connecting to one (ODB-0373)
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set held_nets {}
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
    # the repair strings buffers on side paths: in this stage's trial, 23 to 42 of its buffers stood in chains
    # of one buffer driving the next, at one spot; legalized, they spread out and the worst slack went from
    # +0.04 to -4.66 ns. They are taken out, and the repair runs again without buffering
    set new_buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            dict set new_buffers $inst 1
        }
    }
    set chained {}
    foreach inst [dict keys $new_buffers] {
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [dict exists $new_buffers [lindex $loads 0]]} {
            dict set chained [$inst getName] 1
            dict set chained [[lindex $loads 0] getName] 1
        }
    }
    puts "eco: [dict size $new_buffers] buffers added by the repair, [dict size $chained] of them in chains"
    # remove_buffers with no name strips every buffer, the clock tree's too
    if {[dict size $chained]} {
        remove_buffers {*}[lsort [dict keys $chained]]
        estimate_parasitics -placement
        repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            -skip_buffering -verbose
    }
    # the repair's new and resized cells are legalized among the region's cells, which may shift for them;
    # then sizing alone runs on the legal placement, twice, and its resized cells are legalized again (in the
    # trial this took the worst slack from -0.14 to +0.17 ns)
    legalize_region [changed_since $before] legalize_repair.json
    for {set round 1} {$round <= 2} {incr round} {
        estimate_parasitics -placement
        set sizes {}
        foreach inst [$block getInsts] {
            dict set sizes [$inst getName] [[$inst getMaster] getName]
        }
        repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            -skip_buffering
        legalize_region [changed_since $sizes] legalize_sizing_$round.json
    }
    estimate_parasitics -placement
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    unset_dont_use $flops
    set_dont_use [kit_dont_use]
    set changed [changed_since $before]
    foreach inst $changed {
        if {![dict exists $before [$inst getName]]} {
            dict set ::added_cells [$inst getName] 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                touch $net
            }
        }
    }
    set ::repair_changed [llength $changed]
    puts [format "eco: repair of the new logic changed %d cells, worst setup slack %.3f ns" [llength $changed] \
        [expr {1e9 * [sta::worst_slack_cmd max]}]]
    # routing is judged at placement: a placement that misses setup by more than the routing repair's reach
    # stops here instead of in hours of detailed routing (the thirteenth pass routed such a placement)
    set worst [expr {1e9 * [sta::worst_slack_cmd max]}]
    if {$worst < -$::eco_placement_setup_limit} {
        write_db $::env(BUILD)/2_import_failed.odb
        error [format "eco: the new logic misses setup by %.3f ns at placement, beyond %.1f ns (2_import_failed.odb)" \
            [expr {-$worst}] $::eco_placement_setup_limit]
    }
}

# lists of names that one step of the stage hands to the next, a name a line after a comment line
proc write_names {file comment names} {
    set out [open $::env(BUILD)/reports/$file w]
    puts $out "# $comment, written by the search ECO stage"
    foreach name [lsort $names] {
        puts $out $name
    }
    close $out
}

proc read_names {file} {
    set names {}
    set in [open $::env(BUILD)/reports/$file]
    foreach line [split [read $in] \n] {
        if {$line != "" && ![string match "#*" $line]} {
            dict set names $line 1
        }
    }
    close $in
    return $names
}

# a report's figures, a name and a value a line
proc read_figures {file} {
    set figures {}
    set in [open $::env(BUILD)/reports/$file]
    foreach line [split [read $in] \n] {
        if {[llength $line] >= 2} {
            dict set figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $in
    return $figures
}

if {$step == "import"} {
    set ::touched {}
    set ::added_cells {}
    set ::removed_cells {}
    set ::ties 0
    set ::q_nets 0
    set frozen_cells [llength [$block getInsts]]

    # fill goes, the finish stage puts it back
    remove_fillers

    source $::env(BUILD)/eco_patch.tcl

    # chains as the frozen layout stitched them
    set chains {}
    set chain_clock {}
    set lengths_before {}
    dict for {clock indices} $scan_chains {
        foreach index $indices {
            set chain [trace_chain "scan_in\[$index\]"]
            dict set chains $index $chain
            dict set chain_clock $index $clock
            dict set lengths_before $index [llength $chain]
        }
    }
    puts "eco: chains before: $lengths_before"

    # new registers and copied cones
    set new_registers {}
    foreach entry $eco_added {
        lassign $entry name master pins
        lappend new_registers [new_inst $master $name]
    }
    foreach entry $eco_cells {
        lassign $entry name master pins
        new_inst $master $name
    }
    foreach entry $eco_cells {
        lassign $entry name master pins
        set inst [find_inst $name]
        foreach {pin reference} $pins {
            connect_pin [$inst findITerm $pin] [resolve $reference]
        }
    }
    foreach entry $eco_connections {
        lassign $entry kind name pin reference
        set net [resolve $reference]
        if {$kind == "port"} {
            set bterm [$block findBTerm $name]
            touch [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
            touch $net
        } else {
            connect_pin [[find_inst $name] findITerm $pin] $net
        }
    }

    # removed registers leave their chains; the next flop takes the previous one's output
    set kept_chains {}
    dict for {index chain} $chains {
        set kept {}
        foreach inst $chain {
            if {[lsearch -exact $eco_removed [$inst getName]] < 0} {
                lappend kept $inst
            }
        }
        dict set kept_chains $index $kept
    }
    foreach name $eco_removed {
        set inst [find_inst $name]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        dict set ::removed_cells $name [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
    }

    # a new register starts on a kept bit of its own bus, else on a kept register of its module, and the new
    # gates then settle at the mean of the pins that they connect to
    set location {}
    set anchored {}
    set kept_registers {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [[$inst getMaster] findMTerm SCD] != "NULL"} {
            set name [$inst getName]
            dict lappend kept_registers [regsub {\\\[[0-9]+\\\]_reg$} $name {}] $inst
            dict lappend kept_registers [string range $name 0 [string last . $name]] $inst
        }
    }
    foreach inst [added_insts] {
        dict set location $inst {}
        set name [$inst getName]
        if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
            continue
        }
        set bit 0
        regexp {\\\[([0-9]+)\\\]_reg$} $name -> bit
        foreach key [list [regsub {\\\[[0-9]+\\\]_reg$} $name {}] [string range $name 0 [string last . $name]]] {
            if {[dict exists $kept_registers $key]} {
                set siblings [dict get $kept_registers $key]
                dict set location $inst [centre [lindex $siblings [expr {$bit % [llength $siblings]}]]]
                dict set anchored $inst 1
                break
            }
        }
    }
    for {set round 0} {$round < 10} {incr round} {
        set moved {}
        foreach inst [added_insts] {
            if {[dict exists $anchored $inst]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net == "NULL" || [$net getSigType] ni {SIGNAL}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour == $inst} {
                        continue
                    }
                    if {[dict exists $location $neighbour]} {
                        set point [dict get $location $neighbour]
                    } elseif {[$neighbour isPlaced]} {
                        set point [centre $neighbour]
                    } else {
                        set point {}
                    }
                    if {$point != {}} {
                        lappend xs [lindex $point 0]
                        lappend ys [lindex $point 1]
                    }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
            if {[llength $xs]} {
                dict set moved $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
        dict for {inst point} $moved {
            dict set location $inst $point
        }
    }
    set core [$block getCoreArea]
    foreach inst [added_insts] {
        set point [dict get $location $inst]
        if {$point == {}} {
            set point [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
        }
        $inst setLocation [expr {[lindex $point 0] - [[$inst getMaster] getWidth] / 2}] \
            [expr {[lindex $point 1] - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set swept [sweep_dead_cells]
    puts "eco: [dict size $::added_cells] cells added, $swept dead cells swept"

    place_region [added_insts]

    # clock: each new register joins the nearest leaf net of its clock that has room under the kit's fanout
    # limit of 8, which is also the tree's cluster size; the nets of removed registers are the first found
    set fanout_limit 8
    foreach net [clock_trunk_nets] {
        dict set is_trunk $net 1
    }
    proc load_count {net} {
        set count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
                incr count
            }
        }
        return $count
    }
    set group_insts {}
    foreach entry $eco_donors {
        lassign $entry group names
        set insts {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst != "NULL"} {
                lappend insts $inst
            }
        }
        dict set group_insts $group $insts
    }
    set clock_distances {}
    set unclocked {}
    # the tree's own sink cluster diameter
    set cluster_reach [expr {60 * $dbu}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
        set point [centre $inst]
        set pins [lindex [lsearch -exact -inline -index 0 $eco_added [$inst getName]] 2]
        foreach {pin group} $pins {
            set best {}
            set best_distance 0
            set nearest {}
            set nearest_distance 0
            foreach donor [dict get $group_insts $group] {
                set net [[$donor findITerm $pin] getNet]
                if {$net == "NULL" || ($pin == "CLK" && [dict exists $is_trunk $net])} {
                    continue
                }
                if {$pin == "CLK"} {
                    set driver [$net getFirstOutput]
                    set where [expr {$driver == "NULL" ? [centre $donor] : [centre [$driver getInst]]}]
                } else {
                    set where [centre $donor]
                }
                set span [distance $point $where]
                if {$nearest == {} || $span < $nearest_distance} {
                    set nearest $net
                    set nearest_distance $span
                }
                if {[load_count $net] < $fanout_limit && ($best == {} || $span < $best_distance)} {
                    set best $net
                    set best_distance $span
                }
            }
            if {$pin == "CLK" && ($best == {} || $best_distance > $cluster_reach)} {
                lappend unclocked $inst
                continue
            }
            if {$best == {}} {
                # repair_design buffers the net once the limit is passed
                set best $nearest
                set best_distance $nearest_distance
            }
            connect_pin [$inst findITerm $pin] $best
            if {$pin == "CLK"} {
                lappend clock_distances [expr {double($best_distance) / $dbu}]
            }
        }
    }
    # registers with no leaf net in reach get leaf buffers of their own, in clusters of up to eight within the
    # tree's cluster diameter; each buffer hangs on the trunk of the nearest leaf buffer whose trunk has room,
    # and is kept out of the bands, since its trunk must reach Metal5 and TopMetal1
    set leaf_buffers {}
    set trunks_changed {}
    set leaf_drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] != "CLOCK" || [dict exists $is_trunk $net]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver != "NULL" && [is_clock_cell_input [[$driver getInst] findITerm A]]} {
            lappend leaf_drivers [$driver getInst]
        }
    }
    set waiting [lsort -integer -index 1 [lmap inst $unclocked {list $inst [lindex [centre $inst] 0]}]]
    set waiting [lmap entry $waiting {lindex $entry 0}]
    while {[llength $waiting]} {
        set seed [lindex $waiting 0]
        set members [lsort -integer -index 1 [lmap inst $waiting {list $inst [distance [centre $seed] [centre $inst]]}]]
        set cluster {}
        foreach entry $members {
            if {[llength $cluster] < $fanout_limit && [lindex $entry 1] <= $cluster_reach} {
                lappend cluster [lindex $entry 0]
            }
        }
        set waiting [lmap inst $waiting {expr {[lsearch -exact $cluster $inst] < 0 ? $inst : [continue]}}]
        set xs [lmap inst $cluster {lindex [centre $inst] 0}]
        set ys [lmap inst $cluster {lindex [centre $inst] 1}]
        set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set nearest {}
        foreach driver $leaf_drivers {
            set trunk [[$driver findITerm A] getNet]
            if {[load_count $trunk] >= $fanout_limit} {
                continue
            }
            set span [distance $point [centre $driver]]
            if {$nearest == {} || $span < $nearest_distance} {
                set nearest $driver
                set nearest_distance $span
            }
        }
        if {$nearest == {}} {
            error "eco: no clock trunk has room for another leaf buffer"
        }
        set trunk [[$nearest findITerm A] getNet]
        set index [expr {[llength $leaf_buffers] + 1}]
        set buffer [new_inst [[$nearest getMaster] getName] eco_clkbuf_$index]
        set leaf [odb::dbNet_create $block eco_clknet_$index]
        $leaf setSigType CLOCK
        connect_pin [$buffer findITerm A] $trunk
        connect_pin [$buffer findITerm X] $leaf
        foreach inst $cluster {
            connect_pin [$inst findITerm CLK] $leaf
            lappend clock_distances [expr {double([distance $point [centre $inst]]) / $dbu}]
        }
        # out of a band by the shorter way, before legalizing
        set y [expr {[lindex $point 1] - [[$buffer getMaster] getHeight] / 2}]
        set height [[$buffer getMaster] getHeight]
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] != [lindex $trunk_layers 0] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            if {$y + $height - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $height}]
            } else {
                set y [$box yMax]
            }
        }
        $buffer setLocation [expr {[lindex $point 0] - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend leaf_buffers $buffer
        dict set trunks_changed [$trunk getName] 1
        puts [format "eco: leaf buffer %s on %s for %d registers, %.1f um from %s" [$buffer getName] [$trunk getName] \
            [llength $cluster] [expr {double($nearest_distance) / $dbu}] [$nearest getName]]
    }
    if {[llength $leaf_buffers]} {
        set blockages {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] == [lindex $trunk_layers 0]} {
                lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        # the region's cells under a band stay there, only the leaf buffers are kept out
        set pinned {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] != "PLACED" || [lsearch -exact $leaf_buffers $inst] >= 0} {
                continue
            }
            set box [$inst getBBox]
            foreach blockage $blockages {
                set band [$blockage getBBox]
                if {[$box xMin] < [$band xMax] && [$box xMax] > [$band xMin] && [$box yMin] < [$band yMax]
                        && [$box yMax] > [$band yMin]} {
                    $inst setPlacementStatus LOCKED
                    lappend pinned $inst
                    break
                }
            }
        }
        legalize_region $leaf_buffers legalize_leaf.json
        foreach inst $pinned {
            $inst setPlacementStatus PLACED
        }
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        foreach buffer $leaf_buffers {
            $buffer setPlacementStatus FIRM
        }
    }
    set clock_distances [lsort -real $clock_distances]
    puts [format "eco: %d new registers on leaf nets, farthest leaf driver %.1f um" [llength $clock_distances] \
        [lindex $clock_distances end]]

    # scan: removed registers leave their chains, and each new register goes after the nearest member of a
    # chain of its clock that is still below its share, never after the tail
    set lengths_after {}
    dict for {clock indices} $scan_chains {
        set joining {}
        foreach inst $new_registers {
            if {[flop_clock $inst] == $clock} {
                lappend joining $inst
            }
        }
        set total [llength $joining]
        foreach index $indices {
            incr total [llength [dict get $kept_chains $index]]
        }
        # the longer chains take the spare flops, so that no kept flop has to move
        set order [lsort -integer -decreasing -index 1 [lmap index $indices {
            list $index [llength [dict get $kept_chains $index]]}]]
        set share {}
        set count [llength $indices]
        set position 0
        foreach entry $order {
            dict set share [lindex $entry 0] [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
            incr position
        }
        foreach index $indices {
            if {[llength [dict get $kept_chains $index]] > [dict get $share $index]} {
                error "eco: chain $index keeps [llength [dict get $kept_chains $index]] flops, above its share of [dict get $share $index]"
            }
        }
        foreach inst $joining {
            set point [centre $inst]
            set best {}
            foreach index $indices {
                set chain [dict get $kept_chains $index]
                if {[llength $chain] >= [dict get $share $index]} {
                    continue
                }
                set position 0
                foreach member [lrange $chain 0 end-1] {
                    set span [distance $point [centre $member]]
                    if {$best == {} || $span < [lindex $best 2]} {
                        set best [list $index $position $span]
                    }
                    incr position
                }
            }
            lassign $best index position
            dict set kept_chains $index [linsert [dict get $kept_chains $index] [expr {$position + 1}] $inst]
        }
    }

    # links that the frozen chains did not have are stitched from the previous flop's output
    set new_links 0
    set report [open $::env(BUILD)/reports/scan_chains.txt w]
    dict for {index chain} $kept_chains {
        set old [dict get $chains $index]
        set previous_links {}
        foreach a [lrange $old 0 end-1] b [lrange $old 1 end] {
            dict set previous_links $b $a
        }
        set previous {}
        foreach inst $chain {
            if {$previous == {}} {
                set linked [expr {$inst == [lindex $old 0]}]
                set source [[$block findBTerm "scan_in\[$index\]"] getNet]
            } else {
                set linked [expr {[dict exists $previous_links $inst] && [dict get $previous_links $inst] == $previous}]
                set source [[$previous findITerm Q] getNet]
            }
            if {!$linked} {
                connect_pin [$inst findITerm SCD] $source
                incr new_links
            }
            set previous $inst
        }
        if {$previous != [lindex $old end]} {
            set bterm [$block findBTerm "scan_out\[$index\]"]
            touch [$bterm getNet]
            $bterm disconnect
            $bterm connect [[$previous findITerm Q] getNet]
            touch [[$previous findITerm Q] getNet]
        }
        if {[first_stage $previous]} {
            error "eco: chain $index ends on a synchronizer"
        }
        dict set lengths_after $index [llength $chain]
        puts $report "chain $index [dict get $chain_clock $index] [llength $chain] flops [[lindex $chain 0] getName] to [$previous getName]"
    }
    close $report
    puts "eco: chains after: $lengths_after, $new_links links stitched"
    set swept [expr {$swept + [sweep_dead_cells]}]

    # every net with loads has a driver
    set floating {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} {
            continue
        }
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads && $drivers != 1} {
            lappend floating "[$net getName] ($drivers drivers)"
        }
    }
    if {[llength $floating]} {
        error "eco: [llength $floating] nets without one driver: [lrange $floating 0 9]"
    }

    # a diode beside each new input that a partition output or an input port drives, since the partition's
    # abstract has no antenna values
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes {}
    foreach inst [added_insts] {
        if {[[$inst getMaster] getType] != "CORE"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
                continue
            }
            set across 0
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] == "INPUT"} {
                    set across 1
                }
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
                    set across 1
                }
            }
            if {!$across} {
                continue
            }
            set protection [odb::dbInst_create $block $diode eco_antenna_[expr {[llength $diodes] + 1}]]
            $protection setLocation {*}[$inst getLocation]
            $protection setPlacementStatus PLACED
            [$protection findITerm A] connect $net
            touch $net
            lappend diodes $protection
        }
    }
    global_connect
    if {[llength $diodes]} {
        legalize_region $diodes legalize_diodes.json
    }
    # the placed cones before their repair, which runs in a session of its own on this database: timed in
    # this session, after the netlist edits above, the repaired import of the third trial showed +0.20 ns of
    # setup at placement, and the same database read again in a new session -2.67 ns; repaired in a new
    # session, the placement estimate agrees with the database read again
    write_db $::env(BUILD)/2_import_placed.odb
    write_names added_cells.txt "the cells that the search ECO's import added, diodes left out" \
        [dict keys $::added_cells]
    write_names touched_nets.txt "the nets whose pins the search ECO's import changed" [dict keys $::touched]

    set out [open $::env(BUILD)/reports/import.txt w]
    puts $out "registers_added [llength $eco_added]"
    puts $out "registers_removed [llength $eco_removed]"
    puts $out "registers_changed [llength $eco_changed]"
    puts $out "cells_copied [llength $eco_cells]"
    puts $out "diodes_added [llength $diodes]"
    puts $out "cells_removed [dict size $::removed_cells]"
    puts $out "dead_cells_swept $swept"
    puts $out "region_cells_moved [dict size $::region_moved]"
    puts $out "scan_links_stitched $new_links"
    puts $out [format "farthest_leaf_driver_um %.1f" [lindex $clock_distances end]]
    puts $out "leaf_buffers_added [llength $leaf_buffers]"
    puts $out "clock_trunks_changed [dict size $trunks_changed] [dict keys $trunks_changed]"
    dict for {index length} $lengths_before {
        puts $out "chain_$index $length [dict get $lengths_after $index]"
    }
    close $out
}

if {$step == "repair"} {
    set ::added_cells [read_names added_cells.txt]
    set ::region_moved [read_names region_cells.txt]
    set ::touched [read_names touched_nets.txt]
    repair_new_logic
    check_placement -verbose

    # the wires of every net whose pins changed go; the routing stage routes them again
    set rerouted 0
    dict for {name value} $::touched {
        set net [$block findNet $name]
        if {$net != "NULL" && [$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    write_stage 2_import.odb

    set figures [read_figures import.txt]
    set out [open $::env(BUILD)/reports/import.txt a]
    puts $out "cells_added [expr {[dict size $::added_cells] + [dict get $figures diodes_added]}]"
    puts $out "nets_rerouted $rerouted"
    puts $out "repair_cells_changed $::repair_changed"
    puts $out [format "setup_wns_placement_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
    close $out
    puts [exec cat $::env(BUILD)/reports/import.txt]
}

# the kit's nominal rules, with the capacitance spread that sign-off gives them at the slow and fast corners
proc read_extracted_parasitics {} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $::env(BUILD)/extracted.spef
    write_spef $nominal
    set in [open $nominal]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $::env(BUILD)/extracted_$corner.spef
        set out [open $scaled w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $scaled
    }
}

proc report_eco_stage {stage} {
    report_stage $stage
    set out [open $::env(BUILD)/reports/$stage.txt a]
    puts $out [format "hold_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
    puts $out [format "hold_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
    close $out
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(BUILD)/reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(BUILD)/reports/${stage}_paths.txt
}

proc count_route_markers {report} {
    set count 0
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $in
    return $count
}

proc route_in_detail {report} {
    detailed_route -output_drc $::env(BUILD)/reports/$report -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
}

# the repair's own placement of its diodes ignores the padding of the cells beside them, so each new diode
# starts on the gate nearest to the repair's spot and is legalized with every other cell held
# the frozen layout's pin access points, which the router crashed writing its own over (signal 11 in
# dbITerm::setAccessPoint), as in the trunk stage
proc clear_access_points {} {
    set block [ord::get_db_block]
    set indices {}
    foreach inst [$block getInsts] {
        dict set indices [$inst getPinAccessIdx] 1
        $inst setPinAccessIdx -1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $indices] {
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

# the setup miss at global routing beyond which the stage stops before the trunks and the detailed routing:
# the routing step's first repair round took the third trial's routed design from -3.63 to -0.52 ns, by
# sizing alone, and no further
set eco_global_route_setup_limit 0.3

# nets without wires and without guides among the given ones
proc unguided {nets} {
    set left {}
    foreach net $nets {
        if {[$net getWire] == "NULL" && ![llength [$net getGuides]]} {
            lappend left $net
        }
    }
    return $left
}

# sizing and pin swaps of the new logic on global routing's parasitics, in rounds, with the repair's cells
# legalized among the region's cells and their nets routed again globally. In the third trial the placement
# estimate passed the import with +0.20 ns while global routing gave -3.39 ns and the routed design -3.63 ns,
# so the placement is judged here. Buffering is left out: legalized, its buffers stood in chains of up to 28
# and cost 0.58 ns in a trial, and with buffering the repair ended at -0.56 ns against -0.28 ns without.
# Registers may be sized here, where the region's cells shift for them in the legalization; the routing step's
# rounds hold them. In trials on one import a margin of 0.2 ns and three rounds ended at -0.28 ns, a margin of
# 0.5 ns and up to five rounds at -0.21 ns, and the same with registers sized at -0.15 ns
proc repair_at_global_route {rounds} {
    set block [ord::get_db_block]
    set changed_all {}
    estimate_parasitics -global_routing
    set before_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
    puts [format "eco: worst setup slack at global routing %.3f ns before its repair" $before_wns]
    for {set round 1} {$round <= $rounds} {incr round} {
        set free {}
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            if {[on_new_logic $net]} {
                foreach iterm [$net getITerms] {
                    dict set free [[$iterm getInst] getName] 1
                }
            }
        }
        set held {}
        foreach inst [$block getInsts] {
            if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
        set_max_transition $::eco_max_slew [current_design]
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        repair_timing -setup -setup_margin 0.5 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_buffering
        foreach inst $held {
            $inst setDoNotTouch 0
        }
        set changed [changed_since $before]
        # a resized cell's routed nets go with it, since its pins moved
        foreach inst $changed {
            dict set changed_all [$inst getName] 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        legalize_region $changed legalize_global_route_$round.json
        global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco_repair_$round.rpt
        estimate_parasitics -global_routing
        puts [format "eco: global routing repair round %d sized %d cells, worst setup slack %.3f ns" $round \
            [llength $changed] [expr {1e9 * [sta::worst_slack_cmd max]}]]
        if {![llength $changed]} {
            break
        }
    }
    return [list $before_wns [dict size $changed_all] [expr {1e9 * [sta::worst_slack_cmd max]}]]
}

# the trunks that took a new leaf buffer, which the import left without wires
proc new_trunks {} {
    set nets {}
    foreach net [clock_trunk_nets] {
        if {[$net getWire] == "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

if {$step in {trunks trunks_again route}} {
    set signal_range $min_layer-$max_layer
    set_routing_layers -signal $signal_range -clock [join $trunk_layers -]
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.15
    set_global_routing_layer_adjustment Metal4-$max_layer 0.05
    set bottom [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
    set pin_access [expr {round(1.0 * $dbu)}]
    set low_layers {}
    for {set level [[$tech findLayer $min_layer] getRoutingLevel]} {$level < $bottom} {incr level} {
        lappend low_layers [[$tech findRoutingLayer $level] getName]
    }
}

if {$step == "trunks"} {
    # global routing of every net without wires, whose guides the routing step reads from this stage's
    # database; then the trunks that took a new leaf buffer alone, as the trunk stage routes them: the layers
    # below the trunk layers closed outside their pins' access windows, every routed net held. Routed with the
    # other nets instead, each of the 40 such trunks of this stage's first run left its layers outside the pin
    # access, which the clock-layer rule forbids
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] == "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $net
        }
    }
    set trunks [new_trunks]
    puts "eco: [llength $unrouted] nets to route, [llength $trunks] of them trunks"
    # every net is routed globally: the incremental router, given each unrouted net touched, left 3,465 of
    # them without guides in this stage's first two runs, and the detailed router then left them without wires
    global_route -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt
    set left [unguided $unrouted]
    if {[llength $left]} {
        error "eco: [llength $left] unrouted nets without guides, such as [[lindex $left 0] getName]"
    }
    set ::added_cells [read_names added_cells.txt]
    set ::region_moved [read_names region_cells.txt]
    lassign [repair_at_global_route 5] wns_before repaired wns_after
    # the incremental router is given the nets of the resized cells; every net without wires must have guides
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] == "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $net
        }
    }
    set left [unguided $unrouted]
    if {[llength $left]} {
        error "eco: [llength $left] unrouted nets without guides after the repair, such as [[lindex $left 0] getName]"
    }
    if {$wns_after < -$::eco_global_route_setup_limit} {
        write_db $::env(BUILD)/2_trunks_failed.odb
        error [format "eco: the new logic misses setup by %.3f ns at global routing, beyond %.1f ns (2_trunks_failed.odb)" \
            [expr {-$wns_after}] $::eco_global_route_setup_limit]
    }
    set trunks [new_trunks]

    set routed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] != "NULL"} {
            lappend routed $net
        }
    }
    clear_access_points
    hold_nets $routed
    route_clock_trunks $trunks $low_layers $pin_access trunk_drc.rpt
    release_nets $routed
    set detours [trunk_detours $trunks $bottom $pin_access]
    puts "eco: [llength $detours] of [llength $trunks] trunks leave their layers outside the pin access: \
        [lmap net $detours {$net getName}]"
    write_stage 2_trunks.odb
    set out [open $::env(BUILD)/reports/trunks.txt w]
    puts $out "nets_to_route [llength $unrouted]"
    puts $out [format "setup_wns_global_route_ns %.3f" $wns_before]
    puts $out "global_route_repair_cells $repaired"
    puts $out [format "setup_wns_global_route_repaired_ns %.3f" $wns_after]
    puts $out "trunks_routed [llength $trunks]"
    puts $out "trunks_with_detours [llength $detours]"
    puts $out "drc_markers [count_route_markers $::env(BUILD)/reports/trunk_drc.rpt]"
    close $out
}

if {$step == "trunks_again"} {
    # a trunk that left its layers took another trunk's pin window in the first session (one of 40 in this
    # stage's first run, 3.8 um of Metal4), so it is routed again alone, with only its own windows open and
    # every other net held, as in the trunk stage's later rounds
    set trunks [clock_trunk_nets]
    set again [trunk_detours $trunks $bottom $pin_access]
    puts "eco: [llength $again] trunks routed again: [lmap net $again {$net getName}]"
    if {[llength $again]} {
        foreach net $again {
            odb::dbWire_destroy [$net getWire]
        }
        set routed {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] != "NULL"} {
                lappend routed $net
            }
        }
        clear_access_points
        hold_nets $routed
        route_clock_trunks $again $low_layers $pin_access trunk_again_drc.rpt
        release_nets $routed
    }
    set detours [trunk_detours $trunks $bottom $pin_access]
    puts "eco: [llength $detours] trunks leave their layers outside the pin access: [lmap net $detours {$net getName}]"
    write_stage 2_trunks_again.odb
    set out [open $::env(BUILD)/reports/trunks_again.txt w]
    puts $out "trunks_routed_again [llength $again]"
    puts $out "trunks_with_detours [llength $detours]"
    if {[llength $again]} {
        puts $out "drc_markers [count_route_markers $::env(BUILD)/reports/trunk_again_drc.rpt]"
    }
    close $out
}

if {$step == "route"} {
    # the other nets, on the guides of the trunk stage, with every trunk held. The repair rounds then run on
    # this routing as the routing step's ECO runs them on the frozen top
    set trunks [clock_trunk_nets]
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] == "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $net
        }
    }
    set left [new_trunks]
    if {[llength $left]} {
        error "eco: [llength $left] trunks left without wires by the trunk stage"
    }
    puts "eco: [llength $unrouted] nets to route"
    clear_access_points
    hold_nets $trunks
    route_in_detail route_drc.rpt
    release_nets $trunks
    set open {}
    foreach net $unrouted {
        if {[$net getWire] == "NULL"} {
            lappend open $net
        }
    }
    if {[llength $open]} {
        error "eco: the detailed router left [llength $open] nets without wires, such as [[lindex $open 0] getName]"
    }
    set detours [trunk_detours $trunks $bottom $pin_access]
    puts "eco: [llength $detours] trunks leave their layers outside the pin access: [lmap net $detours {$net getName}]"
    check_placement -verbose
    global_connect
    # the routing step's ECO round that follows stopped twice at the same point with "out of memory" after its
    # detailed routing, writing over the access points of this session; with them cleared it ran
    clear_access_points
    # registers keep their size through the routing step's repair rounds, as through the import's repair: in
    # two complete runs the first round sized three window registers up and then found no row room for them
    # within 500 sites (DPL-0036), which stopped the stage. The release step takes the hold off again
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend registers [$inst getName]
        }
    }
    write_names registers_held.txt "the registers held at their size through the routing step's repair rounds" \
        $registers
    write_stage 8_route.odb

    read_extracted_parasitics
    report_eco_stage route
    set out [open $::env(BUILD)/reports/route.txt a]
    puts $out "nets_routed [llength $unrouted]"
    puts $out "trunks_with_detours [llength $detours]"
    puts $out "drc_markers [count_route_markers $::env(BUILD)/reports/route_drc.rpt]"
    puts $out "antenna_violations [check_antennas]"
    close $out
}

if {$step == "release"} {
    # the registers that the routing step held at their size are free again in the ECO's routed database
    set names [read_names registers_held.txt]
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
            error "eco: held register $name is not in the routed database"
        }
        $inst setDoNotTouch 0
    }
    puts "eco: [dict size $names] registers released"
    write_stage 9_eco.odb
}
