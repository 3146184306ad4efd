source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

read_db $::env(BUILD)/2_floorplan.odb
read_views slow 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies, the srams' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the band is where the floorplan left its Metal5 blockage
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == "Metal5"} {
        set band_bottom [expr {double([$box yMin]) / $dbu}]
        set band_top [expr {double([$box yMax]) / $dbu}]
    }
}

# core grid: followpins, TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# rows beside the srams lie under the band, where no via may reach TopMetal1,
# so Metal2 stitches join their followpins to the rows below the band
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getBBox]
    }
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
set gap_left [$core xMin]
set gaps {}
foreach box $srams {
    lappend gaps [list $gap_left [$box xMin]]
    set gap_left [$box xMax]
}
lappend gaps [list $gap_left [$core xMax]]
set stitch_pitch 30.0
foreach gap $gaps {
    lassign $gap left right
    set left [expr {double($left) / $dbu}]
    set right [expr {double($right) / $dbu}]
    set count [expr {int(($right - $left - 4.0) / $stitch_pitch)}]
    if {$count < 1} {
        continue
    }
    set offset [expr {$left - double([$core xMin]) / $dbu + 2.0}]
    add_pdn_stripe -grid core -layer Metal2 -width 0.6 -spacing 1.0 -pitch $stitch_pitch \
        -offset $offset -number_of_straps $count
}
add_pdn_connect -grid core -layers {Metal1 Metal2}

# srams: Metal5 straps above the band across their Metal4 pins
define_pdn_grid -name sram -macro -cells $macros -halo 1.0 -voltage_domains CORE
set sram_bottom [expr {double([[lindex $srams 0] yMin]) / $dbu}]
set sram_top [expr {double([[lindex $srams 0] yMax]) / $dbu}]
set strap_offset [expr {$band_top - $sram_bottom + 2.0}]
set strap_count [expr {int(($sram_top - $band_top - 4.0) / 8.0)}]
add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -spacing 1.5 -pitch 8.0 -offset $strap_offset \
    -number_of_straps $strap_count
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies -floorplanning
write_stage 3_pdn.odb
