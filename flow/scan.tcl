set block [ord::get_db_block]

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm == "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc flop_driver {iterm} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
        return NULL
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    return NULL
}

proc flop_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan: [$inst getName] has [llength $clocks] clocks"
    }
    return [get_full_name $clocks]
}

# scan flops by clock
set flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
        continue
    }
    set clock [flop_clock $inst]
    dict lappend flops $clock $inst
    dict set clock_of $inst $clock
}

# a synchronizer's first stage takes D from a tie cell or from a flop of another clock
proc first_stage {inst clock_of} {
    set driver [flop_driver [$inst findITerm D]]
    if {$driver == "NULL"} {
        return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {[dict exists $clock_of $driver] && [dict get $clock_of $driver] != [dict get $clock_of $inst]} {
        return 1
    }
    return 0
}

# chains by location: equal slices by height, each runs west along its lower half and back east
# along its upper half, so both ends lie near the east edge where the scan ports are
proc order_chain {insts} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $points $half end]]
    set order {}
    foreach point [concat $lower $upper] {
        lappend order [lindex $point 0]
    }
    return $order
}

set tie_nets {}
set report [open $::env(BUILD)/reports/scan_chains.txt w]
dict for {clock chains} $scan_chains {
    if {![dict exists $flops $clock]} {
        error "scan: no flops on $clock"
    }
    set members [dict get $flops $clock]
    set points {}
    foreach inst $members {
        lappend points [list $inst [lindex [$inst getLocation] 1]]
    }
    set members {}
    foreach point [lsort -integer -index 1 $points] {
        lappend members [lindex $point 0]
    }
    set count [llength $chains]
    set total [llength $members]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set chain [order_chain [lrange $members $first $last]]

        # first stages move from the end of the chain to its start, where the synchronizers of a FIFO can
        # stand side by side
        for {set moved 0} {$moved < [llength $chain] && [first_stage [lindex $chain end] $clock_of]} {incr moved} {
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        }
        if {[first_stage [lindex $chain end] $clock_of]} {
            error "scan: chain [lindex $chains $i] ends on a synchronizer"
        }

        set index [lindex $chains $i]
        set previous [scan_port_net $block "scan_in\[$index\]"]
        foreach inst $chain {
            set scd [$inst findITerm SCD]
            set old [$scd getNet]
            if {$old != "NULL"} {
                lappend tie_nets $old
                $scd disconnect
            }
            $scd connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous == "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }

        # the tail drives scan_out in place of the tie that the rtl left there
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set old [$bterm getNet]
        if {$old != "NULL"} {
            $bterm disconnect
            lappend tie_nets $old
        }
        $bterm connect $previous
        puts $report "chain $index $clock [llength $chain] flops [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
}
close $report

# ties left without loads go
set removed 0
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                incr removed
            }
        }
        odb::dbNet_destroy $net
    }
}
puts "scan: [dict size $scan_chains] clocks stitched, $removed ties removed"
puts [exec cat $::env(BUILD)/reports/scan_chains.txt]
