# top placement hooks

# after the global placer, ahead of scan stitching
proc after_placer_buffers {} {
    global keepout
    # the placer lets cells overhang a hard blockage's edge, so any that reach into the keep-out are moved out
    # west or south, whichever is nearer, and none may remain
    if {[info exists keepout]} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set keepout_x [expr {[$die xMax] - round($keepout * $dbu)}]
        set keepout_y [expr {[$die yMax] - round($keepout * $dbu)}]
        set moved 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] <= $keepout_x || [$box yMax] <= $keepout_y} {
                continue
            }
            lassign [$inst getLocation] x y
            if {[$box xMax] - $keepout_x < [$box yMax] - $keepout_y} {
                $inst setLocation [expr {$keepout_x - [$box getDX]}] $y
            } else {
                $inst setLocation $x [expr {$keepout_y - [$box getDY]}]
            }
            incr moved
        }
        puts "keep-out: $moved cells moved out"
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
                error "keep-out: [$inst getName] lies in the north-east keep-out"
            }
        }
    }
}
