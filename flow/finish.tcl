set corners {SS}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings_layout.tcl
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/wcp_func.sdc
read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
set block [ord::get_db_block]

# the port buffers and ties that drove scan_out before the chains were stitched drive nothing now,
# and a net left with a port's name would give the netlist two drivers on that port, so they go.
# A cell is removed only with the whole wire of each of its inputs, that is when an input net reaches no
# other pin than its driver, and that driver is removed as well (a tie or buffer chain). An idle cell on
# a shared net stays: in runs full_r9 and full_r10 this stage removed place5748, a buffer that placement
# had put on a flop's placeholder scan link before the stitching replaced it, and its input via on net
# _018613_ stayed behind on M1 without its pin, a piece under the minimum area (M1.A.1).
proc removable_driver {iterm} {
    return [expr {[$iterm isOutputSignal] && [regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]}]
}
set removed 0
set kept {}
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|TIE)} $master] || [string match clkload* [$inst getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set loaded 1
            }
        }
        set shared 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
            if {[llength [$net getBTerms]] || [llength $others] > 1 || ([llength $others] == 1 && ![removable_driver [lindex $others 0]])} {
                set shared 1
            }
        }
        if {!$loaded && $shared} {
            dict set kept [$inst getName] [[$inst getMaster] getName]
        } elseif {!$loaded} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        puts "final: removed [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
dict for {name master} $kept {
    puts "final: kept $name ($master), which drives nothing, since its input net serves other pins"
}
puts "final: $removed idle cells removed"

# fill, in both flavours, because the placer fills the gaps beside SLVT cells only with SLVT fillers
set fill_masters [concat $fill_cells [string map {_ASAP7_75t_L _ASAP7_75t_SL} $fill_cells]]
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $out/final.v

# parasitics from the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set stage final
source $::env(FLOW_DIR)/report.tcl
