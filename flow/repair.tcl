set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/cts.odb
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
set block [ord::get_db_block]
estimate_parasitics -placement

# setup at SS, first in LVT and then with SLVT allowed
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 20 -skip_last_gasp
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 20 -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# hold at every corner
# the hold delay cells are barred from synthesis and repair by the platform's list, and are freed only here
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/repair.odb
set stage repair
source $::env(FLOW_DIR)/report.tcl
