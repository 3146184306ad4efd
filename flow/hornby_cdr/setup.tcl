set design hornby_cdr
set macros {}
set hardened {cdr_quad}
set blackboxes {cdr_quad}

# synthesis: the search's 27-bit run sum took 35 gates and 4.65 ns before wires with the technology-free abc
# pass, and 21 gates and 2.99 ns without it
set fine_without_abc 1

# scan chains per clock port, after the partitions' 32
set scan_chains {clk_core {32 33 34} clk_ctrl {35}}

# outline
set row_height 3.78
set channel 20.0
# seven rows south and north, so that the die stays twice as wide as tall with the sample buffer column added
set die_margin 26.46
# 10 um between the strips and both columns: with 20 um the top's column held 68.9% of its area in
# synthesized cells, and the clock step's legalization outside the bands moved cells by up to 287 um
set column_gap 10.0
# rows for the sample port buffers along the core's west edge, at least the same gap from the strips as the
# column
set buffer_column 25.6
set utilization 0.56
set keepout 160.0

# placement and routing
set place_density 0.66
set min_layer Metal2
set max_layer TopMetal1
# clock trunks above the last buffer level
set trunk_layers {Metal5 TopMetal1}
# the kit's cumulative antenna ratio, against which each gate's share of a long run is judged at global routing
set long_run_antenna_ratio 200

# the kit's Liberty allows 2.5 ns of slew and 0.3 pF, so repair is held to a tighter slew and buffers long wires
set max_slew 0.75
# 1,000 um: at 400 um repair added 4,367 buffers and placement lost 0.5 ns
set max_wire_length 1000

# legalization after the tree and the repairs: the column is the top's only room for cells, and in the
# fifteenth pass a resized search register found no free site among the held cells after the tree
# (DPL-0036), so where that happens every cell is legalized
if {[info procs legalize_changed] != "" && [info procs legalize_held_cells] == ""} {
    rename legalize_changed legalize_held_cells
    proc legalize_changed {masters} {
        if {![catch {legalize_held_cells $masters} message]} {
            return
        }
        puts "legalization with held cells failed ($message), legalizing every cell"
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
            }
        }
        detailed_placement
        puts "legalized with no cells held"
    }
}

# room for the port diodes: the buffers of the column's input ports keep three free sites (a diode's width) on
# their east side until the global routing stage places a diode beside each. In the sixteenth pass the column
# held about 80% of each 50 um square near the command pins, the diodes were legalized up to 270 um from their
# gates, and their own wires took cmd_data[30] to an antenna ratio of 354 on Metal4
set port_diode_sites 3
if {[info procs set_rule_padding] != "" && [info procs set_master_padding] == ""} {
    rename set_rule_padding set_master_padding
    proc set_rule_padding {} {
        set_master_padding
        set block [ord::get_db_block]
        set gates {}
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"
                    || [string match smp_data* [$bterm getName]]} {
                continue
            }
            # a port's own buffer only, so nothing is padded ahead of buffer_ports
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] == 1} {
                dict set gates [[lindex $loads 0] getName] [[[lindex $loads 0] getMaster] getName]
            }
        }
        set sites [expr {[$block findInst antenna_1] == "NULL" ? $::port_diode_sites : 0}]
        set rule {}
        set plain {}
        dict for {name master} $gates {
            if {$master in $::padded_masters} {
                lappend rule [sta::find_instance $name]
            } else {
                lappend plain [sta::find_instance $name]
            }
        }
        if {$plain != {}} {
            set_placement_padding -instances $plain -left 0 -right $sites
        }
        if {$rule != {}} {
            set_placement_padding -instances $rule -left $::rule_padding_sites \
                -right [expr {max($sites, $::rule_padding_sites)}]
        }
        puts "padding: [dict size $gates] input port gates, $sites sites east"
    }
}
