source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

# slow corner for setup, fast for hold
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/5_place.odb
define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat [kit_liberty $corner $macros] [lsearch -all -inline [abstract_views $corner] *.lib]] {
        read_liberty -corner $corner $file
    }
}
read_constraints
set_dont_use [kit_dont_use]
estimate_parasitics -placement

# trunk wires are estimated on their own layers
set_routing_layers -signal $min_layer-$max_layer -clock [join $trunk_layers -]

# a clock cell in a row under a reserved band needs a horizontal trunk run inside the band, where Metal5 is
# closed to it, so clock gates and buffers move to the nearest row outside every band at the same x
proc move_clock_cells_out_of_bands {} {
    set block [ord::get_db_block]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == "Metal5"} {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set free_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set covered 0
        foreach band $bands {
            lassign $band x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend free_rows $row
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set clock_cell [string match *lgcp* [$master getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" && ![$master isSequential]} {
                set clock_cell 1
            }
        }
        if {!$clock_cell || [$master isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set inside 0
        foreach band $bands {
            lassign $band x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        set best ""
        foreach row $free_rows {
            set row_box [$row getBBox]
            if {[$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} {
                continue
            }
            set distance [expr {abs([$row_box yMin] - [$box yMin])}]
            if {$best == "" || $distance < $best_distance} {
                set best $row
                set best_distance $distance
            }
        }
        if {$best == ""} {
            continue
        }
        $inst setOrient [$best getOrient]
        $inst setLocation [$box xMin] [[$best getBBox] yMin]
        incr moved
    }
    puts "clock cells: $moved moved out of the reserved bands"
}

move_clock_cells_out_of_bands
source $::env(FLOW)/$::env(LEVEL)/clock.tcl
move_clock_cells_out_of_bands

# the new clock cells are legalized before repair, which then sees the cells where they stay; legalizing
# them only after repair moved a tenth of the cells by up to 40 um and took the worst path from -0.33 to -1.68 ns
set_rule_padding
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# latency and skew with the internal latency of hardened blocks added at their clock pins
report_clock_latency -include_internal_latency > $::env(BUILD)/reports/cts_clock.txt
report_clock_skew -setup -include_internal_latency >> $::env(BUILD)/reports/cts_clock.txt
report_clock_skew -hold -include_internal_latency >> $::env(BUILD)/reports/cts_clock.txt

# registers on port paths against their clock's mean arrival, at each corner
set port_registers [port_register_pins]
set out [open $::env(BUILD)/reports/cts_port_registers.txt w]
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_property $clock name]] name arrivals means
    set period [get_property $clock period]
    dict for {corner mean} $means {
        set count 0
        set worst 0.0
        set worst_pin ""
        dict for {pin corners} $arrivals {
            if {![dict exists $port_registers [get_full_name $pin]] || ![dict exists $corners $corner]} {
                continue
            }
            incr count
            set offset [expr {abs([dict get $corners $corner] - $mean) * 1e9}]
            if {$offset > $worst} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
        }
        puts $out [format "%s %s: mean %.3f ns, %d port registers, worst offset %.3f ns (%.1f%% of the period) at %s" \
            $name $corner [expr {$mean * 1e9}] $count $worst [expr {100 * $worst / $period}] $worst_pin]
    }
}
close $out
puts [exec cat $::env(BUILD)/reports/cts_port_registers.txt]

# setup on the worst endpoint only, since a pass over every violating endpoint took many minutes here
# for no gain in slack, then without the long rebuffer runs that the setup pass can leave on a side path;
# hold at both corners with a margin
set masters [cell_masters]
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.1 -repair_tns 0 -verbose
remove_buffer_chains 4
repair_timing -hold -hold_margin 0.1 -verbose
legalize_changed $masters
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts
set out [open $::env(BUILD)/reports/cts.txt a]
puts $out [format "hold_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
close $out
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(BUILD)/reports/cts_paths.txt
write_stage 6_cts.odb
