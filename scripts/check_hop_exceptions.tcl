# Scan-hop exception coverage
#
# HOP_ODB: the database (build/final/vitreous_dpd.odb by default)
# HOP_SDC: the hop file (constraints/vitreous_dpd_scan_hops.sdc by default)

source [file dirname [file normalize [info script]]]/../flow/common.tcl
set database_file [expr {[info exists ::env(HOP_ODB)] ? [file normalize $::env(HOP_ODB)] : "$project/build/final/$design.odb"}]
set hop_file [expr {[info exists ::env(HOP_SDC)] ? [file normalize $::env(HOP_SDC)] : "$project/constraints/vitreous_dpd_scan_hops.sdc"}]
set modes {f1 f2}

# Run one session for each mode, since a session holds one set of constraints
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

    # Collect each mode's results
    set failed 0
    set lockups {}
    set covered [dict create]
    set shared [dict create]
    foreach mode $modes {
        set log $work/$mode.log
        set ended 0
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[regexp {^check_hop_exceptions: \S+ command (\S+) (\S+) .* covers (\d+) new and (\d+) shared$} $line -> kind lockup new old]} {
                puts $line
                dict incr covered "$kind $lockup" [expr {$new + $old}]
                dict incr shared "$kind $lockup" $old
            } elseif {[regexp {^check_hop_exceptions: \S+ lockup (\S+) } $line -> lockup]} {
                puts $line
                if {$lockup ni $lockups} {
                    lappend lockups $lockup
                }
            } elseif {[regexp {^check_hop_exceptions: \S+ ended, } $line]} {
                puts $line
                set ended 1
            } elseif {[string match "check_hop_exceptions: *FAIL*" $line]} {
                puts $line
                incr failed
            } elseif {[string match "check_hop_exceptions: *" $line]} {
                puts $line
            }
        }
        close $channel
        if {!$ended} {
            puts "check_hop_exceptions: $mode session did not end, see $log: FAIL"
            incr failed
        }
    }

    # Judge each latch's two commands over both modes
    foreach lockup [lsort $lockups] {
        foreach kind {max_delay hold} {
            set key "$kind $lockup"
            set count [expr {[dict exists $covered $key] ? [dict get $covered $key] : 0}]
            set old [expr {[dict exists $shared $key] ? [dict get $shared $key] : 0}]
            set verdict [expr {$count > 0 ? "PASS" : "FAIL"}]
            puts "check_hop_exceptions: $lockup $kind command covers $count paths in f1 and f2 ($old shared with the mode's own exceptions): $verdict"
            if {$verdict eq "FAIL"} {
                incr failed
            }
        }
    }
    if {![llength $lockups]} {
        puts "check_hop_exceptions: no lockup latch was reported: FAIL"
        incr failed
    }
    if {$failed} {
        puts "check_hop_exceptions: FAIL, $failed results failed"
        exit 1
    }
    puts "check_hop_exceptions: PASS, [expr {2 * [llength $lockups]}] commands for [llength $lockups] lockup latches"
    exit 0
}

# One mode
set mode $::env(HOP_MODE)
set_thread_count 2
set flow_corners {fast}
read_libraries
read_db $database_file
set clock_tree_built 1
read_sdc $project/constraints/vitreous_dpd_$mode.sdc
puts "check_hop_exceptions: $mode started on [file tail $database_file]"

# Find the SI pins that each lockup latch drives
set block [ord::get_db_block]
set hop_pins [dict create]
set pin_objects [dict create]
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        puts "check_hop_exceptions: $mode [$inst getName] drives nothing: FAIL"
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            dict lappend hop_pins [$inst getName] [get_full_name $pin]
            dict set pin_objects [get_full_name $pin] $pin
        }
    }
}
if {![dict size $hop_pins]} {
    puts "check_hop_exceptions: $mode no lockup latch found: FAIL"
    exit 1
}

# Worst path to a pin: launching clock, capturing clock, slack (ps, the
# mode's unit) and whether a max or min delay bounds it
proc worst_path {pin delay} {
    set ends [find_timing_paths -path_delay $delay -to [dict get $::pin_objects $pin]]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
        [format %.1f [get_property $end slack]] [$end is_path_delay]]
}

# Time every hop pin with the mode's own constraints
set before [dict create]
dict for {lockup pins} $hop_pins {
    foreach pin $pins {
        dict set before $pin [list [worst_path $pin min] [worst_path $pin max]]
    }
}

