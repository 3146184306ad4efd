source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/lib/trunks.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

# the routed top's trunks that the ECO step routed again without the trunk stage's obstructions, and that
# left the trunk layers there, as the clock-layer check names them, routed once more as the trunk stage does:
# the other trunks held, every other net fixed, and the layers below the trunks closed outside the pin windows
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/9_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal $min_layer-$max_layer -clock [join $trunk_layers -]
set trunks [clock_trunk_nets]

set in [open $::env(BUILD_ROOT)/checks/clock-layers-hornby_cdr.txt]
set names [regexp -all -inline -line {^FAIL trunk (\S+): (?:Metal|Via)} [read $in]]
close $in
set again {}
foreach {line name} $names {
    set net [$block findNet $name]
    if {$net == "NULL" || [lsearch -exact $trunks $net] < 0} {
        error "trunk eco: $name is not a trunk net"
    }
    lappend again $net
}

set low_layers {}
set bottom [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
for {set level [[$tech findLayer $min_layer] getRoutingLevel]} {$level < $bottom} {incr level} {
    lappend low_layers [[$tech findRoutingLayer $level] getName]
}
set pin_access [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

set others {}
foreach net $trunks {
    if {[lsearch -exact $again $net] < 0} {
        lappend others $net
    }
}
foreach net $again {
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# the routed database's access points go first: the router crashed writing its own over them (signal 11 in
# dbITerm::setAccessPoint), as the trunk stage found for the session after its own
set access_indices {}
foreach inst [$block getInsts] {
    dict set access_indices [$inst getPinAccessIdx] 1
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach index [dict keys $access_indices] {
            if {$index >= 0} {
                $master clearPinAccess $index
            }
        }
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

hold_nets $others
route_clock_trunks $again $low_layers $pin_access trunk_eco_drc.rpt
release_nets $others

set in [open $::env(BUILD)/reports/trunk_eco_drc.rpt]
if {$again == {}} {
    error "trunk eco: the clock-layer check names no trunk"
}
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "trunk eco: [llength $again] trunks routed again, $markers markers"
if {$markers > 0} {
    error "trunk eco: $markers markers after routing [lmap net $again {$net getName}]"
}
foreach net $again {
    if {[$net getWire] == "NULL"} {
        error "trunk eco: [$net getName] has no wire"
    }
}
write_db $::env(BUILD)/9_eco.odb
