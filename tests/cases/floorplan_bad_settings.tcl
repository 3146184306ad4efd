# partition settings that miss the utilization, layer and chain targets, which scripts/check_floorplan.py must reject
set utilization 0.60
set max_layer TopMetal1
set scan_chains {clk_core {0 1 2 3 4 5 6}}
set sram_halo {10.0 15.0 10.0 5.0}
