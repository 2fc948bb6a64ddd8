# Clock insertion and skew

source [file dirname [file normalize [info script]]]/../flow/common.tcl
set database_file [expr {[info exists ::env(CLOCK_ODB)] ? [file normalize $::env(CLOCK_ODB)] : "$project/build/final/$design.odb"}]
set modes {f1 f2}
set corners {slow fast}
set insertion_limits {core_clk 350 ref_clk 420 orx_clk 350}
set skew_limit 80

# Run one session for each mode and corner, since a session with several
# corners mixes them in the latency of the divided clock
if {![info exists ::env(CLOCK_MODE)]} {
    if {![file exists $database_file]} {
        puts "clock_report: FAIL, $database_file is missing"
        exit 1
    }
    set work $project/build/clock_report
    file mkdir $work
    set commands {}
    foreach mode $modes {
        foreach corner $corners {
            set log $work/${mode}_$corner.log
            file delete $log
            lappend commands "CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_ODB=$database_file\
                openroad -no_init -exit [file normalize [info script]] > $log 2>&1 &"
        }
    }
    puts "clock_report: $database_file, modes $modes at corners $corners"
    catch {exec sh -c "[join $commands \n]\nwait"}

    # Collect one line per domain from every session
    set failed 0
    foreach mode $modes {
        foreach corner $corners {
            set log $work/${mode}_$corner.log
            set lines [split [read [set channel [open $log]]] \n]
            close $channel
            set found {}
            foreach line $lines {
                if {[regexp {^clock_report: (\S+) (\S+) (\S+) .*: (PASS|FAIL)$} $line -> line_mode line_corner domain verdict]} {
                    puts $line
                    lappend found $domain
                    if {$verdict eq "FAIL"} {
                        incr failed
                    }
                } elseif {[string match "clock_report: * group *" $line] || [string match "clock_report: * timing:*" $line]} {
                    puts $line
                }
            }
            foreach domain [dict keys $insertion_limits] {
                if {$domain ni $found} {
                    puts "clock_report: $mode $corner $domain gave no result, see $log: FAIL"
                    incr failed
                }
            }
        }
    }
    if {$failed} {
        puts "clock_report: FAIL, $failed of [expr {[llength $modes] * [llength $corners] * [dict size $insertion_limits]}] results failed"
        exit 1
    }
    puts "clock_report: PASS"
    exit 0
}

# One mode at one corner
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set_thread_count 1
set flow_corners [list $corner]
read_libraries
read_db $database_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set clock_tree_built 1
read_sdc $project/constraints/vitreous_dpd_$mode.sdc
read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc

# Extract a routed database, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $project/build/clock_report/${mode}_$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_report: $mode $corner, parasitics $parasitics"

# Leave out the registers that generate a clock, which sit on a tap near
# the root by design
set generators [dict create]
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells -flat] {
            dict set generators [get_full_name $cell] $cell
        }
    }
}

# Gather the clock pins of the registers and macros by domain
set sinks [all_registers -clock_pins]
foreach macro [get_cells * -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
}
set arrivals [dict create]
foreach pin $sinks {
    if {[dict exists $generators [get_full_name [get_cells -of_objects $pin]]]} continue
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $insertion_limits $name]} {
            dict lappend arrivals $name [list [get_property $pin arrival_max_rise] [get_full_name $pin] $pin]
        }
    }
}

# Judge insertion and skew in each domain
dict for {domain limit} $insertion_limits {
    if {![dict exists $arrivals $domain]} {
        puts "clock_report: $mode $corner $domain no register clock pin found: FAIL"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    puts [format "clock_report: %s %s %s %d sinks, insertion %.1f ps (limit %d), skew %.1f ps (limit %d), earliest %s, latest %s: %s" \
        $mode $corner $domain [llength $sorted] $latest $limit $skew $skew_limit $earliest_pin $latest_pin $verdict]
}
# Walk a sink back to its test mux, counting the cells on the way and
# naming the clock gate that it passes
proc tree_path {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set group ungated
    set levels 0
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    while {$net ne "NULL" && $levels < 32} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[regexp {u_\w+_test_mux\.u_mux$} [$inst getName]]} break
        incr levels
        if {[$inst findITerm GCLK] ne "NULL"} {
            regsub {_leaf_\d+$} [$inst getName] {} group
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list $group $levels]
}

# Report insertion by gate group, with the levels below the test mux
dict for {domain entries} $arrivals {
    set groups [dict create]
    foreach entry $entries {
        lassign $entry arrival name pin
        lassign [tree_path $pin] group levels
        dict lappend groups $group [list $arrival $levels]
    }
    dict for {group list} $groups {
        set times [lmap item $list {lindex $item 0}]
        set depths [lmap item $list {lindex $item 1}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "clock_report: %s %s %s group %s, %d sinks, %d to %d cells below the mux, insertion %.1f / %.1f / %.1f ps (min / mean / max)" \
            $mode $corner $domain $group [llength $times] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

foreach cell [dict values $generators] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            puts [format "clock_report: %s %s clock generator %s at %.1f ps" $mode $corner [get_full_name $pin] \
                [get_property $pin arrival_max_rise]]
        }
    }
}

# Print the slack of the mode for the progress table
set picoseconds 1e12
puts [format "clock_report: %s %s timing: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
    [expr {[sta::worst_slack_cmd max] * $picoseconds}] [expr {[sta::total_negative_slack_cmd max] * $picoseconds}] \
    [expr {[sta::worst_slack_cmd min] * $picoseconds}] [expr {[sta::total_negative_slack_cmd min] * $picoseconds}]]
