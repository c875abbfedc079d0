# scan
set scan_band_um 1.08

# clock trees
set functional_roots {core_clock cap_clock apb_clock}
set clock_gate_master ICGx4_ASAP7_75t_SL
set gate_cluster_size 20
set leaf_cluster_size 30
set leaf_cluster_diameter 50
set tree_nets_only 1
set scan_branch_buffer BUFx12f_ASAP7_75t_SL
set scan_branch_spacing_um 60
set scan_pad_rounds 40
set scan_pad_tolerance_ps 8

# post-tree repair
set hold_margin_ps 15
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_bottom_layer M2
set clock_bottom_layer M5
set route_adjustment 0.25
set antenna_iterations 3

# finish
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
