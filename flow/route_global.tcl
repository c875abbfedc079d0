set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/repair_shift.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# the functional constraints hold scan_en and scan_mode at 0, which hides their nets from repair,
# so their buffer trees are built here with the cases lifted; the sign-off slew limit binds them too
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement -verbose

set_global_routing_layer_adjustment $route_bottom_layer-$max_signal_layer $route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on the routed estimates, holding setup at SS and hold at every corner
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_global_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10 -skip_last_gasp
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_global_congestion_timing.rpt

repair_antennas -iterations $antenna_iterations
check_placement -verbose
check_antennas -report_file $out/route_global_antennas.rpt
estimate_parasitics -global_routing

write_db $out/route_global.odb
write_guides $out/route_global.guide
set stage route_global
source $::env(FLOW_DIR)/report.tcl
