# scan
set scan_band_um 1.08

# clock trees
set functional_roots {core_clock cap_clock apb_clock}
set clock_gate_master ICGx4_ASAP7_75t_SL
set macro_gate_master ICGx6p67DC_ASAP7_75t_SL
set gate_cluster_size 20
# leaf clusters of 30 sinks within 50 um reached 62.4 ps of clock slew at TT on run full_r9 (routed, 16.8 ps of wire
# delay on one cap_clk leaf), against the limit of 60
set leaf_cluster_size 24
set leaf_cluster_diameter 40
set tree_nets_only 1
set root_buffer BUFx16f_ASAP7_75t_SL
set free_pad_buffer BUFx12f_ASAP7_75t_SL
set free_pad_rounds 10
set free_pad_tolerance_ps 3
set scan_branch_buffer BUFx12f_ASAP7_75t_SL
set scan_branch_spacing_um 60
set scan_pad_rounds 40
set scan_pad_tolerance_ps 8

# post-tree repair
# with the global-routing estimates met, 11 pins still read 0.358 to 0.362 ns of slew at SS extracted on run
# full_r9 against 0.32, so repair after the tree keeps a margin in percent of the limits
set design_slew_margin 20
set design_cap_margin 10
set hold_margin_ps 15
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_bottom_layer M2
set clock_bottom_layer M5
set route_adjustment 0.25
set antenna_iterations 3

# finish
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
