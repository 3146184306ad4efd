# the partitions are macro sinks whose timing views give their own tree's latency (clock tree path arcs),
# so the builder starts their branches earlier by that much than the column's registers; leaf clusters
# stay at the kit's fanout limit of 8, and dummy loads stay off as in the partition (CTS-0118)
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -branching_point_buffers_distance 250 \
    -macro_clustering_size 4 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree buffers over the fanout limit
# the builder puts buffers only where a branch has run 250 um since the last one, so where the leaf clusters
# need a seventh level of the tree the short segments of levels 4 to 7 get none, and each level-3 buffer
# drives 16 leaf buffers against the kit's limit of 8. The loads of such a buffer are split along their wider
# spread into groups of 8, each behind a new buffer of the same kind at the group's middle, which adds one
# level to all of them alike
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] != "CLOCK" || $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {[llength $loads] <= 8} {
        continue
    }
    set points {}
    foreach pin $loads {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend points [list $pin $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {([llength $points] + 7) / 8}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
        set group [lrange $points $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins [lmap point $group {lindex $point 0}] \
            -buffer_name clkbuf_split_$split -net_name clknet_split_$split -location [list $x $y]
        [[sta::sta_to_db_pin [lindex $group 0 0]] getNet] setSigType CLOCK
        incr split
    }
}
puts "clock: $split buffers added below tree buffers over the fanout limit"

# column registers against the partitions' port registers
# the builder balances the column's registers against the partitions' latest registers (the views' maximum
# clock tree path), while the port registers, whose mean arrival the partition's budgets count from, lie at
# its minimum, so the column clocked its registers about 0.65 ns after the registers it talks to; delay
# buffers of the register tree's root chain are taken out until its registers meet the partition pins'
# arrival plus that minimum, at the slow corner
set view [open [lsearch -inline [abstract_views slow] *.lib]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> partition_latency
close $view
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set pin_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [lindex $hardened 0]"] -filter "name == clk_core"] {
    lappend pin_arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
}
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] * 1e9 + $partition_latency}]
set chain {}
set net [[[$block findInst clkbuf_regs_0_clk_core] findITerm A] getNet]
while {[set driver [$net getFirstOutput]] != "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
}
set excess [expr {[mean_clock_arrival clk_core slow] - $target}]
if {[llength $chain] && $excess > 0} {
    set first [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[get_pins [lindex $chain end]/A] vertices] 0] rise] clk_core slow]]
    set last [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[get_pins [lindex $chain 0]/X] vertices] 0] rise] clk_core slow]]
    set step [expr {($last - $first) / [llength $chain]}]
    set count [expr {min([llength $chain], int(round($excess / $step)))}]
    puts [format "clock: column registers %.3f ns after the partitions' port registers, %d of %d delay buffers of %.3f ns out" \
        $excess $count [llength $chain] $step]
    if {$count > 0} {
        remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
    }
}

# reserved bands
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == "Metal5"} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc is_clock_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    if {[$master findMTerm GCLK] != "NULL"} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK"} {
            return 1
        }
    }
    return 0
}

# registers hung on a trunk net
# the builder leaves a few registers on a net that also feeds its buffers, and such a net is a trunk whose
# wires must stay on Metal5 and TopMetal1 down to every pin, so each of these registers gets a leaf buffer of
# its own, of the kind that drives its neighbours, which puts it at their leaf level
set hung 0
foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
        continue
    }
    set leaf_master ""
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_clock_cell $inst]} {
            set leaf_master [[$inst getMaster] getName]
        } else {
            lappend registers [$inst getName]
        }
    }
    if {$leaf_master == "" || ![llength $registers]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst getName] ni $registers} {
            continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $leaf_master -load_pins $pin -buffer_name clkbuf_register_$hung \
            -net_name clknet_register_$hung -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
        incr hung
    }
}
puts "clock: $hung registers on trunk nets given a leaf buffer"

# clock cells out of the bands
# a clock cell under a band has no way up to Metal5 or TopMetal1, and the legalizer put most of the cells
# that were moved out back under a band; so the cells under the bands are held, the bands are blocked while
# every other cell is legalized, and the clock cells are then fixed where they landed
set held {}
set blockages {}
foreach band $bands {
    lappend blockages [odb::dbBlockage_create $block {*}$band]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] != "PLACED" || [is_clock_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    foreach band $bands {
        if {[$box yMin] < [lindex $band 3] && [$box yMax] > [lindex $band 1]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
            break
        }
    }
}
set_rule_padding
# where the column is too full for the tree's buffers beside some registers (DPL-0036 on 19 registers of the
# command FIFO in a trial, within the default search of 500 sites and 100 rows), the legalization runs again
# with a wider search, so that those cells move further rather than stop the flow
if {[catch {detailed_placement} message]} {
    puts "clock: legalization failed ($message), again with up to 600 um of displacement"
    detailed_placement -max_displacement {600 600}
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set clock_cells 0
set inside 0
foreach inst [$block getInsts] {
    if {![is_clock_cell $inst]} {
        continue
    }
    $inst setPlacementStatus FIRM
    incr clock_cells
    set box [$inst getBBox]
    foreach band $bands {
        if {[$box yMin] < [lindex $band 3] && [$box yMax] > [lindex $band 1]} {
            incr inside
        }
    }
}
puts "clock: $clock_cells clock cells fixed, $inside under a band"
