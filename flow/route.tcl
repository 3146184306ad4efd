source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/lib/trunks.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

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

proc report_route_stage {stage} {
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

# the detailed router's markers, one entry per violation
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

# the global router leaves some trunk runs on lower layers where the trunk layers are crowded, so those
# runs move up to the trunk layer of their direction, except where that is Metal5 wholly inside a reserved band
proc lift_clock_trunks {trunk_layers} {
    set block [ord::get_db_block]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == "Metal5"} {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bottom [[lindex $trunk_layers 0] getRoutingLevel]
    foreach layer $trunk_layers {
        dict set upper [$layer getDirection] $layer
    }
    set lifted 0
    set kept 0
    foreach net $::trunks {
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] >= $bottom || [$guide getViaLayer] != $layer || [$guide isConnectedToTerm]} {
                continue
            }
            set up [dict get $upper [$layer getDirection]]
            set box [$guide getBox]
            set blocked 0
            if {[$up getName] == "Metal5"} {
                foreach band $bands {
                    lassign $band x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        set blocked 1
                    }
                }
            }
            if {$blocked} {
                incr kept
                continue
            }
            odb::dbGuide_create $net $up $up $box 0

            # the run's end gcells keep every layer up to the trunk layer, so its neighbours stay connected
            set cell [expr {min([$box dx], [$box dy])}]
            if {[$layer getDirection] == "HORIZONTAL"} {
                set ends [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $cell}] [$box yMax]] \
                    [list [expr {[$box xMax] - $cell}] [$box yMin] [$box xMax] [$box yMax]]]
            } else {
                set ends [list [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $cell}]] \
                    [list [$box xMin] [expr {[$box yMax] - $cell}] [$box xMax] [$box yMax]]]
            }
            for {set level [$layer getRoutingLevel]} {$level < [$up getRoutingLevel]} {incr level} {
                set stack [[ord::get_db_tech] findRoutingLayer $level]
                set above [[ord::get_db_tech] findRoutingLayer [expr {$level + 1}]]
                foreach end $ends {
                    odb::dbGuide_create $net $stack $above [odb::new_Rect {*}$end] 0
                }
            }
            odb::dbGuide_destroy $guide
            incr lifted
        }
    }
    puts "clock trunks: $lifted runs lifted to the trunk layers, $kept kept below a reserved band"
    return $kept
}

# cells that routed wires reach, to be locked while new ones are legalized
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] == "PLACED"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc route_in_detail {report} {
    detailed_route -output_drc $::env(BUILD)/reports/$report -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
}

# the repair's own placement of its diodes ignores the padding of the cells beside them, so each new diode
# starts on the cell that it protects and is legalized with every other cell held. That cell is the gate
# nearest to the repair's own spot, never an older diode: a new diode started on an older one joins the net
# through the same wires, which at the top's port buffers rose to Metal4 and so protected nothing on Metal3
proc add_antenna_diodes {} {
    set block [ord::get_db_block]
    set masters [cell_masters]
    repair_antennas sg13g2_antennanp
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]] || [[$inst getMaster] getName] != "sg13g2_antennanp"} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest {}
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            set gate [$iterm getInst]
            set master [$gate getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master getType] == "CORE_ANTENNACELL"} {
                continue
            }
            lassign [$gate getLocation] gate_x gate_y
            set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
            if {$nearest == {} || $distance < $shortest} {
                set nearest $gate
                set shortest $distance
            }
        }
        if {$nearest != {}} {
            $inst setLocation {*}[$nearest getLocation]
        }
    }
    legalize_changed $masters
}

