source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
set sdc $::env(SDC)
set netlist $::env(BUILD)/final.v
set spef $::env(BUILD)/${design}_$corner.spef

proc fail {message} {
    puts "FAIL hand-off sdc: $message"
    exit 2
}

# final netlist and parasitics of the corner, partitions by their timing views
set liberty [kit_liberty $corner $macros]
if {[info exists hardened]} {
    foreach block $hardened {
        lappend liberty $::env(BUILD_ROOT)/$block/${block}_$corner.lib
    }
}
foreach file [concat $liberty $netlist $spef $sdc] {
    if {![file readable $file]} {
        fail "can't read $file"
    }
}
foreach file $liberty {
    read_liberty $file
}
read_verilog $netlist
link_design $design
read_spef $spef

# every constraint command that the mode's file runs is recorded with its line, and every object query with
# the words that made it, so that an object list can be written back as the query that found it
namespace eval handoff {
    variable file [file normalize $::sdc]
    variable calls {}
    variable queries {}
    variable depth 0
}

proc handoff::line {} {
    variable file
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $file} {
            return [dict get $frame line]
        }
    }
    return {}
}

proc handoff::constraint {command real words} {
    variable depth
    variable calls
    if {$depth == 0} {
        set line [line]
        if {$line ne ""} {
            lappend calls [list $line $command $words]
        }
    }
    incr depth
    catch {uplevel 2 [linsert $words 0 $real]} result options
    incr depth -1
    return -options $options $result
}

# only the file's own queries count, not those of the helper that it sources
proc handoff::query {command real words} {
    variable queries
    variable file
    set caller [info frame [expr {[info frame] - 2}]]
    set direct [expr {[dict get $caller type] eq "source" && [file normalize [dict get $caller file]] eq $file}]
    set failed [catch {uplevel 2 [linsert $words 0 $real]} result options]
    if {$direct && !$failed && $result ne "" && ![regexp {_p_[A-Za-z]+\M} $words]} {
        dict set queries $result "\[[join [concat $command [lmap word $words {handoff::quoted $word}]]]\]"
    }
    return -options $options $result
}

# the timer's commands live in its namespace, where the renamed one must stay, and are imported; the import
# follows a renamed command, so the global name is pointed at the new one again
proc handoff::wrap {name handler} {
    set origin [namespace origin ::$name]
    set real [namespace qualifiers $origin]::handoff_real_$name
    rename $origin $real
    proc $origin {args} "::handoff::$handler $name $real \$args"
    if {$origin ne "::$name"} {
        rename ::$name {}
        interp alias {} ::$name {} $origin
    }
}

set constraint_commands {create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    set_output_delay set_max_delay set_min_delay set_max_time_borrow set_multicycle_path set_propagated_clock
    set_case_analysis unset_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_port_fanout_number set_resistance set_timing_derate set_operating_conditions
    set_wire_load_model set_wire_load_mode set_min_pulse_width set_units}
foreach command $constraint_commands {
    if {[info commands ::$command] ne ""} {
        handoff::wrap $command constraint
    }
}
foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs
        all_clocks all_registers current_design} {
    handoff::wrap $command query
}

