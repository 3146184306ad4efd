# resistance from the kit's LibreLane configuration (libs.tech/librelane/config.tcl, LAYERS_RC and VIAS_R);
# TopMetal1 and TopMetal2 take the values that OpenROAD derives from the kit's technology LEF
#
# capacitance of Metal2 to Metal5 is a least-squares fit of the routed partition's extraction (17,333 nets
# over 20 um, median error 8%) to each net's routed length per layer. With the configuration's values
# (Metal5 0.086 fF/um against 0.215 extracted) the extracted slack came out 1.6 ns below global routing's.
# Each corner takes sign-off's spread of the capacitance, 12% up at slow and down at fast; a session with
# one corner times the slow one
foreach scene [sta::find_scenes_matching *] {
    set corner {}
    set scale 1.12
    if {$scene != "default"} {
        set corner [list -corner $scene]
    }
    if {$scene == "fast"} {
        set scale 0.88
    }
    foreach {layer resistance capacitance} {
        Metal1 8.54576e-03 1e-10
        Metal2 2.53519e-03 1.559e-04
        Metal3 1.54329e-03 2.133e-04
        Metal4 6.31424e-04 1.517e-04
        Metal5 6.84051e-04 2.154e-04
        TopMetal1 1.280488e-05 1.108496e-04
        TopMetal2 7.25e-06 9.006e-05
    } {
        set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} {Via1 2.0e-03 Via2 2.0e-03 Via3 2.0e-03 Via4 2.0e-03 TopVia1 0.4e-03 TopVia2 0.22e-03} {
        set_layer_rc {*}$corner -via $via -resistance $resistance
    }

    # placement estimates: signals over the routing layers below TopMetal1, clock trunks on Metal4 and Metal5
    set_wire_rc {*}$corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc {*}$corner -clock -layers {Metal4 Metal5}
}
