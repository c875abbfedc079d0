source $::env(FLOW_DIR)/report_clocks.tcl

# slack of every endpoint, summed per path group
proc group_figures {side} {
    tee -quiet -variable endpoints [list report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
    set group ""
    set figures {}
    foreach line [split $endpoints \n] {
        if {[regexp {^(min|max)_delay/\S+ group (.+)$} $line -> - group]} {
            set group [string map {" " _} $group]
            dict set figures $group [list 1e30 0.0 0 0]
            continue
        }
        if {$group ne "" && [regexp {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            lassign [dict get $figures $group] worst total failing count
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set figures $group [list $worst $total $failing [incr count]]
            continue
        }
        if {[regexp {^(\s*|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.|\[(INFO|WARNING) [A-Z]+-[0-9]+\] .*)$} $line]} continue
        error "hold: unread endpoint line '$line'"
    }
    dict for {group values} $figures {
        lassign $values worst total failing count
        puts [format "hold: group side=%s name=%s wns=%.3f tns=%.3f failing=%d endpoints=%d" $side $group $worst $total $failing $count]
    }
}

# hold at this corner
group_figures min
set rank 0
foreach path [lrange [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
    puts [format "hold: path rank=%d slack=%.3f clock=%s from=%s to=%s" [incr rank] [get_property $path slack] \
        $clock_name [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
tee -quiet -file $out/hold_paths_${corner}_$mode.rpt {report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap input_pins} -digits 1}

# setup at the slow corner
if {$corner eq "SS"} {
    group_figures max
}

# hold buffers by source, in the functional session at SS
if {$corner eq "SS" && $mode eq "func"} {
    source $::env(FLOW_DIR)/settings_layout.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hold_pattern $::env(REPORT_HOLD_PATTERN)

    proc hold_buffer {inst} {
        global hold_pattern hold_buffers
        return [expr {[regexp $hold_pattern [$inst getName]] || [[$inst getMaster] getName] in $hold_buffers}]
    }
    # a chain is followed through the plain buffers of repair_design as well, because a port or macro pin may sit behind one
    proc passes {inst} {
        return [expr {[hold_buffer $inst] || [regexp {^BUFx} [[$inst getMaster] getName]]}]
    }
    proc signal_pin {inst output} {
        foreach iterm [$inst getITerms] {
            if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # driver of a chain: "port NAME" or "pin INSTANCE PIN MASTER BLOCK"
    proc chain_driver {inst} {
        for {set depth 0} {$depth < 64} {incr depth} {
            set input [signal_pin $inst 0]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            if {$net eq "NULL"} {
                return [list none]
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    break
                }
            }
            if {$driver eq "NULL"} {
                return [list none]
            }
            set inst [$driver getInst]
            if {![passes $inst]} {
                set master [$inst getMaster]
                return [list pin [$inst getName] [[$driver getMTerm] getName] [$master getName] [$master isBlock]]
            }
        }
        return [list none]
    }

    # final loads of a chain, past every buffer downstream
    set loads_of_net {}
    proc chain_loads {net} {
        global loads_of_net
        set name [$net getName]
        if {[dict exists $loads_of_net $name]} {
            return [dict get $loads_of_net $name]
        }
        dict set loads_of_net $name {}
        set loads {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [signal_pin $inst 1]
            if {[passes $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend loads {*}[chain_loads [$output getNet]]
            } else {
                set master [$inst getMaster]
                lappend loads [list pin [$inst getName] [[$iterm getMTerm] getName] [$master getName] [$master isBlock]]
            }
        }
        dict set loads_of_net $name $loads
        return $loads
    }

    proc capture_end {end} {
        return [expr {[lindex $end 0] eq "port" && [regexp {^cap_(data|valid|trig)(\[|$)} [lindex $end 1]]}]
    }
    proc macro_end {end} {
        return [expr {[lindex $end 0] eq "pin" && [lindex $end 4]}]
    }
    proc shift_end {end} {
        lassign $end kind name pin master
        if {$kind eq "port"} {
            return [regexp {^scan_(in|out)(\[|$)} $name]
        }
        return [expr {$kind eq "pin" && ([string match scan_lockup_* $name] || [string match scan_out_gate_* $name]
            || ($pin eq "SI" && [string match SDF* $master]))}]
    }

    # first match in this order decides
    set sources {capture macro shift other}
    foreach source $sources {
        dict set counts $source 0
        dict set areas $source 0.0
        dict set pins $source {}
    }
    set overlaps 0
    set unconnected 0
    set listing [open $out/hold_buffers.rpt w]
    puts $listing [format "%-24s %-22s %-8s %-40s %s" buffer master source driver loads]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![hold_buffer $inst]} continue
        set driver [chain_driver $inst]
        set output [signal_pin $inst 1]
        set loads {}
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set loads [chain_loads [$output getNet]]
        }
        if {[lindex $driver 0] eq "none" || ![llength $loads]} {
            incr unconnected
        }
        set matches {}
        foreach source {capture macro shift} {
            foreach end [list $driver {*}$loads] {
                if {[${source}_end $end]} {
                    lappend matches $source
                    break
                }
            }
        }
        if {[llength $matches] > 1} {
            incr overlaps
        }
        set source [lindex [concat $matches other] 0]
        set master [$inst getMaster]
        dict incr counts $source
        dict set areas $source [expr {[dict get $areas $source] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {$output ne "NULL"} {
            dict lappend pins $source [$inst getName]/[[$output getMTerm] getName]
        }
        set load_names [lmap end $loads {join [lrange $end 1 2] /}]
        set more [expr {[llength $load_names] > 4 ? " and [expr {[llength $load_names] - 4}] more" : ""}]
        puts $listing [format "%-24s %-22s %-8s %-40s %s" [$inst getName] [$master getName] $source \
            [join [lrange $driver 1 2] /] "[join [lrange $load_names 0 3] " "]$more"]
    }
    close $listing
    foreach source $sources {
        puts [format "hold: source name=%s count=%d area=%.3f" $source [dict get $counts $source] [dict get $areas $source]]
    }
    puts "hold: traced overlaps=$overlaps unconnected=$unconnected"

    # setup at SS through the hold buffers of each source and of all
    dict set pins all [concat {*}[dict values $pins]]
    foreach source [list {*}$sources all] {
        set names [dict get $pins $source]
        if {![llength $names]} continue
        set through [get_pins -quiet $names]
        set found [llength $through]
        if {!$found} {
            puts "hold: through source=$source pins=0 timed=0 slack=0 failing=0 from=- to=- buffer=-"
            continue
        }
        # a later search frees the paths of this one, so the worst path is read out first
        set worst [lindex [find_timing_paths -path_delay max -through $through -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} {
            puts "hold: through source=$source pins=$found timed=0 slack=0 failing=0 from=- to=- buffer=-"
            continue
        }
        set buffer -
        foreach point [get_property $worst points] {
            set name [get_full_name [get_property $point pin]]
            if {$name in $names} {
                set buffer $name
                break
            }
        }
        set figures [format "slack=%.3f" [get_property $worst slack]]
        set ends "from=[get_full_name [get_property $worst startpoint]] to=[get_full_name [get_property $worst endpoint]] buffer=$buffer"
        set failing 0
        foreach path [find_timing_paths -path_delay max -through $through -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            incr failing [expr {[get_property $path slack] < 0}]
        }
        puts "hold: through source=$source pins=$found timed=1 $figures failing=$failing $ends"
    }
}
puts "hold: done"
