set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/eco_edit.odb
set block [ord::get_db_block]

# The router redraws the nets that have lost their wires in the edit session, along the guides of that
# session's incremental global route; as in the full route, no timing data is loaded beside it.
# Every other routed net is held for the router as special wires of its exact shapes, and gets its own wire back
# afterwards. Read back as ordinary wires, the routed nets drew markers from the router on nets that it was not
# routing: on run full_r10's edit database, 1,309,258 at 30% of its first pass and 3,354,235 at its end, with 45 GB
# in use, before it crashed (the one marker looked at sits on an M3 wire end written with zero extension). Held
# as special wires, they are fixed shapes that the router checks only against its new routes.
set held_wires [odb::dbWirePath]
set held_shape [odb::dbWirePathShape]

proc hold_routed_nets {block} {
    global held_wires held_shape
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        while {[$itr getNextPath $held_wires]} {
            while {[$itr getNextShape $held_shape]} {
                set shape [$held_shape cget -shape]
                if {[$shape isVia]} {
                    set xy [$shape getViaXY]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [lindex $xy 0] [lindex $xy 1] STRIPE
                } else {
                    set x1 [$shape xMin]
                    set y1 [$shape yMin]
                    set x2 [$shape xMax]
                    set y2 [$shape yMax]
                    set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
                    odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE $direction
                }
                incr shapes
            }
        }
        # the router rewrites every net's wire when it ends, held nets' too, so their wires wait detached
        set wire [$net getWire]
        set length [$wire length]
        $wire detach
        $net setSpecial
        $net clearGuides
        lappend held [list $net $wire $length]
    }
    puts "eco_route: [llength $held] routed nets held as $shapes special shapes"
    # the router now finds access only to the pins of the nets that it routes; with the full route's access
    # points left in, it crashed writing them back (DRT writer, dbITerm::setAccessPoint), so they go
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
                        $mpin clearPinAccess $index
                    }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        $inst setPinAccessIdx -1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    return $held
}

proc release_routed_nets {held} {
    set changed {}
    foreach item $held {
        lassign $item net wire length
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            lappend changed "[$net getName] (routed again)"
            continue
        }
        $wire attach $net
        if {[$net getWire] ne $wire || [$wire length] != $length} {
            lappend changed "[$net getName] (wire of $length steps not restored)"
        }
    }
    if {[llength $changed] > 0} {
        error "eco_route: the wires of [llength $changed] held nets changed under the router: [lrange $changed 0 4]"
    }
}

proc route_changed_nets {block} {
    global out
    set kept 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getGuides]] > 0} {
            incr kept
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided] > 0} {
        error "eco_route: [llength $unguided] nets have neither a wire nor guides: [lrange $unguided 0 9]"
    }
    if {$kept == 0} {
        puts "eco_route: no net to route"
        return
    }
    puts "eco_route: $kept nets to route"
    set held [hold_routed_nets $block]
    detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 1 -verbose 1
    release_routed_nets $held
}

set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
route_changed_nets $block
set round 0
while {[check_antennas -report_file $out/eco_antennas.rpt] && $round < $antenna_iterations} {
    repair_antennas -ratio_margin 10
    route_changed_nets $block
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
read_spef $out/eco.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
    tee -file $out/eco_shift_hold_$corner.rpt -quiet [list report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1]
}
set stage eco
source $::env(FLOW_DIR)/report.tcl
