source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

read_db $::env(BUILD)/2_floorplan.odb
read_views slow 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the column: followpins and TopMetal1 straps for the top's own cells, TopMetal2 across the die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set core [$block getCoreArea]
set column_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set right [[$inst getBBox] xMax]
        if {$right > $column_left} {
            set column_left $right
        }
    }
}
set column_offset [expr {double($column_left - [$core xMin]) / $dbu + 10.0}]
set column_width [expr {double([$core xMax] - $column_left) / $dbu - 10.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset $column_offset \
    -number_of_straps [expr {int($column_width / 75.6) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width 3.6 -pitch 60.0 -offset 20.0

# one pair of TopMetal1 straps down the sample buffer column
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 6.0 -pitch 75.6 -offset 5.0 -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# rows under the bands in the column reach the followpins outside them over Metal2 stitches
add_pdn_stripe -grid core -layer Metal2 -width 0.6 -spacing 1.0 -pitch 30.0 -offset [expr {$column_offset + 5.0}] \
    -number_of_straps [expr {int(($column_width - 10.0) / 30.0)}]
add_pdn_connect -grid core -layers {Metal1 Metal2}

# partitions: their TopMetal1 supply pins joined from the TopMetal2 straps
define_pdn_grid -name strips -macro -cells $hardened -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

pdngen
check_supplies -floorplanning
write_stage 3_pdn.odb