# repair_design counts antenna diodes against the kit's fanout limit of 8, where sign-off counts only the
# cell inputs and output ports; after routing, each of its repairs in four passes was a net whose ninth load
# was a diode, and in the fourth pass one of them put a sg13g2_buf_1 with 1.1 ns into the worst path (review
# finding T-5). The buffers that it added under one driver are taken out again where the tree's loads other
# than diodes fit the limit, and the names are checked first, since remove_buffers with no name strips every
# buffer
proc remove_diode_fanout_buffers {masters} {
    set limit 8
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            dict set added [$inst getName] $inst
        }
    }

    # each tree of added buffers from the net of a driver that was there before
    set names {}
    set joined {}
    set seen {}
    dict for {name inst} $added {
        set root [[$inst findITerm A] getNet]
        set driver [$root getFirstOutput]
        if {[dict exists $seen $name] || ($driver != "NULL" && [dict exists $added [[$driver getInst] getName]])} {
            continue
        }
        set tree {}
        set nets [list $root]
        set loads 0
        set diodes 0
        for {set index 0} {$index < [llength $nets]} {incr index} {
            set net [lindex $nets $index]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[dict exists $added [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend tree [$load getName]
                    lappend nets [[$load findITerm X] getNet]
                } elseif {[[$load getMaster] getType] == "CORE_ANTENNACELL"} {
                    incr diodes
                } else {
                    incr loads
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] == "OUTPUT"} {
                    incr loads
                }
            }
        }
        # only where the diodes alone took the net over the limit
        if {$loads <= $limit && $loads + $diodes > $limit} {
            lappend names {*}$tree
            lappend joined {*}[lmap net $nets {$net getName}]
        }
    }
    foreach name $names {
        if {[$block findInst $name] == "NULL"} {
            error "eco: no instance $name to remove"
        }
    }
    puts "eco: [llength $names] buffers that repair_design added for diodes taken out: $names"
    if {[llength $names]} {
        remove_buffers {*}$names

        # the joined nets are routed again
        foreach name $joined {
            set net [$block findNet $name]
            if {$net != "NULL" && [$net getWire] != "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# the hold repair at global routing puts delay cells on paths whose hold it judged on global routes; once
# extracted, some of them lie on paths that miss setup while their hold has slack to spare (fifth pass: a
# sg13g2_dlygate4sd3_1 of 0.725 ns on the partition's worst path, with 0.45 ns of hold slack). Each such
# cell whose setup slack lies below the window steps down to shorter delay cells, and stops at the last one
# that keeps its hold slack at the margin
proc shorten_hold_delays {setup_window hold_margin} {
    set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    set shortened 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set rung [lsearch -exact $ladder $master]
        if {$rung < 0 || $rung == [llength $ladder] - 1} {
            continue
        }
        set name [$inst getName]
        set pin [get_pins $name/X]
        if {[get_property $pin slack_max] >= $setup_window} {
            continue
        }
        set kept $master
        foreach candidate [lrange $ladder [expr {$rung + 1}] end] {
            replace_cell $name $candidate
            if {[get_property $pin slack_min] < $hold_margin} {
                break
            }
            set kept $candidate
        }
        replace_cell $name $kept
        if {$kept != $master} {
            incr shortened
            puts "eco: $name $master -> $kept, setup slack [format %.3f [get_property $pin slack_max]] ns,\
                hold slack [format %.3f [get_property $pin slack_min]] ns"
        }
    }
    puts "eco: $shortened hold delay cells shortened on paths with less than $setup_window ns of setup slack"
}

# after the setup repair, a gate on a path within the window of setup slack can drive a long wire with a slow
# edge that no larger cell of its kind mends (fifth pass: a sg13g2_nor2_2, the kit's largest NOR2, into
# 0.085 pF with a 0.56 ns slew and 0.49 ns of delay). The repair cannot judge a buffer there, since the new net has no
# extracted parasitics, so a buffer goes beside each such driver by rule, and the extraction after the
# reroute judges the result
proc buffer_slow_drivers {setup_window slew_limit buffer} {
    set block [ord::get_db_block]
    set drivers {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_window] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] != "output" || [get_property $pin slew_max] <= $slew_limit} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst == "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                continue
            }
            dict set drivers [get_full_name $pin] $inst
        }
    }
    set added 0
    dict for {name inst} $drivers {
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer -net $net -location [list [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}]] \
            -buffer_name eco_drive_[incr added]
        puts "eco: eco_drive_$added after $name ([[$inst getMaster] getName]), slew [format %.3f [get_property [get_pins $name] slew_max]] ns before"
    }
    puts "eco: $added buffers beside slow drivers on paths with less than $setup_window ns of setup slack"
}

