# one corner is enough to judge the constraints and keeps the check quick
set corners SS
source $::env(FLOW_DIR)/libraries.tcl
set mode $::env(MODE)
read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl

set log $out/constraints_$mode.log
tee -file $log [list read_sdc $::env(SDC_DIR)/wcp_$mode.sdc]

# the constraints are checked as delivered, with nothing added or lifted here
tee -file $out/check_setup_$mode.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
tee -file $out/input_delays_$mode.rpt {check_setup -verbose -no_input_delay -no_output_delay}

# every object an sdc command names must exist, so lookups that miss count as errors
set handle [open $log]
set misses [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects).*$} [read $handle]]
close $handle
foreach line $misses {
    puts "constraints: ERROR $line"
}

set handle [open $out/check_setup_$mode.rpt]
set report [string trim [read $handle]]
close $handle
set unconstrained [regexp -all -line {^Warning:} $report]

puts "constraints: $mode [llength $misses] unmatched objects, $unconstrained check_setup findings"
if {[llength $misses] || $unconstrained} {
    error "constraints: $mode fails, see $log and $out/check_setup_$mode.rpt"
}
