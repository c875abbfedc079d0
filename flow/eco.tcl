set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl

# one round on the routed block in the functional mode, since a session holds the constraints of one mode only;
# the router takes the whole machine's memory (44 GB), so no second round for shift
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

# connections and places before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
}

global_route -start_incremental

# the scan nets are constant under the case analysis of both modes, so repair skips them,
# while the sign-off limits still bind their slew; the cases are lifted for this repair
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# every port meets a buffer before any logic
buffer_ports -inputs -outputs
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
detailed_placement
check_placement -verbose

# wires of every net whose pins changed or moved are removed, and the router draws them again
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
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
        dict set changed $name 1
    }
}
set removed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets changed, $removed wires removed"
global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_congestion.rpt

# the router runs in a session of its own, without the timing data, because together they outgrow the machine
write_db $out/eco_edit.odb