# the detailed router changes track in a long run through the layer above (Metal5 jogs of 1 to 5 um in the
# top's Metal4 runs), so the gate's side of the run meets its driver only on that layer. The check on global
# routes credits the driver and sees none of these, so a gate whose share of one layer's run alone would break
# the rule gets a diode beside it, unless an earlier round gave it one or a diode already stands next to it.
# repair_design counts diodes as fanout, so a net takes diodes only up to the fanout limit, gates with the
# smallest area first; in the first trial the ECO step buffered 38 nets over it and lost 0.7 ns of setup
proc add_long_run_diodes {ratio first covered_name} {
    upvar $covered_name covered
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $::max_layer] getRoutingLevel]
    set area_unit [expr {[$block getDbUnitsPerMicron] ** 2}]
    set gate_areas {}
    set in [open [kit_stdcell_dir]/lef/sg13g2_stdcell.lef]
    foreach line [split [read $in] \n] {
        regexp {^MACRO (\S+)} $line -> master
        regexp {^\s+PIN (\S+)} $line -> pin
        if {[regexp {^\s+ANTENNAGATEAREA (\S+)} $line -> area]} {
            if {[dict exists $gate_areas $master/$pin]} {
                set area [expr {$area + [dict get $gate_areas $master/$pin]}]
            }
            dict set gate_areas $master/$pin $area
        }
    }
    close $in

    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set fanout_limit [sta::max_fanout_check_limit]
    set diodes 0
    set skipped 0
    foreach net [$block getNets] {
        if {[$net getSigType] != "SIGNAL"} {
            continue
        }
        set runs {}
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$guide getViaLayer] != $layer || [$layer getRoutingLevel] >= $top_level} {
                continue
            }
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
            dict lappend runs $layer [expr {1.0 * $length * [$layer getWidth] / $area_unit}]
        }
        set largest 0.0
        dict for {layer areas} $runs {
            set largest [expr {max($largest, [tcl::mathop::+ {*}$areas])}]
        }
        set gates {}
        set kept {}
        set fanout [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                incr fanout
            }
            if {$master == "sg13g2_antennanp"} {
                lappend kept $inst
            } elseif {[$iterm isInputSignal] && [dict exists $gate_areas $master/$pin]
                    && $largest > $ratio * [dict get $gate_areas $master/$pin]
                    && ![dict exists $covered [$inst getName]/$pin]} {
                lappend gates [list $inst [dict get $gate_areas $master/$pin]]
                dict set covered [$inst getName]/$pin 1
            }
        }
        foreach entry [lsort -real -index 1 $gates] {
            set gate [lindex $entry 0]
            lassign [$gate getLocation] x y
            set beside 0
            foreach other $kept {
                lassign [$other getLocation] other_x other_y
                if {$other_y == $y && abs($other_x - $x) <= [[$gate getMaster] getWidth] + [$diode getWidth]} {
                    set beside 1
                }
            }
            if {$beside} {
                continue
            }
            if {$fanout >= $fanout_limit} {
                incr skipped
                continue
            }
            incr fanout
            set protection [odb::dbInst_create $block $diode run_antenna_[expr {$first + [incr diodes]}]]
            $protection setLocation $x $y
            $protection setPlacementStatus PLACED
            [$protection findITerm A] connect $net
        }
    }
    puts "antenna diodes beside gates on long runs: $diodes, $skipped left out at the fanout limit"
    return $diodes
}

# trunks named in the markers of the trunk stage's last routing session
proc trunks_with_markers {trunks} {
    set report $::env(BUILD)/reports/trunk_again_drc.rpt
    if {![file exists $report]} {
        set report $::env(BUILD)/reports/trunk_drc.rpt
    }
    if {![file exists $report]} {
        error "eco: no report of the trunk stage's routing"
    }
    return [trunks_named_in $trunks $report]
}

# diodes until the checker is clean, each round rerouting the changed nets
proc repair_antenna_rounds {report} {
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        add_antenna_diodes
        route_in_detail $report
    }
}

set step $::env(ROUTE_STEP)
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/[dict get {global 6_cts.odb trunks 7_groute.odb trunks_again 7_trunks.odb detail 7_trunks.odb \
    eco 8_route.odb eco_again 9_eco.odb} $step]
define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat [kit_liberty $corner $macros] [lsearch -all -inline [abstract_views $corner] *.lib]] {
        read_liberty -corner $corner $file
    }
}
# routed stages repair to the Liberty's limits: under the tighter slew of the placed stages,
# repair_design with incremental global routing ran for over ten minutes without result
unset -nocomplain ::max_slew
set ::clock_tree_built 1
read_constraints
set_dont_use [kit_dont_use]
set block [ord::get_db_block]

set tech [ord::get_db_tech]
set signal_range $min_layer-$max_layer
set trunk_range [join $trunk_layers -]
set_routing_layers -signal $signal_range -clock $trunk_range
set trunks [clock_trunk_nets]

