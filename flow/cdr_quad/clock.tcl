# the kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks, and the trunk
# gets a buffer every 250 um along the strip; dummy loads stay off, since with two corners loaded the
# builder finds no layout for them (CTS-0118)
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -branching_point_buffers_distance 250 \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# a register that clustering leaves alone hangs straight on a branch net, which is sized to drive buffer
# inputs and in a gated lane can run over a millimetre, so each such register gets a leaf buffer beside it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lone 0
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set branch 0
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
            set branch 1
        }
    }
    if {!$branch} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clkbuf_lone_ -net_name clknet_lone_
    incr lone
}
puts "clock tree: $lone registers alone in their cluster given a leaf buffer"


# the builder joins an outlying leaf cluster to the nearest branch point of its tree by one long wire, which
# clocked lane 3's sample registers 0.6 ns after the mean in the third pass, so late leaf buffers of port
# registers are fed instead by a chain of repeaters from the buffer after their clock gate
set corner slow
estimate_parasitics -placement
set port_pins [port_register_pins]
lassign [::clock_arrival::measure clk_core] name arrivals means
set mean [dict get $means $corner]
set late_leaves {}
dict for {pin corners} $arrivals {
    if {[dict exists $port_pins [get_full_name $pin]] && [dict get $corners $corner] - $mean > $port_skew_margin} {
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        dict set late_leaves [[$leaf getInst] getName] [$leaf getInst]
    }
}
set groups {}
dict for {name leaf} $late_leaves {
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    while {1} {
        set parent [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        if {$parent == "NULL" || [string match *lgcp* [[[$parent getInst] getMaster] getName]]} {
            break
        }
        set driver $parent
    }
    dict lappend groups [[$driver getNet] getName] $leaf
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set chains 0
dict for {root_name leaves} $groups {
    set root [$block findNet $root_name]
    lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set end_x [expr {$sum_x / [llength $leaves]}]
    set end_y [expr {$sum_y / [llength $leaves]}]
    set stages [expr {max(1, int(ceil((abs($end_x - $root_x) + abs($end_y - $root_y)) / $dbu / $port_chain_step)))}]
    set net $root
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set inst [odb::dbInst_create $block $buffer_master clkbuf_port_${chains}_$stage]
        $inst setLocation [expr {int($root_x + ($end_x - $root_x) * $stage / $stages)}] \
            [expr {int($root_y + ($end_y - $root_y) * $stage / $stages)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_port_${chains}_$stage]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
    }
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
    }
    puts "clock tree: [llength $leaves] late leaf buffers of port registers hung from $root_name by $stages repeaters"
    incr chains
}
