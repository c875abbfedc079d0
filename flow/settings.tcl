# design
set design_top wcp
# fixed per machine so that runs repeat; FLOW_THREADS overrides it
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set synth_vt L
set repair_vts {L SL}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set slvt_share_max 0.28

# synthesis
set clock_period_ps 888.9

# scan flop twins
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_chains 16
set scan_chain_tolerance 0.05

# floorplan
set utilization 0.53
set utilization_tolerance 0.02
set aspect_ratio 1.5
set core_margin 2.16
set core_area_um2 0
# growth of the standard-cell area from the scan netlist to the routed block: run full_r5 grew 5.7% in all,
# from about 18,000 um2 after scan to 19,024 um2 routed, which the two factors share
set growth_repair 0.03
set growth_tree_hold 0.026
set south_band 0.06
set macro_halo 1.08
set pin_channel 8.64
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set tap_distance 25
set tap_rule 30

# layers
set min_signal_layer M1
set max_signal_layer M7
set supply_layers {M1 M2 M8 M9}
set supply_pin_layer M9

# power grid
set rail_width 0.018
set strap_m8_width 0.96
set strap_m8_pitch 10.8
set strap_m9_width 0.48
set strap_m9_pitch 7.2

# placement
set place_density 0.62
set setup_margin_ps 0
