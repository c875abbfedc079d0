set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -min -digits 1
report_tns -min -digits 1

# places and connections before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

# the edit session keeps every unchanged net's guides, so the router redraws only the nets whose wires are removed
global_route -start_incremental
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2

# only the new cells move in legalization
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement -verbose

# wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed $name 1
    }
}
set removed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets changed, $removed wires removed"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# fewer threads than the full route, because the timing data stays loaded beside the router
set_thread_count 6
detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set round 0
while {[check_antennas -report_file $out/eco_antennas.rpt] && $round < $antenna_iterations} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    incr round
}
write_db $out/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -min -digits 1
report_tns -min -digits 1
set stage eco
source $::env(FLOW_DIR)/report.tcl
