set corners {SS}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/scan.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_bottom_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the placer put the core_clk mux at the centre of its 17,000 loads, and the port's driver took 75 ps over
# the 120 um to reach it, so each clock mux moves beside its port and the tree is built from there
proc beside_port {inst port} {
    upvar block block
    lassign [centre [[$block findBTerm $port] getBBox]] x y
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc loads_of_port {port pattern} {
    upvar block block
    set found {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# placement gave scan_clk, which is no clock in func, a port buffer; the scan clock gate takes the port directly
set port_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $port_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# clock muxes, the scan clock gate and the clock gates are upsized to SLVT, because each starts a tree of thousands of sinks
set db [ord::get_db]
foreach port {core_clk cap_clk apb_clk} {
    foreach inst [loads_of_port $port AO21*] {
        $inst swapMaster [$db findMaster AO21x2_ASAP7_75t_SL]
        beside_port $inst $port
        puts "cts: clock mux [$inst getName] of $port moved beside its port"
    }
}
if {![llength [loads_of_port scan_clk AND2*]]} {
    error "cts: scan_clk drives no scan clock gate"
}
foreach inst [loads_of_port scan_clk AND2*] {
    $inst swapMaster [$db findMaster AND2x6_ASAP7_75t_SL]
    beside_port $inst scan_clk
}

# clock gate clones
# each engine gate is cloned once per placement cluster of its registers and drives that cluster directly, so that
# gated registers sit one level below the tree like free ones; a macro takes a clone of its own beside its clock pins
proc bisect {entries size} {
    if {[llength $entries] <= $size} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

set gate_master [$db findMaster $clock_gate_master]
# a macro's clone drives the largest clock pin load of any clone, and the delay-line macros behind ICGx4 clones were
# the latest core_clk sinks (357.0 ps at SS on run full_r14, extracted, against 347.1 ps at the latest register); sized
# up on that routed block, the gates of the three latest macros gave 351.1 ps as ICGx5 and 347.1 ps as ICGx6p67DC
set macro_gate [$db findMaster $macro_gate_master]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set registers {}
    set macro_pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macro_pins [$iterm getInst] $iterm
            continue
        }
        lappend registers [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
    }
    set groups [bisect $registers $gate_cluster_size]
    set masters [lrepeat [llength $groups] $gate_master]
    dict for {macro pins} $macro_pins {
        lappend groups [lmap pin $pins {list $pin {*}[centre [$pin getBBox]]}]
        lappend masters $macro_gate
    }

    set index 0
    foreach group $groups master $masters {
        if {$index == 0} {
            set clone $gate
            $gate swapMaster $master
        } else {
            set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 2}]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr index
    }
    puts "cts: [$gate getName] cloned into $index gates for [llength $registers] registers and [dict size $macro_pins] macros"
}

# the tree builder moves a root's driver to the centre of its sinks, so the clock muxes are fixed beside their ports
# once the clones are legal, and released after the trees are built
detailed_placement
set muxes {}
foreach port {core_clk cap_clk apb_clk} {
    lappend muxes {*}[loads_of_port $port AO21*]
}
foreach inst $muxes {
    $inst setPlacementStatus FIRM
}

# trees
# the clones leave about 3,500 sinks on the core tree; its leaf clusters are sized for the clock slew limit at TT
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_nets {}
foreach net $functional_roots {
    lappend tree_nets [$block findNet $net]
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter \
    -balance_levels -repair_clock_nets {*}[expr {$tree_nets_only ? [list -clk_nets $functional_roots] : {}}]

foreach inst $muxes {
    $inst setPlacementStatus PLACED
}

# port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
estimate_parasitics -placement

# scan clock branches
# scan_clk reaches the three clock muxes over branches of its own; the branch to the cap_clk mux on the south edge is a
# buffered trunk, and the shorter branches are padded with the same buffers until each tree's mean scan_clk arrival
# matches the latest one, so the functional roots keep their shortest insertion
proc insert_before_load {load master name} {
    upvar block block
    set net [$load getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

# root buffers
# the core_clk mux beside its west port drove the wire to the tree's first buffers itself: 25 fF at 140 ps of slew,
# and 127 ps from the port to the first buffer's output on run full_r9 (SS, extracted); a buffer of the tree's own
# cell beside each mux now drives that wire, so that all three roots and the scan_clk paths through them match
set root_master [$db findMaster $root_buffer]
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: net [$net getName] has no driver"
}
foreach root $functional_roots {
    set net [$block findNet $root]
    set mux_output [net_driver $net]
    set mux [$mux_output getInst]
    if {![string match AO21* [[$mux getMaster] getName]]} {
        error "cts: root net $root is driven by [$mux getName], not by its clock mux"
    }
    set short [odb::dbNet_create $block "${root}_mux"]
    $short setSigType CLOCK
    $mux_output disconnect
    $mux_output connect $short
    set buffer [odb::dbInst_create $block $root_master "clkroot_$root"]
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    puts "cts: root buffer [$buffer getName] beside [$mux getName] drives $root"
}
estimate_parasitics -placement

# free-register subtrees
# the tree builder gives the clock gates and the registers that no gate drives separate subtrees and balances them as
# sinks of the same level, so the gated registers come one gate delay later: 39 ps at SS on run full_r9 (means 297.4
# and 258.6 ps, extracted). Where the free registers sit depends on the placement: alone under a first-level buffer,
# or deeper, below buffers that also reach gates. Each root's tree is searched down to the highest subtrees that reach
# no gate; free registers that share a net with gated subtrees are first moved behind a buffer of their own. Each such
# subtree is padded at its top with the tree's buffers until its registers' mean arrival meets the gated mean.
proc is_dummy_load {inst} {
    # the tree builder's dummy loads balance a leaf's capacitance and clock nothing
    return [string match *INV* [[$inst getMaster] getName]]
}
# the register clock pins below a tree load, as a list of free and of gated ones; macros are left out of the means,
# since a macro's write clock has no arrival of its own in this count
proc subtree_sinks {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master]} {
        set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        set free {}
        set gated {}
        if {$net eq "NULL"} {
            return [list {} {}]
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [subtree_sinks $load] more_free more_gated
            lappend free {*}$more_free
            lappend gated {*}$more_gated
        }
        if {[string match ICG* $master]} {
            return [list {} [concat $free $gated]]
        }
        return [list $free $gated]
    }
    if {[is_dummy_load $inst] || [[$inst getMaster] isBlock]} {
        return [list {} {}]
    }
    return [list [list [pin_key "[$inst getName]/[[$iterm getMTerm] getName]"]] {}]
}
# odb names keep the netlist's escapes and the timer's names drop them, so both are compared without backslashes
proc pin_key {name} {
    return [string map {\\ ""} $name]
}
proc arrivals {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set found [pin_key [get_full_name $pin]] [expr {1e12 * [lindex [dict values $corners] 0]}]
        }
    }
    return $found
}
proc mean_of {names arrival} {
    set sum 0.0
    set count 0
    foreach name $names {
        if {[dict exists $arrival $name]} {
            set sum [expr {$sum + [dict get $arrival $name]}]
            incr count
        }
    }
    if {$count < [llength $names]} {
        error "cts: [expr {[llength $names] - $count}] of [llength $names] sinks have no clock arrival"
    }
    return [expr {$sum / $count}]
}
# the tops of the free subtrees under a net that reaches gates, as pairs of a load pin and its free sinks; registers
# on such a net get a buffer of their own first, named after the net
proc free_tops_under {net} {
    upvar #0 block block free_master free_master
    set tops {}
    set loose {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        lassign [subtree_sinks $load] free gated
        if {![llength $free]} continue
        if {![llength $gated]} {
            if {[string match BUF* $master]} {
                lappend tops [list $load $free]
            } else {
                lappend loose $load
            }
            continue
        }
        lappend tops {*}[free_tops_under [[$inst findITerm Y] getNet]]
    }
    if {[llength $loose]} {
        set name "clkfree_split_[$net getName]"
        set buffer [odb::dbInst_create $block $free_master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        set xs {}
        set ys {}
        set free {}
        foreach load $loose {
            lassign [centre [[$load getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
            lappend free [pin_key "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
            [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        $buffer setPlacementStatus PLACED
        puts "cts: [llength $loose] free registers on [$net getName] moved behind $name"
        lappend tops [list [$buffer findITerm A] $free]
    }
    return $tops
}
set free_master [$db findMaster $free_pad_buffer]
foreach root $functional_roots {
    set net [$block findNet $root]
    set gated {}
    set free {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [subtree_sinks $load] more_free more_gated
        lappend gated {*}$more_gated
        lappend free {*}$more_free
    }
    if {![llength $gated] || ![llength $free]} {
        puts "cts: $root has [llength $gated] gated and [llength $free] free registers, so nothing is padded"
        continue
    }
    set free_tops [free_tops_under $net]
    set covered 0
    foreach top $free_tops {
        incr covered [llength [lindex $top 1]]
    }
    if {$covered != [llength $free]} {
        error "cts: $root has [llength $free] free registers, and its free subtrees hold $covered"
    }
    estimate_parasitics -placement
    set arrival [arrivals]
    set target [mean_of $gated $arrival]
    puts [format "cts: %s has %d gated registers (mean %.1f ps) and %d free ones in %d subtrees" \
        $root [llength $gated] $target [llength $free] [llength $free_tops]]
    foreach top $free_tops {
        lassign $top load free
        set mean [mean_of $free $arrival]
        set before $mean
        set step_ps 10.0
        set count 0
        for {set round 0} {$round < $free_pad_rounds && $mean < $target - $free_pad_tolerance_ps} {incr round} {
            set add [expr {max(1, int(($target - $mean) / $step_ps * 0.8))}]
            for {set pad 0} {$pad < $add} {incr pad} {
                incr count
                set buffer [insert_before_load $load $free_master "clkfree_${root}_[[$load getInst] getName]_$count"]
                $buffer setLocation {*}[[$load getInst] getLocation]
                $buffer setPlacementStatus PLACED
            }
            estimate_parasitics -placement
            set arrival [arrivals]
            set previous $mean
            set mean [mean_of $free $arrival]
            set step_ps [expr {max(2.0, ($mean - $previous) / $add)}]
        }
        puts [format "cts: free subtree of %s at %s, %d registers: mean %.1f -> %.1f ps against the gated mean %.1f, %d pads" \
            $root [[$load getInst] getName] [llength $free] $before $mean $target $count]
    }
}

set scan_gate [lindex [loads_of_port scan_clk AND2*] 0]
if {$scan_gate eq ""} {
    error "cts: no scan clock gate on scan_clk"
}
set branch_master [$db findMaster $scan_branch_buffer]
set branch_loads {}
foreach port {core_clk cap_clk apb_clk} {
    set mux [lindex [loads_of_port $port AO21*] 0]
    dict set branch_loads $port [$mux findITerm B]
}
[[$scan_gate findITerm Y] getNet] setSigType CLOCK

lassign [centre [$scan_gate getBBox]] gate_x gate_y
dict for {port load} $branch_loads {
    lassign [centre [[$load getInst] getBBox]] mux_x mux_y
    set length [expr {abs($mux_x - $gate_x) + abs($mux_y - $gate_y)}]
    set stages [expr {int(ceil($length / double($scan_branch_spacing_um * $dbu)))}]
    # from the mux back toward the gate, each buffer a spacing nearer the gate
    for {set stage 1} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set buffer [insert_before_load $load $branch_master "scan_branch_${port}_$stage"]
        $buffer setLocation [expr {round($mux_x + ($gate_x - $mux_x) * $fraction)}] [expr {round($mux_y + ($gate_y - $mux_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set load [$buffer findITerm A]
    }
    puts "cts: scan_clk branch to the $port mux, [format %.1f [expr {$length / double($dbu)}]] um, [expr {$stages - 1}] buffers"
}

# each register's functional tree, then the scan_clk arrival over each tree with the muxes switched
set tree_of {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict set tree_of $pin $clock
    }
}
proc scan_means {} {
    upvar tree_of tree_of
    set sums {}
    set counts {}
    dict for {clock pins} [::clock_arrival::latencies] {
        if {$clock ne "scan_clk"} continue
        dict for {pin corners} $pins {
            if {![dict exists $tree_of $pin]} continue
            set tree [dict get $tree_of $pin]
            set value [lindex [dict values $corners] 0]
            dict set sums $tree [expr {([dict exists $sums $tree] ? [dict get $sums $tree] : 0.0) + $value}]
            dict incr counts $tree
        }
    }
    set means {}
    dict for {tree sum} $sums {
        dict set means $tree [expr {1e12 * $sum / [dict get $counts $tree]}]
    }
    return $means
}

set_case_analysis 1 [get_ports scan_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
estimate_parasitics -placement
set means [scan_means]
puts "cts: scan_clk mean arrival before padding [dict map {tree mean} $means {format %.1f $mean}]"
# the target is the latest tree's mean before padding: a tree that a pad takes past it does not raise the target, so
# the pads never lengthen the scan_clk insertion beyond the latest tree's own; each tree's pad delay is measured on
# it with a single pad in the first round
set pads {}
set target [tcl::mathfunc::max {*}[dict values $means]]
set steps {}
for {set round 0} {$round < $scan_pad_rounds} {incr round} {
    set added {}
    dict for {tree mean} $means {
        if {$mean >= $target - $scan_pad_tolerance_ps} continue
        set load [dict get $branch_loads $tree]
        set count 1
        if {[dict exists $steps $tree]} {
            set count [expr {max(1, int(($target - $mean) / [dict get $steps $tree] * 0.8))}]
        }
        for {set pad 0} {$pad < $count} {incr pad} {
            dict incr pads $tree
            set buffer [insert_before_load $load $branch_master "scan_pad_${tree}_[dict get $pads $tree]"]
            $buffer setLocation {*}[[$load getInst] getLocation]
            $buffer setPlacementStatus PLACED
        }
        dict set added $tree $count
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
    set previous $means
    set means [scan_means]
    dict for {tree count} $added {
        dict set steps $tree [expr {max(2.0, ([dict get $means $tree] - [dict get $previous $tree]) / $count)}]
    }
}
puts "cts: scan_clk mean arrival after padding [dict map {tree mean} $means {format %.1f $mean}], pads $pads"
set_case_analysis 0 [get_ports scan_mode]
delete_clock [get_clocks scan_clk]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

write_db $out/cts.odb
set stage cts
source $::env(FLOW_DIR)/report.tcl
