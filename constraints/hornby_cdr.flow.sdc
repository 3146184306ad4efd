source [file join [file dirname [info script]] hornby_cdr.func.sdc]

# scan_en is left free for the flow, so that its repairs also cover the shift paths, which sign-off times in shift mode
unset_case_analysis [get_ports scan_en]

# scan_en itself is constant in both sign-off modes, so its own paths, such as the one into each clock gate's
# test enable, are left out of setup repair; they held the worst-endpoint repair on paths that no mode times
set_false_path -setup -from [get_ports scan_en]

# test_mode keeps the case analysis at 0 from the functional constraints. It is static in every mode (0 in func, 1 in shift), so it is never timed as data, and the reset bypass that it selects in shift mode carries no timed path, because the shift constraints hold rst_core_n and rst_ctrl_n at 1 by case analysis
