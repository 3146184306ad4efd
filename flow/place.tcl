source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl
if {[file exists $::env(FLOW)/$::env(LEVEL)/place_hooks.tcl]} {
    source $::env(FLOW)/$::env(LEVEL)/place_hooks.tcl
}

set step $::env(PLACE_STEP)
if {$step == "global"} {
    open_stage 3_pdn.odb
} else {
    open_stage 4_gplace.odb
}
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.3
estimate_parasitics -placement
set_dont_use [kit_dont_use]

if {$step == "global"} {
    set_rule_padding
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    # each level's own placement hooks, where it has them
    if {[info procs before_global_placement] != ""} {
        before_global_placement
    }
    # timing-driven and routability-driven, after a level's own hooks
    set drive {-routability_driven -timing_driven}
    if {[info procs global_placement_drive] != ""} {
        set drive [global_placement_drive]
    }
    global_placement -density [placement_density $place_density] {*}$drive -pad_left 1 -pad_right 1
    if {[info procs after_global_placement] != ""} {
        after_global_placement
    }

    # the timing-driven placer keeps the buffers of its last repair, which repair_design adds again after scan
    # stitching, so they are taken out here and utilization counts the synthesized logic
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    puts "placer buffers: [llength $added] removed"
    if {[llength $added] > 0} {
        remove_buffers {*}$added
    }

    if {[info procs after_placer_buffers] != ""} {
        after_placer_buffers
    }

    source $::env(FLOW)/scan.tcl
    estimate_parasitics -placement
    check_unconstrained
    report_stage gplace
    write_stage 4_gplace.odb
} else {
    # port buffers at the pins, then slew, capacitance and the Liberty's fanout of 8; at the top the buffers of
    # the sample inputs are legalized into the buffer column beside the west pins
    buffer_ports

    repair_design -max_wire_length $max_wire_length
    estimate_parasitics -placement
    report_check_types -max_fanout -max_slew -max_capacitance -violators > $::env(BUILD)/reports/place_electrical.txt

    # setup repair on placement parasitics, legalized after each of two rounds
    set_rule_padding
    for {set round 0} {$round < 2} {incr round} {
        repair_timing -setup -repair_tns 100 -max_buffer_percent 8
        remove_buffer_chains 16
        repair_timing -setup -repair_tns 100 -skip_buffering
        detailed_placement
        estimate_parasitics -placement
    }
    optimize_mirroring
    check_placement -verbose
    check_macros
    global_connect
    check_supplies
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} > $::env(BUILD)/reports/place_paths.txt
    report_stage place
    write_stage 5_place.odb
    write_def $::env(BUILD)/5_place.def
}
