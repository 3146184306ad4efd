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
