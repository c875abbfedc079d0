set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/route.odb
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
set block [ord::get_db_block]

proc pin_list {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# places and connections before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [pin_list $net]
}

# parasitics of the routed wires (from flow/eco_extract.tcl, so that this session's database keeps the router's
# wires as they are) go in before the constraints, so that the mean clock arrival that they take for scan_en sees
# the wires, and again after them, as the block reports load them. The shift constraints time scan_en as a shift
# input, as delivered.
read_spef $out/eco_route.spef
read_sdc $::env(SDC_DIR)/wcp_shift.sdc
read_spef $out/eco_route.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
    tee -file $out/eco_shift_hold_before_$corner.rpt -quiet [list report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1]
}

# the router session (flow/eco_route.tcl) redraws only the nets whose wires are removed here, with every other wire held;
# the scan_en buffer tree is built in the global-route stage, after the shift hold repair, so its last hold misses
# at the scan enable pins are mended here
global_route -start_incremental
# The margin is smaller than the earlier stages' 15 ps: those repair from estimates, and here only the few
# redrawn nets move off the extracted figures, while every hold buffer added here is another net to route.
# On run full_r10, 4,240 endpoints of the shift session lay under 15 ps and 20 under 0 ps.
set eco_hold_margin_ps 5
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 2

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
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]} {
        dict set changed $name 1
    }
}
set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets changed, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# the router runs in a session of its own (flow/eco_route.tcl): in this one, with the timing data loaded beside it,
# it took up every net again on run full_r10 and held 43 GB at 20% of its first pass with 6 threads
write_db $out/eco_edit.odb
