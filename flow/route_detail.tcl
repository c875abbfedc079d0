set corners {SS}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/route_global.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
set block [ord::get_db_block]

set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
detailed_route \
    -output_drc $out/route_detail_drc.rpt -output_maze $out/route_detail_maze.log \
    -drc_report_iter_step 5 -save_guide_updates -verbose 1

# a rerouted net can break the antenna rule again, so the check and repair run after the router
set round 0
while {[check_antennas -report_file $out/route_detail_antennas.rpt] && $round < $antenna_iterations} {
    repair_antennas -ratio_margin 10
    detailed_route \
        -output_drc $out/route_detail_drc.rpt -drc_report_iter_step 5 -verbose 1
    incr round
}

write_db $out/route.odb
