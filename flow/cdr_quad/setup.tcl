set design cdr_quad
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
set blackboxes {}

# scan chains per clock port
set scan_chains {clk_core {0 1 2 3 4 5 6 7}}

# outline: the pitch is a multiple of 15.12 um, chosen so that four strips and the top's column
# make a die twice as wide as tall
set row_height 3.78
set pitch_unit 15.12
set pitch_units {20 30}
set channel 20.0
set die_aspect 2.0

# the top's die margin, and its width beside the strips: core insets, the gaps, the sample buffer column and a
# column that holds the top's 407,000 um2 of cells at global placement and the keep-out at 56% (437 um)
set top_margin 15.12
set column_estimate 456.0
set utilization 0.52
set core_inset_x 4.80
set core_inset_y 7.56
set sram_halo {10.0 15.0}

# placement and routing
set place_density 0.62
set min_layer Metal2
set max_layer Metal5
# clock trunks above the last buffer level
set trunk_layers {Metal4 Metal5}
# port registers later than the mean by more than the margin are fed by a chain from their tree's root,
# with a repeater every step
set port_skew_margin 0.25e-9
set port_chain_step 350.0

# the kit's Liberty allows 2.5 ns of slew and 0.3 pF, so repair is held to a tighter slew and buffers long wires
set max_slew 0.75
# 1,000 um: at 400 um repair added 4,367 buffers and placement lost 0.5 ns
set max_wire_length 1000
