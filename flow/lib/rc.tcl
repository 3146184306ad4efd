# layer rc from the kit's LibreLane configuration (libs.tech/librelane/config.tcl, LAYERS_RC and VIAS_R),
# a fit of OpenROAD's estimates to extraction; TopMetal1 and TopMetal2 take the values that OpenROAD derives
# from the kit's technology LEF, which that configuration lists beside the fit
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
set_layer_rc -layer TopMetal1 -resistance 1.280488e-05 -capacitance 1.108496e-04
set_layer_rc -layer TopMetal2 -resistance 7.25e-06 -capacitance 9.006e-05

set_layer_rc -via Via1 -resistance 2.0e-03
set_layer_rc -via Via2 -resistance 2.0e-03
set_layer_rc -via Via3 -resistance 2.0e-03
set_layer_rc -via Via4 -resistance 2.0e-03
set_layer_rc -via TopVia1 -resistance 0.4e-03
set_layer_rc -via TopVia2 -resistance 0.22e-03

# placement estimates: signals over the routing layers below TopMetal1, clock trunks on Metal4 and Metal5
set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock -layers {Metal4 Metal5}