# Metal2 and Metal3 kept less crowded, which shortens detailed routing; once the long wires were buffered,
# the partition overflowed 9,737 times at 0.65, 0.35 and 0.15, and 1,786 times at 0.45, 0.25 and 0.1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-$max_layer 0.05

if {$step == "global"} {
    # the abstract across a hardened edge has no antenna values, so a diode goes beside each cell
    # input that a hardened block's output or this level's own input port drives
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    set masters [cell_masters]
    foreach net [$block getNets] {
        if {[$net getSigType] != "SIGNAL"} {
            continue
        }
        set driven_across 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                set driven_across 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set driven_across 1
            }
        }
        if {!$driven_across} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            set protection [odb::dbInst_create $block $diode antenna_[incr diodes]]
            lassign [$inst getLocation] x y
            $protection setLocation $x $y
            $protection setPlacementStatus PLACED
            [$protection findITerm A] connect $net
        }
    }
    puts "antenna diodes at hardened edges and input ports: $diodes"
    global_connect
    legalize_changed $masters
    check_placement -verbose

    # overflow that remains is left to the detailed router, whose markers are counted at the routing stage;
    # the global router's count goes into the stage report
    global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD)/reports/congestion.rpt -verbose \
        -allow_congestion
    estimate_parasitics -global_routing
    report_route_stage groute_before_repair

    # setup on the worst endpoint only, as after the tree, and hold at both corners; each repair is routed
    # afresh, since incremental routing with overflow left stalled repair_design for over ten minutes
    set masters [cell_masters]

    # slew and load with a margin: after routing, SRAM address pins had up to 0.94 ns against their 0.595 and
    # data outputs 87 fF against 64, which the ECO step's buffers did not cure
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -repair_tns 0 -verbose
    remove_buffer_chains 4
    repair_timing -hold -hold_margin 0.1 -verbose
    legalize_changed $masters
    global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD)/reports/congestion_repair.rpt \
        -allow_congestion

    # diodes on long runs, routed again until no run has moved onto a layer where a gate needs one; in the
    # first such routing of the top a 792 um run went from TopMetal1 down to Metal4
    set long_run_diodes 0
    set round 0
    set covered_gates {}
    if {[info exists long_run_antenna_ratio]} {
        for {set round 0} {$round < 3} {incr round} {
            set masters [cell_masters]
            set added [add_long_run_diodes $long_run_antenna_ratio $long_run_diodes covered_gates]
            if {!$added} {
                break
            }
            incr long_run_diodes $added
            global_connect
            legalize_changed $masters
            global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD)/reports/congestion_repair.rpt \
                -allow_congestion
        }
    }

    # repair_antennas is left to the detailed routing step, since here it reroutes incrementally and, with
    # overflow left, had not ended after ten minutes
    check_placement -verbose
    check_antennas -report_file $::env(BUILD)/reports/groute_antennas.txt
    global_connect
    check_supplies
    set trunks_kept_low [lift_clock_trunks [lmap layer $trunk_layers {$tech findLayer $layer}]]

    estimate_parasitics -global_routing
    report_route_stage groute
    set out [open $::env(BUILD)/reports/groute.txt a]
    puts $out "clock_trunk_runs_below_trunk_layers $trunks_kept_low"
    puts $out "long_run_diodes $long_run_diodes"
    puts $out "long_run_diode_rounds $round"
    set overflow 0
    if {[file exists $::env(BUILD)/reports/congestion_repair.rpt]} {
        set overflow [count_route_markers $::env(BUILD)/reports/congestion_repair.rpt]
    }
    puts $out "overflow_gcells $overflow"
    close $out
    write_stage 7_groute.odb
} elseif {$step in {trunks trunks_again}} {
    # Metal2 up to the layer below the trunks, closed outside the pin access windows
    set low_layers {}
    set bottom [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
    for {set level [[$tech findLayer $min_layer] getRoutingLevel]} {$level < $bottom} {incr level} {
        lappend low_layers [[$tech findRoutingLayer $level] getName]
    }
    set pin_access [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set trunk_gap [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
    set top_metals [lsearch -all -inline -glob $trunk_layers TopMetal*]
    if {$step == "trunks"} {
        route_clock_trunks $trunks $low_layers $pin_access trunk_drc.rpt
        write_stage 7_trunks.odb
    } else {
        # a trunk that took another trunk pin's window is routed again with only its own windows open,
        # the other trunks held; so is a trunk that needs a diode, since the routing step holds the trunks
        # and its antenna repair cannot reach them. So is a trunk with a marker of the first session, since
        # the ECO step reads only the markers of this one, and a trunk with a run off the top metals' tracks
        # (review finding T-11): beside the run of another trunk of the same session, such a run broke the
        # TopMetal1 spacing with no marker, while against held trunks the router kept the spacing
        # Trunks routed in one session can reach each other's windows, as three did in the tenth pass, so
        # a session takes only trunks whose pins lie apart, and the others wait for the next round. Later
        # rounds take the trunks that wait, and those named in the last round's markers
        set round [expr {[info exists ::env(TRUNK_ROUND)] ? $::env(TRUNK_ROUND) : 1}]
        set waiting_report $::env(BUILD)/reports/trunks_waiting.txt
        set again [trunk_detours $trunks $bottom $pin_access]
        if {$round == 1} {
            set extra [concat [trunks_named_in $trunks $::env(BUILD)/reports/trunk_drc.rpt] \
                [trunks_off_track $trunks $top_metals]]
        } else {
            set in [open $waiting_report]
            set names [read $in]
            close $in
            set extra [lmap name $names {$block findNet $name}]
            if {[file exists $::env(BUILD)/reports/trunk_again_drc.rpt]} {
                lappend extra {*}[trunks_named_in $trunks $::env(BUILD)/reports/trunk_again_drc.rpt]
            }
        }
        foreach net $extra {
            if {[lsearch -exact $again $net] < 0} {
                lappend again $net
            }
        }
        set rewired {}
        if {[check_antennas -report_file $::env(BUILD)/reports/trunk_antennas.txt]} {
            foreach net $trunks {
                dict set pins $net [llength [$net getITerms]]
            }
            # new diodes kept out of the rows under the bands
            set blockages [block_trunk_layer_obstructions [lindex $trunk_layers 0]]
            add_antenna_diodes
            foreach blockage $blockages {
                odb::dbBlockage_destroy $blockage
            }
            check_placement -verbose
            foreach net $trunks {
                if {[llength [$net getITerms]] != [dict get $pins $net]} {
                    lappend rewired $net
                }
            }
        }

        # trunks that took a diode have lost their wires and are routed in this round
        set session $rewired
        set waiting {}
        foreach net $again {
            if {[lsearch -exact $session $net] >= 0} {
                continue
            }
            if {[pins_near $net $session $trunk_gap]} {
                lappend waiting $net
            } else {
                lappend session $net
            }
        }
        set out [open $waiting_report w]
        puts $out [lmap net $waiting {$net getName}]
        close $out
        set again $session
        puts "clock trunks: round $round, [llength $again] routed again: [lmap net $again {$net getName}]"
        puts "clock trunks: round $round, [llength $waiting] wait: [lmap net $waiting {$net getName}]"
        if {[llength $again]} {
            set others {}
            foreach net $trunks {
                if {[lsearch -exact $again $net] < 0} {
                    lappend others $net
                }
            }
            # the antenna repair has already taken the wires off the nets that it changed
            foreach net $again {
                if {[$net getWire] != "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            hold_nets $others
            route_clock_trunks $again $low_layers $pin_access trunk_again_drc.rpt
            release_nets $others
            write_stage 7_trunks.odb
        }
    }
    set out [open $::env(BUILD)/reports/$step.txt w]
    puts $out "trunk_nets [llength $trunks]"
    puts $out "trunks_with_detours [llength [trunk_detours $trunks $bottom $pin_access]]"
    puts $out "trunks_off_track [llength [trunks_off_track $trunks $top_metals]]"
    puts $out "antenna_violations [check_antennas]"
    set under [trunk_pins_under_obstructions $trunks [lindex $trunk_layers 0]]
    puts "clock trunks: [llength $under] pins under obstructions of [lindex $trunk_layers 0]: $under"
    puts $out "trunk_pins_under_obstructions [llength $under]"
    if {$step == "trunks"} {
        puts $out "drc_markers [count_route_markers $::env(BUILD)/reports/trunk_drc.rpt]"
    } else {
        if {[llength $again]} {
            puts $out "drc_markers [count_route_markers $::env(BUILD)/reports/trunk_again_drc.rpt]"
        }
        puts $out "round $round"
        puts $out "trunks_waiting [llength $waiting]"
        puts $out "trunks_left [expr {[llength $waiting] + [llength [trunk_detours $trunks $bottom $pin_access]]}]"
    }
    close $out
} elseif {$step == "detail"} {
    # the trunks stay held until the routing is written, so that no later pass of the router moves them
    hold_nets $trunks
    route_in_detail route_drc.rpt
    # the router's result before antenna repair, which takes most of the stage's time to remake; its
    # trunks are still held as special nets
    write_db $::env(BUILD)/8_route_unrepaired.odb
    # each later check rewrites the last report file named, so this one is kept as a copy
    set unrepaired_antennas [check_antennas -report_file $::env(BUILD)/reports/route_antennas.txt]
    file copy -force $::env(BUILD)/reports/route_antennas.txt $::env(BUILD)/reports/route_antennas_unrepaired.txt

    # the diodes' placement is checked once the trunks are released, since check_placement counts a held
    # trunk's Via1 on a cell pin as a blocked layer (DPL-0010)
    repair_antenna_rounds route_drc.rpt
    release_nets $trunks
    check_placement -verbose
    check_antennas -report_file $::env(BUILD)/reports/route_antennas.txt
    global_connect
    write_stage 8_route.odb

    read_extracted_parasitics
    report_route_stage route
    set out [open $::env(BUILD)/reports/route.txt a]
    puts $out "drc_markers [count_route_markers $::env(BUILD)/reports/route_drc.rpt]"
    puts $out "antenna_violations_unrepaired $unrepaired_antennas"
    puts $out "antenna_violations [check_antennas]"
    close $out
} else {
    # a repair on the routed database, timed with the parasitics that the routing step extracted, since
    # extraction in this session would rewrite the wires that the router reads again; cells that stay
    # are locked, so only new and resized ones move
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD)/extracted_$corner.spef
    }
    report_route_stage ${step}_before

    # the trunks are held from here on, since the incremental global router destroyed the wires of trunks
    # whose cells it had not changed. Trunks that the trunk stage left with markers are routed again instead,
    # since the routing step held them and its checker does not see held wires
    # The second round, which repairs again on the first round's extraction, holds every trunk
    set marked {}
    if {$step == "eco"} {
        set marked [trunks_with_markers $trunks]
    }
    puts "eco: [llength $marked] trunks with markers of the trunk stage: [lmap net $marked {$net getName}]"
    set held {}
    foreach net $trunks {
        if {[lsearch -exact $marked $net] < 0} {
            lappend held $net
        }
    }
    hold_nets $held
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    source $::env(FLOW)/$::env(LEVEL)/eco.tcl

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
            dict set changed $inst 1
        }
    }
    set locked {}
    foreach inst [placed_cells] {
        if {![dict exists $changed $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [dict size $changed] new or resized cells"
    set rerouted [expr {[dict size $changed] || [llength $marked]}]
    foreach net $marked {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$rerouted} {
        set_rule_padding
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach inst [dict keys $changed] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net != "NULL" && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_connect
        global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_$step.rpt
        route_in_detail ${step}_drc.rpt

        # the reroute of the changed nets can break the antenna rule again, as after the first ECO, where
        # sign-off counted 17 nets against the 3 that the routing step had left
        repair_antenna_rounds ${step}_drc.rpt
        release_nets $held
        check_placement -verbose
        check_antennas -report_file $::env(BUILD)/reports/${step}_antennas.txt
        global_connect
        write_stage 9_eco.odb
        read_extracted_parasitics
    } else {
        release_nets $held
        check_antennas -report_file $::env(BUILD)/reports/${step}_antennas.txt
        # extraction drops the router's patches in this session, so the routed database is kept as it was
        if {$step == "eco"} {
            file copy -force $::env(BUILD)/8_route.odb $::env(BUILD)/9_eco.odb
        }
    }
    report_route_stage $step
    set out [open $::env(BUILD)/reports/$step.txt a]
    puts $out "eco_cells [dict size $changed]"
    puts $out "trunks_routed_again [llength $marked]"
    if {$rerouted} {
        puts $out "drc_markers [count_route_markers $::env(BUILD)/reports/${step}_drc.rpt]"
    }
    puts $out "antenna_violations [check_antennas]"
    close $out
}
