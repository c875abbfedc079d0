# parasitics of the routed block for the ECO edit session. The extractor puts every wire in its own order,
# with pin references, and a DEF written from such wires left 25 M2 wire ends out of the GDS on run full_r11e
# (sign-off lvs, gds/wires). So it runs in this session of its own, which writes the SPEF and no database.
set corners {SS}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_route.spef