# Read the hop file, noting each exception it makes
# The commands live in the sta namespace, where read_sdc evaluates the file,
# and are imported into the global one, so both names must lead to the
# noting procedure. Its body must parse as a list, because the timer reads
# the calling frames to find the SDC line.
set hop_commands {}
set origins [dict create]
foreach command {set_max_delay set_false_path} {
    set origin [namespace origin ::$command]
    dict set origins $command $origin
    if {$origin ne "::$command"} {
        rename ::$command {}
    }
    rename $origin ${origin}_checked
    proc $origin {args} [format {
        lappend ::hop_commands [list %1$s $args]
        uplevel 1 [linsert $args 0 %2$s_checked]
    } $command $origin]
    if {$origin ne "::$command"} {
        interp alias {} ::$command {} $origin
    }
}
read_sdc $hop_file
dict for {command origin} $origins {
    if {$origin ne "::$command"} {
        interp alias {} ::$command {}
    }
    rename $origin {}
    rename ${origin}_checked $origin
    if {$origin ne "::$command"} {
        namespace eval :: [list namespace import $origin]
    }
}
puts "check_hop_exceptions: $mode hop file made [llength $hop_commands] exceptions"

# Slack of a path for the log
proc path_text {path} {
    if {![llength $path]} {
        return "untimed"
    }
    lassign $path launch capture slack bounded
    return "$slack ps ($launch to $capture, [expr {$bounded ? "bounded" : "clocked"}])"
}

# Time every hop pin again
set after [dict create]
dict for {lockup pins} $hop_pins {
    foreach pin $pins {
        set min_path [worst_path $pin min]
        set max_path [worst_path $pin max]
        dict set after $pin [list $min_path $max_path]
        lassign [dict get $before $pin] min_before max_before
        puts "check_hop_exceptions: $mode lockup $lockup to $pin:\
            hold slack [path_text $min_before] before, [path_text $min_path] after;\
            max slack [path_text $max_before] before, [path_text $max_path] after"

        # Fail a hop that keeps a hold check or loses its bound
        if {[llength $min_path] && [lindex $min_path 0] ne [lindex $min_path 1]} {
            puts "check_hop_exceptions: $mode $pin keeps a hold check from [lindex $min_path 0] to [lindex $min_path 1]: FAIL"
        }
        if {![llength $max_path] || ![lindex $max_path 3] || [lindex $max_path 2] < 0} {
            puts "check_hop_exceptions: $mode $pin is not bounded with positive slack after the hop file: FAIL"
        }
    }
}

# Judge each exception against the latch whose SI pins it names
set lockup_of_pin [dict create]
dict for {lockup pins} $hop_pins {
    foreach pin $pins {
        dict set lockup_of_pin $pin $lockup
    }
}
foreach entry $hop_commands {
    lassign $entry command arguments
    set kind [expr {$command eq "set_max_delay" ? "max_delay" : "hold"}]
    if {$command eq "set_false_path" && "-hold" ni $arguments} {
        puts "check_hop_exceptions: $mode set_false_path without -hold in the hop file: FAIL"
        continue
    }
    set from_clocks {}
    set to_pins {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        switch -- [lindex $arguments $index] {
            -from {
                set from_clocks [lmap clock [lindex $arguments [incr index]] {get_name $clock}]
            }
            -to {
                set to_pins [lsort [lmap pin [lindex $arguments [incr index]] {get_full_name $pin}]]
            }
            -through - -rise_from - -fall_from - -rise_to - -fall_to {
                incr index
            }
        }
    }
    set lockups [lsort -unique [lmap pin $to_pins {expr {[dict exists $lockup_of_pin $pin] ? [dict get $lockup_of_pin $pin] : "none"}}]]
    if {![llength $from_clocks] || [llength $lockups] != 1 || $lockups eq "none" ||
        $to_pins ne [lsort [dict get $hop_pins $lockups]]} {
        puts "check_hop_exceptions: $mode $command from {$from_clocks} to {$to_pins} does not name exactly one lockup latch's SI pins: FAIL"
        continue
    }

    # A path is covered anew when the command changes it, and shared when
    # the mode's own exceptions had already done the same (a synchronizer's
    # first stage)
    set new 0
    set old 0
    foreach pin $to_pins {
        lassign [dict get $before $pin] min_before max_before
        lassign [dict get $after $pin] min_after max_after
        set launch [lindex $max_before 0]
        if {$launch ni $from_clocks} continue
        if {$kind eq "hold"} {
            if {[llength $min_before] && [lindex $min_before 0] in $from_clocks && ![llength $min_after]} {
                incr new
            } elseif {![llength $min_before] && ![llength $min_after]} {
                incr old
            }
        } else {
            if {![lindex $max_before 3] && [lindex $max_after 3] && [lindex $max_after 0] in $from_clocks} {
                incr new
            } elseif {[lindex $max_before 3] && [lindex $max_after 3]} {
                incr old
            }
        }
    }
    puts "check_hop_exceptions: $mode command $kind $lockups from [join $from_clocks ,] to [join $to_pins ,] covers $new new and $old shared"
}
puts "check_hop_exceptions: $mode ended, [dict size $hop_pins] lockup latches, [llength $hop_commands] commands"
