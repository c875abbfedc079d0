package require json

source $::env(FLOW_DIR)/settings.tcl
set out $::env(BUILD_DIR)

# sources
if {[file exists $::env(DESIGN_JSON)]} {
    set handle [open $::env(DESIGN_JSON)]
    set design [json::json2dict [read $handle]]
    close $handle
    set top [dict get $design top]
    set files [dict get $design files]
    set includes {}
    if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
        set includes [dict get $design inc]
    }
} else {
    set top $design_top
    set files [lsort [glob rtl/*.sv]]
    set includes {}
}
puts "synth: top $top, [llength $files] files"

# libraries
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${synth_vt}VT_SS_nldm_2*.lib.gz]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_${synth_vt}VT_SS_nldm_220123.lib]
lappend cell_libs $seq_lib
foreach lib $cell_libs {
    yosys read_liberty -lib $lib
}

# the macros stay black boxes with their Liberty pins
foreach macro $macro_masters {
    yosys read_liberty -lib $lib_dir/$macro.lib
}

set slang_args [list --top $top]
foreach dir $includes {
    lappend slang_args -I $dir
}
yosys read_slang {*}$slang_args {*}$files
yosys hierarchy -check -top $top

# generic synthesis
# the coarse section of synth is spelled out to pass -nowiden to memory, because
# widened ports fold several words of a delay line into one row and the flops
# then lose the word index that the RTL comparison pairs them by
yosys synth -top $top -flatten -run :coarse
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nowiden
yosys opt_clean
yosys synth -top $top -run fine: -noabc
yosys opt -purge

# register names
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt_clean -purge

# flops
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

# logic
yosys setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$synth_vt"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# netlist clean-up
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synth_vt H -locell TIELOx1_ASAP7_75t_$synth_vt L
yosys insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y

# reports
foreach macro $macro_masters {
    lappend lib_args -liberty $lib_dir/$macro.lib
}
yosys tee -o $out/synth_check.txt check -assert -mapped
yosys tee -o $out/synth_stat.txt stat {*}$lib_args

# yosys logs the liberty reads into the tee output ahead of the json
proc stat_figures {selection} {
    upvar lib_args lib_args out out
    yosys tee -q -o $out/stat.tmp stat -json {*}$lib_args {*}$selection
    set handle [open $out/stat.tmp]
    set text [read $handle]
    close $handle
    file delete $out/stat.tmp
    set modules [dict get [json::json2dict [string range $text [string first "\n\{" $text] end]] modules]
    set figures [lindex [dict values $modules] 0]
    return [list [dict get $figures num_cells] [dict get $figures area]]
}

lassign [stat_figures {}] cells area
lassign [stat_figures {t:fakeram* t:fakeregfile* %u %n}] std_cells std_area
lassign [stat_figures {t:fakeram* t:fakeregfile* t:BUFx* t:HB* %u %u %u %n}] logic_cells logic_area
lassign [stat_figures {t:*DFF* t:SDF* %u}] flops flop_area
set handle [open $out/synth_summary.json w]
puts $handle [format {{"cells": %d, "area_um2": %.1f, "std_cells": %d, "std_area_um2": %.1f, "logic_cells_no_buffers": %d, "logic_area_no_buffers_um2": %.1f, "flops": %d, "flop_area_um2": %.1f}} \
    $cells $area $std_cells $std_area $logic_cells $logic_area $flops $flop_area]
close $handle
puts "synth: $cells cells, [format %.1f $area] um2; standard cells $std_cells, [format %.1f $std_area] um2; without buffers $logic_cells, [format %.1f $logic_area] um2; flops $flops"

yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
