proc kit_stdcell_dir {} {
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
}

proc kit_sram_dir {} {
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
}

# corner names as the kit's Liberty files end
proc kit_corner_name {corner} {
    return [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
}

proc kit_liberty {corner macros} {
    set name [kit_corner_name $corner]
    set files [list [kit_stdcell_dir]/lib/sg13g2_stdcell_$name.lib]
    foreach macro $macros {
        if {[string match RM_IHPSG13_* $macro]} {
            # the SRAM's fast view is characterised at -55 C
            set sram_corner [string map {m40C m55C} $name]
            lappend files [kit_sram_dir]/lib/${macro}_$sram_corner.lib
        }
    }
    return $files
}

proc kit_lefs {macros} {
    set files [list [kit_stdcell_dir]/lef/sg13g2_tech.lef [kit_stdcell_dir]/lef/sg13g2_stdcell.lef]
    foreach macro $macros {
        if {[string match RM_IHPSG13_* $macro]} {
            lappend files [kit_sram_dir]/lef/$macro.lef
        }
    }
    return $files
}

# probe, power-domain and clock-gate cells stay out of mapping and repair
proc kit_dont_use {} {
    return {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}
