# one corner a session, because fast-corner delays mix with slow ones when several are loaded
set corners [list $::env(REPORT_CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
set corner [lindex $corners 0]
set mode $::env(REPORT_MODE)
set spef $::env(REPORT_SPEF)
read_db $::env(REPORT_DB)
puts "report: session corner=$corner mode=$mode threads=$threads"

# clock sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
        if {[get_property $port is_clock] && [get_property $port direction] eq "input"} {
            set name [get_full_name $cell]/[get_name $port]
            dict set sinks $name [get_pins $name]
        }
    }
}

# a built tree reaches every sink through a small leaf net, while a placed netlist drives thousands from one net
set leaf_fanout_max 64
set largest_leaf 0
set leaf_nets {}
foreach pin [dict values $sinks] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [dict exists $leaf_nets [get_full_name $net]]} continue
    set fanout [llength [get_pins -of_objects $net -filter direction==input]]
    dict set leaf_nets [get_full_name $net] $fanout
    set largest_leaf [expr {max($largest_leaf, $fanout)}]
}
set tree [expr {$largest_leaf <= $leaf_fanout_max}]
puts "report: tree built=$tree sinks=[dict size $sinks] leaf_nets=[dict size $leaf_nets] largest_leaf=$largest_leaf"

# parasitics go in before the sdc, so that its mean arrivals see the wires, and again after it, because a load set later is timed wrongly until then
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
proc load_parasitics {spef} {
    if {$spef eq ""} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
}
load_parasitics $spef
set ::clock_tree_built $tree
read_sdc $::env(SDC_DIR)/wcp_$mode.sdc
if {$mode eq "func"} {
    read_sdc $::env(SDC_DIR)/wcp_func_scan.sdc
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the shift constraints must leave scan_en
# free and time it as an input; the report says what the delivered file does, and the block reports fail on a case
if {$mode eq "shift"} {
    set case [sta::pin_case_logic_value [sta::find_pin scan_en]]
    # the register that the file's input budgets refer to, found as the file finds it
    set outside [at_mean_arrival scan_clk]
    set reference [expr {[llength $outside] > 2 ? [get_full_name [lindex $outside 3]] : "-"}]
    puts "report: scan_en case=[expr {$case eq "X" ? "free" : $case}] clock=scan_clk reference_pin=$reference"
}
load_parasitics $spef

# unannotated nets, leaving out drivers that have no load
if {$spef eq ""} {
    puts "report: parasitics source=estimated unannotated=0"
} else {
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "report: unread annotation line '$line'"
        }
        if {$net ni {"" NULL} && [llength [get_pins -of_objects $net -filter direction==input]]} {
            incr unannotated
        }
    }
    puts "report: parasitics source=spef unannotated=$unannotated"
}

# arrivals at the sinks, late and at both source edges
set figures {}
set unclocked {}
foreach {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked $name
        continue
    }
    set clock [lindex $clocks 0]
    set clock_name [get_name $clock]
    set rise [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui [$clock time rise]]}]
    set fall [expr {[get_property $pin arrival_max_fall] - [sta::time_sta_ui [$clock time fall]]}]
    set slew [get_property $pin slew_max]
    if {![dict exists $figures $clock_name]} {
        dict set figures $clock_name [list 0 $rise $name $rise $name $fall $fall $slew $name 0.0 0.0]
    }
    lassign [dict get $figures $clock_name] count rise_min earliest rise_max latest fall_min fall_max slew_max slew_pin rise_sum fall_sum
    if {$rise < $rise_min} {
        set rise_min $rise
        set earliest $name
    }
    if {$rise > $rise_max} {
        set rise_max $rise
        set latest $name
    }
    set fall_min [expr {min($fall_min, $fall)}]
    set fall_max [expr {max($fall_max, $fall)}]
    if {$slew > $slew_max} {
        set slew_max $slew
        set slew_pin $name
    }
    dict set figures $clock_name [list [incr count] $rise_min $earliest $rise_max $latest $fall_min $fall_max $slew_max $slew_pin \
        [expr {$rise_sum + $rise}] [expr {$fall_sum + $fall}]]
}
if {$tree} {
    dict for {clock_name values} $figures {
        lassign $values count rise_min earliest rise_max latest fall_min fall_max slew_max slew_pin rise_sum fall_sum
        puts [format "clocks: domain clock=%s sinks=%d rise_min=%.2f rise_mean=%.2f rise_max=%.2f fall_min=%.2f fall_mean=%.2f fall_max=%.2f slew_max=%.2f earliest=%s latest=%s slew_pin=%s" \
            $clock_name $count $rise_min [expr {$rise_sum / $count}] $rise_max $fall_min [expr {$fall_sum / $count}] $fall_max $slew_max $earliest $latest $slew_pin]
    }
}
puts "clocks: unclocked sinks=[llength $unclocked] first=[lindex [concat $unclocked -] 0]"
puts "clocks: done"
