set corners {SS}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/eco_edit.odb
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
write_db $out/eco.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set stage eco
source $::env(FLOW_DIR)/report.tcl
