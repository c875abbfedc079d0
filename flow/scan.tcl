package require json
package require json::write

set corners {SS}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/place.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_DIR)/wcp_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    upvar block block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock root of a sink, through buffers, clock gates and the clock muxes
set clock_roots {core_clk cap_clk apb_clk}
set root_of_net {}
proc clock_root {net} {
    upvar clock_roots clock_roots root_of_net root_of_net
    set name [$net getName]
    if {![dict exists $root_of_net $name]} {
        dict set root_of_net $name [trace_root $net]
    }
    return [dict get $root_of_net $name]
}

proc trace_root {net} {
    global clock_roots
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_roots} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        # a clock mux has the functional clock on one input and scan_clk on another
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input [$iterm getNet]
            foreach bterm [$input getBTerms] {
                if {[$bterm getName] in $clock_roots} {
                    return [$bterm getName]
                }
            }
            if {[string match ICG* [[[$driver getInst] getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {$next eq ""} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# scan flops by domain
set flops {}
set unknown 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF(H|L)x[0-9]_ASAP7_75t_} $master -> edge]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$root eq ""} {
        puts "scan: ERROR no clock root found for [$inst getName]"
        incr unknown
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops "$root $edge" [list $inst $x $y]
}
if {$unknown} {
    error "scan: $unknown scan flops without a clock root"
}

# serpentine order over bands of rows keeps each link short
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_um * $dbu)}]
proc serpentine {entries} {
    upvar band band
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

# the first stage of a synchronizer would pass a metastable value out of the chain, so no chain ends on one
proc first_stage {inst} {
    return [regexp {sync\.meta([[$\\]|$)} [$inst getName]]
}

# chain ends
# every chain starts and ends on a core_clk flop beside its west scan pins, so that no scan port path meets
# the cap_clk or apb_clk tree; the lockup latches then sit where a chain first leaves the core_clk tree
proc pin_centre {name} {
    upvar block block
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set candidates [dict get $flops "core_clk H"]
set chain_ends {}
set taken {}
foreach side {scan_in scan_out} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lassign [pin_centre "$side\[$chain\]"] pin_x pin_y
        set nearest ""
        set best 1e18
        foreach entry $candidates {
            lassign $entry inst x y
            if {[dict exists $taken $inst] || [first_stage $inst]} continue
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $inst
            }
        }
        if {$nearest eq ""} {
            error "scan: no core_clk flop left for the $side end of chain $chain"
        }
        dict set chain_ends "$side $chain" $nearest
        dict set taken $nearest 1
    }
}
set remaining {}
foreach entry $candidates {
    if {![dict exists $taken [lindex $entry 0]]} {
        lappend remaining $entry
    }
}
dict set flops "core_clk H" $remaining

# rising-edge flops ahead of falling-edge ones in each domain, so that no falling-edge flop follows a rising one of the same clock
set order {}
set domains {}
foreach root {cap_clk apb_clk core_clk} {
    foreach edge {H L} {
        if {![dict exists $flops "$root $edge"]} continue
        set members [serpentine [dict get $flops "$root $edge"]]
        puts "scan: $root [expr {$edge eq "H" ? "rising" : "falling"}] edge, [llength $members] flops"
        foreach inst $members {
            lappend order $inst
            dict set domains $inst $root
        }
    }
}

# chains of equal length
set total [llength $order]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set head [dict get $chain_ends "scan_in $chain"]
    set tail [dict get $chain_ends "scan_out $chain"]
    dict set domains $head core_clk
    dict set domains $tail core_clk
    lappend chains [concat [list $head] [lrange $order $start [expr {$start + $length - 1}]] [list $tail]]
    incr start $length
}
incr total [expr {2 * $scan_chains}]

set swaps 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set last [expr {[llength $members] - 1}]
    set position $last
    while {$position > 0 && [first_stage [lindex $members $position]]} {
        incr position -1
    }
    if {$position != $last} {
        set moved [lindex $members $position]
        set members [lreplace $members $position $position]
        lappend members $moved
        lset chains $chain $members
        incr swaps
    }
}

