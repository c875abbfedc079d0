source $::env(FLOW_DIR)/libraries.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $repair_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_verilog $out/synth.v
link_design $design_top
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# the flop is rebuilt under its own name because odb refuses to swap masters with more pins
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "floorplan: no scan_en net in the netlist"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> cell vt]} continue
    if {![dict exists $scan_twins $cell]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $cell]} {
            lappend kept "[$inst getName] ($cell)"
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $cell]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # SI takes the flop's own output until the chains are stitched, which is the load that the chain will put there
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "floorplan: $swapped flops replaced by scan flops, [llength $kept] sequential cells kept"
foreach name $kept {
    puts "floorplan: not scanned $name"
}

# areas
set std_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set std_area [expr {$std_area + $area}]
    }
}

# core size
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_density [expr {$tap_area / ($tap_distance * $row_height)}]
set planned_std_area [expr {$std_area * (1 + $growth_repair) * (1 + $growth_tree_hold)}]
if {$core_area_um2 > 0} {
    set core_area $core_area_um2
} else {
    set core_area [expr {($planned_std_area + $macro_area) / ($utilization - $tap_density)}]
}
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / (4 * $site_width)) * 4 * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: standard cells %.1f um2 after scan, %.1f um2 planned, macros %.1f um2" $std_area $planned_std_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($planned_std_area + $macro_area + $tap_density * $core_width * $core_height) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
proc find_macro {pattern} {
    upvar macros macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    upvar dbu dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# pins of every macro lie on its west edge, so MY turns them east
set placements {}
set south [expr {round($south_band * $core_height / $row_height) * $row_height}]
lassign [macro_size [find_macro u_capture.*u_sram_ch0*]] ram_width ram_height
dict set placements u_capture.*u_sram_ch0* [list 0 $south MY]
dict set placements u_capture.*u_sram_ch1* [list [expr {$ram_width + $pin_channel}] $south MY]
dict set placements u_capture.*u_sram_ch2* [list [expr {$core_width - 2 * $ram_width - $pin_channel}] $south R0]
dict set placements u_capture.*u_sram_ch3* [list [expr {$core_width - $ram_width}] $south R0]

set centre [expr {$core_width / 2}]
lassign [macro_size [find_macro u_forward.*u_delay128*]] delay_width delay128_height
lassign [macro_size [find_macro u_forward.*u_delay64*]] delay_width delay64_height
set north [expr {$core_height - $south}]
set kernel_y [expr {$north - $ram_height}]
set forward_y [expr {$kernel_y - 2 * $macro_halo - 2 * $row_height - $delay128_height}]
dict set placements u_forward.*u_delay128* [list [expr {$centre - $pin_channel / 2 - $delay_width}] $forward_y MY]
dict set placements u_forward.*u_delay64* [list [expr {$centre + $pin_channel / 2}] $forward_y R0]
dict set placements u_multiply.*u_kernel_sram* [list [expr {$centre - $ram_width / 2}] $kernel_y R0]

set inverse_x [expr {0.70 * $core_width}]
set inverse_y [expr {$north - $delay128_height}]
dict set placements u_inverse.*u_delay64* [list [expr {$inverse_x - $pin_channel / 2 - $delay_width}] $inverse_y MY]
dict set placements u_inverse.*u_delay128* [list [expr {$inverse_x + $pin_channel / 2}] $inverse_y R0]

if {[dict size $placements] != [llength $macros]} {
    error "floorplan: [llength $macros] macros in the netlist, [dict size $placements] placed by the script"
}
dict for {pattern placement} $placements {
    lassign $placement x y orientation
    set inst [find_macro $pattern]
    lassign [macro_size $inst] width height
    set x [expr {$core_margin + round($x * 1000) / 1000.0}]
    set y [expr {$core_margin + round($y / $row_height) * $row_height}]
    # without -exact the macro snaps to the track grid, which a mirrored copy needs so that the router reaches its pins
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]

    # soft blockage over the pin channel keeps the placer's logic out and leaves room for hold buffers
    if {$orientation eq "MY"} {
        set channel [list [expr {$x + $width}] $y [expr {$x + $width + $pin_channel}] [expr {$y + $height}]]
    } else {
        set channel [list [expr {$x - $pin_channel}] $y $x [expr {$y + $height}]]
    }
    lassign $channel x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# macro legality
set core [$block getCoreArea]
set placed [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set faults 0
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "floorplan: ERROR [$inst getName] lies outside the core"
        incr faults
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            puts "floorplan: ERROR [$inst getName] overlaps [$other getName]"
            incr faults
        }
    }
}
if {$faults} {
    error "floorplan: $faults macro placement faults"
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# the tap command leaves short rows between paired macros bare, so each such row gets one tap at its start
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set added 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set taps 0
    if {[dict exists $tapped [$row_box yMin]]} {
        foreach x [dict get $tapped [$row_box yMin]] {
            if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
                incr taps
            }
        }
    }
    if {$taps} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$row_box xMin] [$row_box yMin]
    $tap setPlacementStatus LOCKED
    incr added
}
puts "floorplan: $added taps added in short rows"

# pins
proc port_names {pattern} {
    upvar block block
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

proc put_pin {name edge position} {
    upvar die_width die_width die_height die_height pin_layer_horizontal_edge vertical_layer pin_layer_vertical_edge horizontal_layer
    switch $edge {
        south { place_pin -pin_name $name -layer $vertical_layer -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
        north { place_pin -pin_name $name -layer $vertical_layer -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
        west { place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
}

suppress_message PPL 70
set quarter [expr {$core_width / 4}]
for {set channel 0} {$channel < 4} {incr channel} {
    set first [expr {$core_margin + $channel * $quarter + 2.0}]
    set step [expr {($quarter - 4.0) / 63}]
    for {set bit 0} {$bit < 64} {incr bit} {
        put_pin "cap_data\[[expr {64 * $channel + $bit}]\]" south [expr {$first + $bit * $step}]
    }
}
set middle [expr {$core_margin + $core_width / 2}]
put_pin cap_valid south [expr {$middle - 1.44}]
put_pin cap_rst_n south [expr {$middle - 0.72}]
put_pin cap_clk south $middle
put_pin cap_trig south [expr {$middle + 0.72}]

set stream [concat [port_names m_axis_tdata*] m_axis_tvalid m_axis_tready m_axis_tlast]
set first [expr {$core_margin + 0.55 * $core_width}]
set step [expr {0.40 * $core_width / ([llength $stream] - 1)}]
foreach name $stream {
    put_pin $name north $first
    set first [expr {$first + $step}]
}

# west pins stay above the capture pair's column
# scan_clk takes the lowest place, nearest the cap_clk mux on the south edge, since its branch to that mux is the longest
set west [concat scan_clk core_clk core_rst_n apb_clk apb_presetn apb_psel apb_penable apb_pwrite \
    [port_names apb_paddr*] [port_names apb_pwdata*] [port_names apb_prdata*] apb_pready apb_pslverr apb_irq \
    scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set first [expr {$core_margin + $south + $ram_height + $macro_halo + 2.0}]
set step [expr {($core_margin + $core_height - 2.0 - $first) / ([llength $west] - 1)}]
foreach name $west {
    put_pin $name west $first
    set first [expr {$first + $step}]
}

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

write_db $out/floorplan.odb
