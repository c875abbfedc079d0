# timed endpoints of one mode's constraints on a database, counted as in the run records:
# an endpoint is timed when it has a finite setup or hold slack at SS
set corners SS
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(COUNT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
foreach sdc $::env(COUNT_SDC) {
    read_sdc $sdc
}

set timed 0
set total 0
foreach pin [sta::endpoints] {
    incr total
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {($setup ne "" && abs($setup) < 1e20) || ($hold ne "" && abs($hold) < 1e20)} {
        incr timed
    }
}
puts "endpoints: sdc=[join $::env(COUNT_SDC) ,] total=$total timed=$timed"
