# Scan-hop exceptions: does each clock pair of the hop file cover paths?
#
# In F1 and F2 at the fast corner, on the final database without
# parasitics, each SI pin that a scan lockup latch drives is timed first
# with the mode's own constraints and then again after the hop file is read
# on top. A hold path that is timed before and gone after is covered by one
# of the file's set_false_path -hold commands; a setup path whose report
# names max_delay only after is covered by one of its set_max_delay
# commands. The pins are sorted by the clocks of the latch and of the
# capturing flop, which is how the file's commands differ from each other.
# The check fails when a clock pair that the file names has no covered hold
# path or no covered setup path in any mode, when a hop pin is timed across
# a pair that the file does not name, or when a report cannot be read.
#
# It stands in for the sign-off command's exceptions check, which counts the
# file's commands as matching no path (signoff/pending).
#
# HOP_ODB: the database (build/final/vitreous_dpd.odb by default)
# HOP_SDC: the hop file (constraints/vitreous_dpd_scan_hops.sdc by default)

source [file dirname [file normalize [info script]]]/../flow/common.tcl
set database_file [expr {[info exists ::env(HOP_ODB)] ? [file normalize $::env(HOP_ODB)] : "$project/build/final/$design.odb"}]
set hop_file [expr {[info exists ::env(HOP_SDC)] ? [file normalize $::env(HOP_SDC)] : "$project/constraints/vitreous_dpd_scan_hops.sdc"}]
set modes {f1 f2}
# The pairs that the file names, launching clock first; ref_clk_f2 counts
# as ref_clk
set pairs {core_clk>ref_clk core_clk>orx_clk orx_clk>core_clk ref_clk>core_clk}

# One session for each mode, since a session holds one set of constraints
if {![info exists ::env(HOP_MODE)]} {
    foreach file [list $database_file $hop_file] {
        if {![file exists $file]} {
            puts "check_hop_exceptions: FAIL, $file is missing"
            exit 1
        }
    }
    set work $project/build/check_hop_exceptions
    file mkdir $work
    set commands {}
    foreach mode $modes {
        set log $work/$mode.log
        file delete $log
        lappend commands "HOP_MODE=$mode HOP_ODB=$database_file HOP_SDC=$hop_file\
            openroad -no_init -exit [file normalize [info script]] > $log 2>&1 &"
    }
    puts "check_hop_exceptions: $database_file with $hop_file, modes $modes"
    catch {exec sh -c "[join $commands \n]\nwait"}

    set failed 0
    set hold_covered [dict create]
    set setup_covered [dict create]
    foreach mode $modes {
        set log $work/$mode.log
        set ended 0
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[regexp {^check_hop_exceptions: (\S+) pin (\S+) pair (\S+) hold (\S+) setup (\S+)$} $line -> line_mode pin pair hold setup]} {
                puts $line
                if {$hold eq "same-clock"} {
                    continue
                }
                if {$pair ni $pairs} {
                    puts "check_hop_exceptions: $mode $pin is a hop across $pair, which the file does not name: FAIL"
                    incr failed
                    continue
                }
                if {$hold eq "covered"} {
                    dict incr hold_covered $pair
                }
                if {$setup eq "covered"} {
                    dict incr setup_covered $pair
                }
            } elseif {[regexp {^check_hop_exceptions: (\S+) ended, (\d+) hop pins$} $line -> line_mode count]} {
                puts $line
                set ended 1
            } elseif {[string match "check_hop_exceptions: *FAIL*" $line]} {
                puts $line
                incr failed
            }
        }
        close $channel
        if {!$ended} {
            puts "check_hop_exceptions: $mode session did not end, see $log: FAIL"
            incr failed
        }
    }
    foreach pair $pairs {
        set hold [expr {[dict exists $hold_covered $pair] ? [dict get $hold_covered $pair] : 0}]
        set setup [expr {[dict exists $setup_covered $pair] ? [dict get $setup_covered $pair] : 0}]
        set verdict [expr {$hold > 0 && $setup > 0 ? "PASS" : "FAIL"}]
        puts "check_hop_exceptions: $pair: hold exception covers $hold pins, max delay covers $setup pins: $verdict"
        if {$verdict eq "FAIL"} {
            incr failed
        }
    }
    if {$failed} {
        puts "check_hop_exceptions: FAIL, $failed results failed"
        exit 1
    }
    puts "check_hop_exceptions: PASS"
    exit 0
}

# One mode
set mode $::env(HOP_MODE)
set_thread_count 1
set flow_corners {fast}
read_libraries
read_db $database_file
set clock_tree_built 1
read_sdc $project/constraints/vitreous_dpd_$mode.sdc

set block [ord::get_db_block]
set hop_pins {}
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        puts "check_hop_exceptions: $mode [$inst getName] drives nothing: FAIL"
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend hop_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {![llength $hop_pins]} {
    puts "check_hop_exceptions: $mode no lockup latch found: FAIL"
    exit 1
}

# Report one path to a pin into a string
set report_file $project/build/check_hop_exceptions/${mode}_path.rpt
proc path_report {pin delay} {
    global report_file
    report_checks -path_delay $delay -to [get_pins $pin] -format full > $report_file
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    return $text
}

# Clocks of a report, and whether it holds a timed path
proc read_report {text} {
    if {[string match "*No paths found*" $text]} {
        return [list none {} {}]
    }
    if {![regexp {Startpoint: \S+ \([^)]*clocked by (\S+)\)} $text -> launch] ||
        ![regexp {Endpoint: \S+\s+\([^)]*clocked by (\S+)\)} $text -> capture] ||
        ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text]} {
        return [list unread {} {}]
    }
    return [list timed [string map {ref_clk_f2 ref_clk} $launch] [string map {ref_clk_f2 ref_clk} $capture]]
}

set before [dict create]
foreach pin $hop_pins {
    dict set before $pin [list [path_report $pin min] [path_report $pin max]]
}
read_sdc $hop_file
foreach pin $hop_pins {
    lassign [dict get $before $pin] min_before max_before
    set min_after [path_report $pin min]
    set max_after [path_report $pin max]
    lassign [read_report $min_before] min_state launch capture
    lassign [read_report $max_before] max_state max_launch max_capture
    if {$min_state eq "none" && $max_state eq "timed"} {
        # Hold to this pin is not timed by the mode's own constraints (a
        # synchronizer's first stage), so it needs no hold exception
        lassign [read_report $max_after] max_after_state
        set setup [expr {[string match "*max_delay*" $max_after] &&
            ![string match "*max_delay*" $max_before] ? "covered" : "not-covered"}]
        puts "check_hop_exceptions: $mode pin $pin pair $max_launch>$max_capture hold untimed setup $setup"
        continue
    }
    if {$min_state ne "timed" || $max_state ne "timed"} {
        puts "check_hop_exceptions: $mode $pin has no readable path without the hop file (hold $min_state, setup $max_state): FAIL"
        continue
    }
    if {$launch eq $capture} {
        # A lockup between two registers of one clock needs no exception
        puts "check_hop_exceptions: $mode pin $pin pair $launch>$capture hold same-clock setup same-clock"
        continue
    }
    lassign [read_report $min_after] min_after_state
    set hold [expr {$min_after_state eq "none" ? "covered" : "timed"}]
    set setup [expr {[string match "*max_delay*" $max_after] &&
        ![string match "*max_delay*" $max_before] ? "covered" : "not-covered"}]
    puts "check_hop_exceptions: $mode pin $pin pair $launch>$capture hold $hold setup $setup"
}
puts "check_hop_exceptions: $mode ended, [llength $hop_pins] hop pins"
