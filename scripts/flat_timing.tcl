source flow/lib/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sdc $::env(FLAT_SDC)
set without_top_spef [expr {[info exists ::env(FLAT_WITHOUT_TOP_SPEF)] && $::env(FLAT_WITHOUT_TOP_SPEF) == 1}]
set report_only [expr {[info exists ::env(FLAT_REPORT_ONLY)] && $::env(FLAT_REPORT_ONLY) == 1}]
set run "flat $mode $corner"

proc broken {message} {
    puts "FAIL $::run: $message"
    exit 2
}

proc logged {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} error]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        broken $error
    }
    return $log
}

# inputs
set inputs [list $top_netlist $partition_netlist $partition_spef $sdc]
if {!$without_top_spef} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        broken "can't read $file"
    }
}
set liberty [kit_liberty $corner RM_IHPSG13_2P_256x16_c2_bm_bist]
foreach file $liberty {
    if {![file readable $file]} {
        broken "can't read $file"
    }
}

# flat link of the top and its partitions
foreach file $liberty {
    logged { read_liberty $file }
}
logged { read_verilog $partition_netlist }
logged { read_verilog $top_netlist }
set link_log [logged { link_design hornby_cdr }]
if {[regexp -line {^Warning.*not found.*$} $link_log missing]} {
    broken "link: $missing"
}
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "cdr_quad"} {
        lappend partitions [get_full_name $cell]
    }
}
if {![llength $partitions]} {
    broken "link: no instance of cdr_quad in hornby_cdr"
}
set partition_cells {}
set all_partition_cells {}
foreach instance $partitions {
    set cells [get_cells -quiet $instance/*]
    if {![get_property [get_cells $instance] is_hierarchical] || ![llength $cells]} {
        broken "link: $instance has no cells, so cdr_quad was not read as a netlist"
    }
    dict set partition_cells $instance $cells
    lappend all_partition_cells {*}$cells
}
set top_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend top_cells $cell
    }
}
puts "PASS $run link: [llength $top_cells] top cells, [llength $partitions] partitions ([join $partitions {, }]) of [llength [dict get $partition_cells [lindex $partitions 0]]] cells"

# parasitics, the top's own and then each partition instance from the partition's own extraction
# the timer joins a partition's share of a boundary net to the top's net only when the partition is read after
# the top, and a later read of the top alone drops that share again, so both are always read together and in
# this order
proc read_parasitics {} {
    global without_top_spef top_spef partition_spef partitions
    if {!$without_top_spef} {
        logged { read_spef $top_spef }
    }
    foreach instance $partitions {
        logged { read_spef -path $instance $partition_spef }
    }
}
read_parasitics

# constraints of the mode with the clock trees propagated, measured on the annotated wires
set ::clock_tree_built 1
set sdc_log [logged { read_sdc $sdc }]
set_propagated_clock [all_clocks]

# loads set by the constraints are timed wrongly until the parasitics are read again
read_parasitics

# drivers without parasitics
# a driver with no load (the SRAM's unused port A read data) has no wire to extract, so it is not counted
proc has_load {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    return $found
}

set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated {partition 0 top 0}
set partial {partition 0 top 0}
set examples {}
foreach line [split $log "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set kind [expr {$partially eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![has_load $pin]} {
        continue
    }
    set level [expr {[regexp {^u_quad} $name] ? "partition" : "top"}]
    dict incr $kind $level
    if {![dict exists $examples $kind,$level] || [llength [dict get $examples $kind,$level]] < 3} {
        dict lappend examples $kind,$level $name
    }
}
if {$without_top_spef} {
    set counted {unannotated,partition}
    set scope "partition drivers without parasitics (the top's were not read, so its wires carry no delay)"
} else {
    set counted {unannotated,partition unannotated,top partial,partition partial,top}
    set scope "drivers without full parasitics"
}
set count 0
set names {}
foreach key $counted {
    lassign [split $key ,] kind level
    incr count [dict get [set $kind] $level]
    if {[dict exists $examples $key]} {
        lappend names {*}[dict get $examples $key]
    }
}
set annotation "$count $scope, limit $unannotated_limit; unannotated [dict get $unannotated partition] in partitions and [dict get $unannotated top] in the top, partly annotated [dict get $partial partition] and [dict get $partial top]"
if {$count > $unannotated_limit} {
    broken "parasitics: $annotation, such as [join $names {, }]"
}
puts "[expr {$without_top_spef ? "WARN" : "PASS"}] $run parasitics: $annotation"

# a flat link has no endpoint at a partition pin, so the exceptions that name one are warned about
set warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
puts "NOTE $run constraints: $sdc, [llength $warnings] warnings[expr {[llength $warnings] ? ", the first: [lindex $warnings 0]" : ""}]"

# clock arrival at each partition, late at its first buffers and from early to late at its registers
sta::worst_slack_cmd max
proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}
set clock_pins [all_registers -clock_pins]
foreach instance $partitions {
    set entry_times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk_core]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend entry_times [arrival $pin max]
        }
    }
    set early {}
    set late {}
    set middle {}
    foreach pin $clock_pins {
        if {![string match $instance/* [get_full_name $pin]]} {
            continue
        }
        set first [arrival $pin min]
        set last [arrival $pin max]
        if {$first ne "" && $last ne ""} {
            lappend early $first
            lappend late $last
            lappend middle [expr {($first + $last) / 2}]
        }
    }
    if {![llength $entry_times] || "" in $entry_times || ![llength $middle]} {
        broken "clock: clk_core reaches no buffer or register of $instance"
    }
    puts [format "NOTE %s clock %s: %.3f to %.3f ns at its first buffers, %.3f to %.3f ns at its %d registers, mean %.3f ns" \
        $run $instance [tcl::mathfunc::min {*}$entry_times] [tcl::mathfunc::max {*}$entry_times] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $middle] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
}

# groups of paths by where they start and end
set path_count 3
set top_starts [concat $top_cells [all_inputs -no_clocks]]
set top_ends [concat $top_cells [all_outputs]]
set queries {}
dict for {instance cells} $partition_cells {
    dict lappend queries partition [list $cells $cells]
    set outside [concat $top_ends]
    dict for {other other_cells} $partition_cells {
        if {$other ne $instance} {
            lappend outside {*}$other_cells
        }
    }
    dict lappend queries boundary [list $cells $outside]
}
dict lappend queries boundary [list $top_starts $all_partition_cells]
dict lappend queries top [list $top_starts $top_ends]

# worst path to each endpoint of the group, with the text of the few worst
# the timer ranks max_delay paths that ignore clock latency by an estimate, so a short search only bounds the few worst
# slacks, and every endpoint below that bound or zero is searched again and ranked by its true slack
proc group_paths {query_list delay} {
    global path_count
    set worst {}
    foreach query $query_list {
        lassign $query from to
        set slacks {}
        foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count $path_count -endpoint_path_count 1] {
            lappend slacks [get_property $end slack]
        }
        if {![llength $slacks]} {
            continue
        }
        set bound [lindex [lsort -real $slacks] [expr {min($path_count, [llength $slacks]) - 1}]]
        set ranked {}
        foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max [expr {max(0.0, $bound) + 0.001}]] {
            lappend ranked [list [get_property $end slack] $end]
        }
        set index 0
        foreach item [lsort -real -index 0 $ranked] {
            lassign $item slack end
            set text {}
            if {[incr index] <= $path_count} {
                sta::redirect_string_begin
                sta::report_path_ends [list $end]
                set text [sta::redirect_string_end]
            }
            set pin [get_full_name [get_property $end endpoint]]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack $text]
            }
        }
    }
    return [lsort -real -index 0 [dict values $worst]]
}

set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
sta::parse_report_path_options report_checks format full 0

set misses 0
foreach group {partition boundary top} {
    set figures {}
    set reports {}
    foreach {check delay} {setup max hold min} {
        set paths [group_paths [dict get $queries $group] $delay]
        if {![llength $paths]} {
            broken "$group: no $check paths, so the group is missing from the report"
        }
        set tns 0
        set count 0
        foreach path $paths {
            if {[lindex $path 0] < 0} {
                set tns [expr {$tns + [lindex $path 0]}]
                incr count
            }
        }
        set wns [lindex $paths 0 0]
        if {$wns < 0} {
            incr misses
        }
        lappend figures [format "%s WNS %.3f ns TNS %.3f ns %d violations" $check $wns $tns $count]
        lappend reports $check [lrange $paths 0 [expr {$path_count - 1}]]
    }
    set line "$run $group: [join $figures {, }]"
    puts "[expr {[regexp {WNS -} $line] ? "FAIL" : "PASS"}] $line"
    foreach {check paths} $reports {
        puts "\n$group $check, worst [llength $paths] paths"
        foreach path $paths {
            puts [lindex $path 1]
        }
    }
}

if {$misses && !$report_only} {
    puts "FAIL $run: $misses timing misses"
    exit 1
}
puts "[expr {$misses ? "FAIL" : "PASS"}] $run: $misses timing misses[expr {$without_top_spef ? ", top without parasitics" : ""}]"
exit 0
