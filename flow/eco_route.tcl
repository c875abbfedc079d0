set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/eco_edit.odb
set block [ord::get_db_block]

# the router redraws the nets whose wires the edit session removed, along the guides of that session's
# incremental global route; as in the full route, no timing data is loaded beside it
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set round 0
while {[check_antennas -report_file $out/eco_antennas.rpt] && $round < $antenna_iterations} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    incr round
}
write_db $out/eco.odb

# shift hold with scan_en timed, as the edit session repaired it, on the extracted wires
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
read_sdc $::env(SDC_DIR)/wcp_shift.sdc
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 5500 [get_ports scan_en]
read_spef $out/eco.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
    tee -file $out/eco_shift_hold_$corner.rpt -quiet [list report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1]
}
set stage eco
source $::env(FLOW_DIR)/report.tcl
