source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

set out $::env(HANDOFF)/$design
read_db $::env(BUILD)/final.odb
foreach file [kit_liberty slow {}] {
    read_liberty $file
}
set block [ord::get_db_block]

# abstract and netlist with supply pins, fill left out as in the final netlist
write_block_lef $out/$design.lef $::env(BUILD)/final.odb
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $out/${design}_pg.v

# rule reports
report_rule_cells $out/rule_cells.txt
report_bands $out/bands.txt

# scan chains, traced from each scan_in port through buffers to the next scan input, a hardened block's
# chain or a scan_out port
set cell_kinds {}
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set kind other
        set cell [get_lib_cells -quiet */$name]
        if {$cell != ""} {
            if {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            }
        }
        dict set cell_kinds $name $kind
    }
    return [dict get $cell_kinds $name]
}

proc scan_successor {net} {
    set found {}
    set nets [list [list $net 0]]
    while {$nets != {}} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $index $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list block [list $inst $index] $inverted]
            } elseif {$pin == "SCD" && [$master getName] in [kit_scan_cells]} {
                lappend found [list flop $inst $inverted]
            } elseif {[cell_kind $master] != "other"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend nets [list [$output getNet] [expr {$inverted ^ ([cell_kind $master] == "inverter")}]]
                    }
                }
            }
        }
    }
    return $found
}

# the clock port behind a clock pin, through the tree's buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net == "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver == "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input == "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input == "NULL"} {
            return [$inst getName]
        }
        set iterm $input
    }
    return none
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# chains of a hardened block, from its own hand-off order
set block_chains {}
if {[info exists hardened]} {
    foreach block_name $hardened {
        set in [open $::env(HANDOFF)/$block_name/scan_order.csv]
        gets $in
        while {[gets $in line] >= 0} {
            lassign [split $line ,] chain position instance cell clock
            dict lappend block_chains [list $block_name $chain] [list $instance $cell $clock]
        }
        close $in
    }
}

set chains {}
set longest [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set order {}
    set inversions 0
    set next [scan_successor [$bterm getNet]]
    while {1} {
        if {[llength $next] != 1} {
            error "scan: chain $index has [llength $next] successors after [llength $order] flops"
        }
        lassign [lindex $next 0] kind object inverted
        incr inversions $inverted
        if {$kind == "port"} {
            if {$object != $index} {
                error "scan: chain $index ends at scan_out\[$object\]"
            }
            break
        } elseif {$kind == "flop"} {
            lappend order [list [plain_name [$object getName]] [[$object getMaster] getName] \
                [clock_port [$object findITerm CLK]]]
            set next [scan_successor [[$object findITerm Q] getNet]]
        } else {
            lassign $object inst block_chain
            set instance [$inst getName]
            foreach flop [dict get $block_chains [list [[$inst getMaster] getName] $block_chain]] {
                lassign $flop name cell block_clock
                lappend order [list $instance/$name $cell [clock_port [$inst findITerm $block_clock]]]
            }
            set next [scan_successor [[$inst findITerm "scan_out\[$block_chain\]"] getNet]]
        }
        if {[llength $order] > $longest} {
            error "scan: chain $index does not end"
        }
    }
    dict set chains $index [list $order $inversions]
}
if {[dict size $chains] == 0} {
    error "scan: no chain from a scan_in port"
}

# the clock that the flow stitched each of this level's own chains on, and every flop on it
set chain_clock {}
dict for {clock indices} $scan_chains {
    foreach index $indices {
        dict set chain_clock $index $clock
    }
}

# shift protocol, as the shift constraints state it
set sdc constraints/$design.shift.sdc
set in [open $sdc]
set text [read $in]
close $in
set periods {}
foreach {-> clock period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $text] {
    dict set periods $clock $period
}
set held {}
foreach {-> value ports} [regexp -all -inline {set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $text] {
    foreach port $ports {
        dict set held $port $value
    }
}
foreach port {scan_en test_mode} {
    if {![dict exists $held $port]} {
        error "scan: $sdc holds no value on $port"
    }
}
set resets [lsearch -all -inline [dict keys $held] rst_*]
if {$resets == {}} {
    error "scan: $sdc holds no reset"
}

set csv [open $out/scan_order.csv w]
puts $csv "chain,position,instance,cell,clock"
set report [open $out/scan_chains.txt w]
puts $report "Scan chains of $design, traced through its final database"
puts $report ""
puts $report "Shift, from $sdc:"
puts $report "  scan_en at [dict get $held scan_en], test_mode at [dict get $held test_mode]"
puts $report "  [join [lmap port $resets {string cat $port " at " [dict get $held $port]}] {, }],\
so every reset is inactive while the chains shift"
dict for {clock period} $periods {
    puts $report [format "  %s at %.1f ns (%.0f MHz), scan data taken on the rising edge" $clock $period [expr {1000.0 / $period}]]
}
puts $report ""
puts $report "With scan_en at 0 the flops take their functional inputs. Position 1 is the flop fed from scan_in,"
puts $report "and the flop at the chain's length drives scan_out, so its value is the first bit shifted out."
puts $report "The full order is in scan_order.csv."
puts $report ""
puts $report [format "%-5s %-12s %-12s %-9s %6s %-10s %s" chain "scan in" "scan out" clock length inversions "first and last flop"]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] order inversions
    set clocks [lsort -unique [lmap flop $order {lindex $flop 2}]]
    set clock [expr {[dict exists $chain_clock $index] ? [dict get $chain_clock $index] : [lindex $clocks 0]}]
    if {$clocks != [list $clock]} {
        error "scan: chain $index on $clock has flops on $clocks"
    }
    set position 0
    foreach flop $order {
        puts $csv [join [concat $index [incr position] $flop] ,]
    }
    puts $report [format "%-5d %-12s %-12s %-9s %6d %-10d %s" $index "scan_in\[$index\]" "scan_out\[$index\]" $clock \
        [llength $order] $inversions "[lindex $order 0 0] to [lindex $order end 0]"]
}
close $csv
close $report
puts "hand-off: [dict size $chains] scan chains of $design"
