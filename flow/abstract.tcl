source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

# one corner in this session, so the model carries only its own delays, and no driving cell in the constraints,
# so its arcs leave the drivers to the level above
set corner $::env(CORNER)
set ::timing_view 1
read_db $::env(BUILD)/5_place.odb
read_views $corner 0
read_constraints
estimate_parasitics -placement

if {$corner == "slow"} {
    write_block_lef $::env(BUILD)/$design.lef $::env(BUILD)/5_place.odb
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(BUILD)/${design}_$corner.lib
