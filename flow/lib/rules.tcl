# scan flops, as the kit's Liberty marks them with a test_cell group
proc kit_scan_cells {} {
    if {[info exists ::kit_scan_cells]} {
        return $::kit_scan_cells
    }
    set cells {}
    foreach file [kit_liberty typ {}] {
        set in [open $file]
        set cell {}
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {[regexp {^\s*test_cell\s*\(} $line] && $cell != ""} {
                lappend cells $cell
            }
        }
        close $in
    }
    if {$cells == {}} {
        error "rules: no scan cell in the kit's Liberty"
    }
    set ::kit_scan_cells [lsort -unique $cells]
    return $::kit_scan_cells
}

# rule cells: scan flops and cells with five or more signal pins in the kit's LEF, with the reason for each
proc rule_masters {} {
    set scan [kit_scan_cells]
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || [$master isFiller]} {
                continue
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                    incr signals
                }
            }
            set name [$master getName]
            if {$name in $scan} {
                dict set masters $name "scan flop, $signals signal pins"
            } elseif {$signals >= 5} {
                dict set masters $name "$signals signal pins"
            }
        }
    }
    return $masters
}

# one site each side of every rule cell
set rule_padding_sites 1

proc set_rule_padding {} {
    set masters [dict keys [rule_masters]]
    set_placement_padding -masters $masters -left $::rule_padding_sites -right $::rule_padding_sites
    set ::padded_masters $masters
    puts "padding: [llength $masters] rule masters, $::rule_padding_sites site each side"
}

proc report_rule_cells {file} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_um [expr {double([$site getWidth]) / [$block getDbUnitsPerMicron]}]
    set counts {}
    foreach inst [$block getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    set masters [rule_masters]
    set out [open $file w]
    puts $out "rule cells of [$block getName]: scan flops (test_cell in the kit's Liberty) and cells with five or more"
    puts $out "signal pins (the kit's LEF), padded by $::rule_padding_sites site of [format %.2f $site_um] um on each side"
    puts $out ""
    puts $out [format "%-24s %-28s %5s %5s %9s" master reason left right instances]
    set total 0
    foreach name [lsort [dict keys $masters]] {
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        incr total $count
        puts $out [format "%-24s %-28s %5d %5d %9d" $name [dict get $masters $name] \
            $::rule_padding_sites $::rule_padding_sites $count]
    }
    puts $out ""
    puts $out "[dict size $masters] rule masters in the kit, $total rule cells placed"
    close $out
}

# Metal5 track heights of the block's grid, in database units
proc metal5_tracks {} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal5]]
    if {$grid == "NULL"} {
        error "rules: no Metal5 track grid"
    }
    set die [$block getDieArea]
    set tracks {}
    foreach y [$grid getGridY] {
        if {$y >= [$die yMin] && $y <= [$die yMax]} {
            lappend tracks $y
        }
    }
    return $tracks
}

# tracks wholly inside a band; a wire on a band's edge track would stick out of it
proc band_tracks {tracks bands} {
    set count 0
    foreach y $tracks {
        foreach band $bands {
            if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
                incr count
                break
            }
        }
    }
    return $count
}

# a band from the first Metal5 track at or above the given height, a quarter of the pitch's tracks tall
proc band_at {height pitch} {
    set tracks [metal5_tracks]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    if {$pitch % (4 * $track_pitch)} {
        error "rules: a pitch of $pitch is not a multiple of four Metal5 tracks"
    }
    foreach y $tracks {
        if {$y >= $height} {
            return [list $y [expr {$y + $pitch / 4}]]
        }
    }
    error "rules: no Metal5 track above $height"
}

# the bands as Metal5, Via4 and TopVia1 blockages across the outline; when they hold less than a quarter of
# the outline's Metal5 tracks, a band along the north edge makes up the rest
proc reserve_bands {bands} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set tracks [metal5_tracks]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set quarter [expr {([llength $tracks] + 3) / 4}]
    set missing [expr {$quarter - [band_tracks $tracks $bands]}]
    if {$missing > 0} {
        while {[band_tracks $tracks [concat $bands [list [list [expr {[$die yMax] - $missing * $track_pitch}] [$die yMax]]]]] < $quarter} {
            incr missing
        }
        lappend bands [list [expr {[$die yMax] - $missing * $track_pitch}] [$die yMax]]
    }
    foreach band $bands {
        foreach layer {Metal5 Via4 TopVia1} {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]
        }
    }
    puts [format "Metal5 bands cover %d of %d tracks" [band_tracks $tracks $bands] [llength $tracks]]
    return $bands
}

# the bands that the floorplan reserved: full-width Metal5 blockages, bottom and top
proc reserved_bands {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == "Metal5" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    return [lsort -integer -index 0 $bands]
}

proc report_bands {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tracks [metal5_tracks]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set bands [reserved_bands]
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend blocked [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
    }
    set out [open $file w]
    puts $out "reserved Metal5 bands of [$block getName]: Metal5, Via4 and TopVia1 blocked across the outline"
    puts $out [format "Metal5 tracks every %.2f um from %.2f to %.2f um" [expr {double($track_pitch) / $dbu}] \
        [expr {double([lindex $tracks 0]) / $dbu}] [expr {double([lindex $tracks end]) / $dbu}]]
    puts $out ""
    puts $out [format "%-8s %10s %10s %8s %s" band "bottom um" "top um" tracks "blocked layers"]
    set index 0
    foreach band $bands {
        set layers {}
        foreach layer {Metal5 Via4 TopVia1} {
            if {[dict exists $blocked $layer] && $band in [dict get $blocked $layer]} {
                lappend layers $layer
            }
        }
        puts $out [format "%-8d %10.2f %10.2f %8d %s" $index [expr {double([lindex $band 0]) / $dbu}] \
            [expr {double([lindex $band 1]) / $dbu}] [band_tracks $tracks [list $band]] [join $layers {, }]]
        incr index
    }
    set reserved [band_tracks $tracks $bands]
    puts $out ""
    puts $out [format "%d of %d Metal5 tracks reserved (%.1f%%), a quarter is %d; edge tracks are not counted" \
        $reserved [llength $tracks] [expr {100.0 * $reserved / [llength $tracks]}] [expr {([llength $tracks] + 3) / 4}]]
    close $out
}