# a list of names is written as one braced string of names
proc handoff::quoted {word} {
    if {[regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
        return $word
    }
    set names [join $word]
    if {[llength $names] == [llength $word] && ![regexp {[{}\\"]} $names]} {
        return "{$names}"
    }
    return "{$word}"
}

# the constraints as sign-off reads them; the helper's at_mean_arrival propagates the clocks through the timer's
# own command, which is recorded at the line that asked for the arrival
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    fail "$sdc: $message"
}

# the arrivals are read as sign-off times them, with the parasitics read again after the constraints, since the
# timer keeps a net's reduced model from before a load or driver that the constraints set
read_spef $spef
sta::worst_slack_cmd max

# early and late arrival of a clock's rising edge at a reference pin
proc arrival {pin clock side} {
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clocks ne [list $clock]} {
        fail "reference pin [get_full_name $pin] is reached by clocks {$clocks}, not by $clock alone"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] || $found ne $clock} {
        fail "no propagated rising edge of $clock at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# a port delay against a reference pin becomes a delay against the clock's edge at the port; the timer counts a
# maximum delay from the pin's late arrival and a minimum delay from its early one, for inputs and outputs alike
set references {}
proc resolved {command words} {
    global references
    set keys {-clock -reference_pin}
    set positional {}
    set flags {}
    set options {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in $keys} {
            dict set options $word [lindex $words [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend positional $word
        }
    }
    if {![dict exists $options -reference_pin]} {
        return [list $words]
    }
    if {"-clock_fall" in $flags || [llength $positional] != 2} {
        fail "$command [join $words]: only a rising clock edge and one delay are resolved"
    }
    lassign $positional delay objects
    set pin [dict get $options -reference_pin]
    set clock [get_name [get_clocks [dict get $options -clock]]]
    set sides {}
    foreach side {-max -min} {
        if {$side in $flags} {
            lappend sides $side
        }
    }
    if {$sides eq ""} {
        set sides {-max -min}
    }
    set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
    set late [arrival $pin $clock max]
    set early [arrival $pin $clock min]
    dict set references [list $clock [get_full_name $pin]] [list $early $late]
    set commands {}
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend commands [concat -clock $clock $side $flags [format %.6f $value] [list $objects]]
    }
    return $commands
}

proc object_type {word} {
    set types [lsort -unique [lmap item $word {
        expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] ? $type : "text"}
    }]]
    return [expr {[llength $types] == 1 ? $types : "mixed"}]
}

proc rendered {word} {
    set queries $handoff::queries
    if {[dict exists $queries $word]} {
        return [dict get $queries $word]
    }
    set type [expr {[llength $word] ? [object_type $word] : "text"}]
    set finders {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}
    if {[dict exists $finders $type]} {
        set names [lmap object $word {get_full_name $object}]
        return "\[[dict get $finders $type] [handoff::quoted [join $names]]\]"
    }
    if {$type ne "text"} {
        fail "can't write an object list of kind $type: $word"
    }
    return [handoff::quoted $word]
}

# long commands go on in lines of their own; a backslash and newline stand for a space, in braces too
proc folded {text} {
    set lines {}
    set current {}
    foreach word [split $text " "] {
        if {$current ne "" && [string length "$current $word"] > 116} {
            lappend lines "$current \\"
            set current "    $word"
        } else {
            set current [expr {$current eq "" ? $word : "$current $word"}]
        }
    }
    lappend lines $current
    return [join $lines \n]
}

set commands {}
foreach call $handoff::calls {
    lassign $call line command words
    set variants [list $words]
    if {$command in {set_input_delay set_output_delay}} {
        set variants [resolved $command $words]
    }
    foreach variant $variants {
        dict lappend commands $line [folded [join [concat $command [lmap word $variant {rendered $word}]]]]
    }
}

# the file's own text, every comment kept and each statement replaced by the commands that it ran
set in [open $sdc]
set lines [split [string trimright [read $in] \n] \n]
close $in
set body {}
set blank 1
set propagated 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set first [expr {$index + 1}]
    set text [lindex $lines $index]
    if {[string trim $text] eq ""} {
        if {!$blank} {
            lappend body ""
        }
        set blank 1
        continue
    }
    if {[string match #* [string trim $text]]} {
        lappend body $text
        set blank 0
        continue
    }
    while {![info complete "$text\n"] && $index + 1 < [llength $lines]} {
        append text \n [lindex $lines [incr index]]
    }
    set last [expr {$index + 1}]
    set written {}
    for {set line $first} {$line <= $last} {incr line} {
        if {$line > $first && [string match #* [string trim [lindex $lines $line-1]]]} {
            lappend written [string trim [lindex $lines $line-1]]
        }
        if {[dict exists $commands $line]} {
            lappend written {*}[dict get $commands $line]
            dict unset commands $line
        }
    }
    if {$written eq ""} {
        continue
    }
    if {!$propagated && [lsearch -glob $written set_propagated_clock*] >= 0} {
        lappend body "# the clocks are propagated, since the port delays below count from their arrival on the tree"
        set propagated 1
    }
    lappend body {*}$written
    set blank 0
}
if {[dict size $commands]} {
    fail "commands at lines [dict keys $commands] of $sdc lie in no statement"
}
if {[lindex $body end] eq ""} {
    set body [lrange $body 0 end-1]
}

# where the file comes from, and the arrivals that its port delays hold
proc digest {file} {
    return "[file tail $file] [string range [lindex [exec sha256sum $file] 0] 0 11]"
}
set commit [exec git rev-parse --short=7 HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with uncommitted changes"
}
set views [lrange $liberty [llength [kit_liberty $corner $macros]] end]
set header [list \
    "# generated by scripts/handoff_sdc.tcl from $sdc at commit $commit," \
    "# for the $corner corner of the build [file normalize $::env(BUILD_ROOT)], timed in OpenSTA with the kit's Liberty" \
    "# inputs by sha256: [join [lmap file [concat $sdc $netlist $spef $views] {digest $file}] {, }]" \
    "# the constraints count port delays from a reference register's clock arrival, which the sign-off command's" \
    "# sdc.tcl finds. Here each delay counts from the clock's edge at its port instead: the register's late arrival" \
    "# at this corner is added to an input's maximum delay and taken from an output's, and its early arrival" \
    "# likewise for minimum delays. The arrivals are:"]
dict for {reference times} $references {
    lassign $reference clock pin
    lassign $times early late
    lappend header [format "#   %s at %s, early %.6f ns, late %.6f ns" $clock $pin $early $late]
    lappend header [format "#     (the mean over the clock's registers, which the reference is nearest to, is %.6f ns)" \
        [mean_clock_arrival $clock]]
}
if {![dict size $references]} {
    fail "$sdc sets no port delay against a reference pin"
}

set mode [lindex [split [file tail $sdc] .] 1]
set out $::env(HANDOFF)/$design/$design.$mode.$corner.sdc
file mkdir [file dirname $out]
set file [open $out w]
puts $file [join [concat $header {""} $body] \n]
close $file
puts "hand-off sdc: $out, [llength [lsearch -all -not -regexp $body {^(#|$)}]] commands, [dict size $references] clock arrivals"
