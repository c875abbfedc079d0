set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/repair.odb
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
set block [ord::get_db_block]

# The shift constraints time scan_en as an input. Its buffer tree is built only in the global-route stage, so
# its paths are left out of this repair (they are repaired by the ECO stage on the routed wires, in the delivered
# constraints); this exception lives only in this session and is not delivered.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# hold of the shift paths at every corner; func setup at SS is repaired and checked again at global route
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $out/repair_shift.odb