# nor is one the last flop of its tree within a chain, because the lockup latch that follows takes it on D,
# which is no scan input; it changes places with the nearest flop before it on the same tree
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set here [lindex $members $position]
        set domain [dict get $domains $here]
        if {![first_stage $here] || [dict get $domains [lindex $members $position+1]] eq $domain} continue
        set other [expr {$position - 1}]
        while {$other >= 0 && ([first_stage [lindex $members $other]] || [dict get $domains [lindex $members $other]] ne $domain)} {
            incr other -1
        }
        if {$other < 0} {
            error "scan: chain $chain leaves its tree at [$here getName], a synchronizer's first stage, with no flop to trade places"
        }
        lset members $position [lindex $members $other]
        lset members $other $here
        incr swaps
    }
    lset chains $chain $members
}

# stitch
set scan_mode [port_net scan_mode]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups 0
set records {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_domain ""
    set previous_inst ""
    set cells {}
    foreach inst $members {
        set domain [dict get $domains $inst]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # lockup latch on the launching tree holds the bit through the high phase, so the next tree may clock late
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            set latch_net [odb::dbNet_create $block "scan_lockup_net_$lockups"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            lappend cells [json::write object name [json::write string [$latch getName]] \
                master [json::write string [$lockup_master getName]] type [json::write string lockup]]
            set previous_net $latch_net
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        lappend cells [json::write object name [json::write string [$inst getName]] \
            master [json::write string [[$inst getMaster] getName]] type [json::write string flop]]
        set previous_net [[$inst findITerm QN] getNet]
        set previous_domain $domain
        set previous_inst $inst
    }

    # scan_out is tied low until now, possibly on a net shared with other ports
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_port connect $out_net
    if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
        set tie [driver_of $tied_net]
        set pins [llength [$tied_net getITerms]]
        if {$pins == 1 && $tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
            set pins 0
        }
        if {$pins == 0} {
            odb::dbNet_destroy $tied_net
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $scan_mode
    [$gate findITerm B] connect $previous_net
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED
    # the port buffers were inserted at placement, before this gate existed, so the gate reaches its port
    # through a buffer of its own beside the pin
    set gate_net [odb::dbNet_create $block "scan_out_gate_net_$chain"]
    [$gate findITerm Y] connect $gate_net
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $gate_net
    [$port_buffer findITerm Y] connect $out_net
    lassign [pin_centre "scan_out\[$chain\]"] pin_x pin_y
    set core [$block getCoreArea]
    $port_buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}] \
        [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $port_buffer setPlacementStatus PLACED

    lappend records [json::write object index $chain \
        scan_in [json::write string "scan_in\[$chain\]"] scan_out [json::write string "scan_out\[$chain\]"] \
        length [llength $members] cells [json::write array {*}$cells] output_gate [json::write string [$gate getName]]]
    puts [format "scan: chain %2d  %5d flops  first %s  last %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "scan: $total flops in $scan_chains chains, $lockups lockup latches, $swaps synchronizer first stages moved off a chain or tree end"

# legalize the new cells and repair the long scan nets
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set handle [open $out/scan_chains.json w]
puts $handle [json::write object chains [json::write array {*}$records]]
close $handle

set handle [open $out/scan_chains.rpt w]
puts $handle [format "%-6s %-12s %-13s %7s %8s" chain scan_in scan_out flops lockups]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set record [json::json2dict [lindex $records $chain]]
    set latches 0
    foreach cell [dict get $record cells] {
        if {[dict get $cell type] eq "lockup"} {
            incr latches
        }
    }
    lappend lengths [dict get $record length]
    puts $handle [format "%-6d %-12s %-13s %7d %8d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [dict get $record length] $latches]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $handle [format "lengths %d to %d, spread %.2f%% of the longest" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $handle

write_db $out/scan.odb
write_verilog $out/scan.v
