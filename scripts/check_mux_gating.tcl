# ref_clk mux gating checks

source [file dirname [file normalize [info script]]]/../flow/common.tcl
set_thread_count 4
set script [file normalize [info script]]
set corners {SS FF}

# Run one session for each mode and corner, one after another, since a
# session with several corners mixes them in the latency of the divided clock
if {![info exists ::env(GATING_MODE)]} {
    if {[info exists ::env(GATING_NETLIST)]} {
        set modes {case}
        set inputs [dict create netlist $::env(GATING_NETLIST) \
            constraints [expr {[info exists ::env(GATING_SDC)] ? $::env(GATING_SDC) : ""}]]
        set work $project/build/mux_gating_case
    } else {
        set modes {f1 f2}
        set parasitics $project/build/signoff/$design/parasitics
        set inputs [dict create database \
            [expr {[info exists ::env(GATING_ODB)] ? $::env(GATING_ODB) : "$project/build/final/$design.odb"}]]
        foreach corner $corners {
            set variable GATING_SPEF_$corner
            dict set inputs "$corner SPEF" \
                [expr {[info exists ::env($variable)] ? $::env($variable) : "$parasitics/$corner.spef"}]
        }
        set work $project/build/mux_gating
    }
    if {[info exists ::env(GATING_WORK)]} {
        set work $::env(GATING_WORK)
    }

    # Refuse to start without every input
    dict for {label file} $inputs {
        if {$file eq "" || ![file isfile $file]} {
            puts "check_mux_gating: FAIL, the $label ($file) is missing"
            exit 1
        }
        dict set inputs $label [file normalize $file]
        puts "check_mux_gating: $label [file normalize $file]"
    }
    file mkdir $work

    set checks 0
    set negative 0
    set faults 0
    set worst [dict create setup {} hold {}]
    foreach mode $modes {
        foreach corner $corners {
            set log [file normalize $work/${mode}_$corner.log]
            puts "check_mux_gating: $mode $corner session started, log $log"
            if {$mode eq "case"} {
                set environment [list GATING_NETLIST=[dict get $inputs netlist] GATING_SDC=[dict get $inputs constraints]]
            } else {
                set environment [list GATING_ODB=[dict get $inputs database] GATING_SPEF=[dict get $inputs "$corner SPEF"]]
            }
            lappend environment GATING_MODE=$mode GATING_CORNER=$corner
            set status 0
            if {[catch {exec env {*}$environment timeout 3600 openroad -no_init -exit $script >& $log} message options]} {
                set code [lindex [dict get $options -errorcode] 0]
                set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : $message}]
            }

            # Read the session's lines back
            set channel [open $log]
            set lines [split [read $channel] \n]
            close $channel
            set announced -1
            set results 0
            set ended 0
            foreach line $lines {
                if {[regexp {^check_mux_gating: \S+ \S+ (\S+) against (\S+): setup (\S+) ps, hold (\S+) ps: (PASS|FAIL)$} \
                        $line -> enable leg setup hold verdict]} {
                    puts $line
                    incr results
                    incr checks
                    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
                        puts "check_mux_gating: $mode $corner slack of $enable cannot be read: FAIL"
                        incr faults
                        continue
                    }
                    foreach {kind slack} [list setup $setup hold $hold] {
                        set previous [dict get $worst $kind]
                        if {$previous eq "" || $slack < [lindex $previous 0]} {
                            dict set worst $kind [list $slack "$mode $corner $enable"]
                        }
                    }
                    if {$setup < 0 || $hold < 0} {
                        incr negative
                    } elseif {$verdict ne "PASS"} {
                        incr faults
                    }
                } elseif {[regexp {^check_mux_gating: \S+ \S+ gate \S+ .* (\d+) pairs$} $line -> count]} {
                    puts $line
                    set announced [expr {max($announced, 0) + $count}]
                } elseif {[regexp {^check_mux_gating: \S+ \S+ ended$} $line]} {
                    puts $line
                    set ended 1
                } elseif {[regexp {^check_mux_gating: \S+ \S+ (parasitics|pair) } $line]} {
                    puts $line
                } elseif {[string match "check_mux_gating: *" $line] || [string match "Error:*" $line]} {
                    puts $line
                    incr faults
                }
            }
            if {$status ne "0"} {
                puts "check_mux_gating: $mode $corner session exited with $status, see $log: FAIL"
                incr faults
            }
            if {!$ended} {
                puts "check_mux_gating: $mode $corner session did not end, see $log: FAIL"
                incr faults
            }
            if {$results == 0 || $results != $announced} {
                puts "check_mux_gating: $mode $corner found $results gating checks for $announced pairs: FAIL"
                incr faults
            }
        }
    }

    if {$negative || $faults} {
        puts "check_mux_gating: FAIL, $negative of $checks gating checks negative, $faults other faults"
        exit 1
    }
    puts [format "check_mux_gating: PASS, %d gating checks, worst setup %.1f ps (%s), worst hold %.1f ps (%s)" $checks \
        {*}[dict get $worst setup] {*}[dict get $worst hold]]
    exit 0
}

# One mode at one corner
set mode $::env(GATING_MODE)
set corner $::env(GATING_CORNER)
set flow_corners [list [dict get {SS slow FF fast} $corner]]
read_libraries
if {$mode eq "case"} {
    read_physical
    read_verilog $::env(GATING_NETLIST)
    set channel [open $::env(GATING_NETLIST)]
    set top [lindex [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] end]
    close $channel
    link_design $top
    read_sdc $::env(GATING_SDC)
    puts "check_mux_gating: $mode $corner parasitics none, $top is a netlist without wires"
} else {
    read_db $::env(GATING_ODB)
    set clock_tree_built 1
    read_sdc $project/constraints/${design}_$mode.sdc

    # Read the SPEF after the constraints, since a port load set after it is
    # timed wrongly until the SPEF is read again
    read_spef $::env(GATING_SPEF)
    puts "check_mux_gating: $mode $corner parasitics extracted, $::env(GATING_SPEF)"
}

# Find the mux gates, on which ref_clk is generated
set gates [get_cells -of_objects [get_property [get_clocks ref_clk] sources]]
if {[llength $gates] == 0} {
    puts "check_mux_gating: $mode $corner FAIL, ref_clk has no source gate"
    exit 1
}

# Pair each enable with its leg, one pair for each product term of the
# gate. A leg is the input that the divider drives.
set pairs {}
foreach gate $gates {
    set name [get_full_name $gate]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set function [[$output liberty_port] function]
    set terms [split [string map {( "" ) "" " " ""} $function] +]
    puts "check_mux_gating: $mode $corner gate $name ([get_property $gate ref_name]), $function, [llength $terms] pairs"
    foreach term $terms {
        set legs {}
        set enables {}
        set sources {}
        foreach port [split $term *] {
            set pin [get_pins -quiet $name/$port]
            set startpoints [lmap cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {get_full_name $cell}]
            if {[llength $pin] != 1 || [llength $startpoints] == 0} {
                puts "check_mux_gating: $mode $corner FAIL, $name/$port of $function has no driving register"
                exit 1
            }
            if {[lsearch -glob $startpoints *.u_divider.*] >= 0} {
                lappend legs $pin
            } else {
                lappend enables $pin
            }
            dict set sources $port $startpoints
        }
        if {[llength $legs] != 1 || [llength $enables] != 1} {
            puts "check_mux_gating: $mode $corner FAIL, term $term of $name has [llength $legs] divider legs and [llength $enables] enables"
            exit 1
        }
        set enable [lindex $enables 0]
        set leg [lindex $legs 0]
        puts "check_mux_gating: $mode $corner pair [get_full_name $enable] from [join [dict get $sources [get_property $enable lib_pin_name]] ", "],\
            leg [get_property $leg lib_pin_name] from [join [dict get $sources [get_property $leg lib_pin_name]] ", "]"
        lappend pairs [list $enable $leg]
    }
}

# The timer infers no gating check on an AND-OR gate, so each one is set as
# a data check. The enable settles before its leg can rise and moves only
# after its leg has fallen.
foreach pair $pairs {
    lassign $pair enable leg
    set_data_check -rise_from $leg -to $enable -setup 0
    set_data_check -fall_from $leg -to $enable -hold 0

    # A data check compares the enable with the leg edge launched on the
    # same core_clk edge or the one before it. The legs move on rising edges
    # only, so an enable launched on a falling edge must settle before the
    # next rising edge (setup multicycle 1) and may move after the previous
    # one (hold multicycle -1). An enable launched on a rising edge is held
    # to that same edge for both, where it races the legs. The timer warns
    # that the enable pin is no endpoint (STA-1551) but applies both.
    set_multicycle_path -setup 1 -fall_from [get_clocks core_clk] -to $enable
    set_multicycle_path -hold -1 -to $enable
}

# Report each check with its paths
set reports ""
set results {}
foreach pair $pairs {
    lassign $pair enable leg
    set slacks {}
    foreach delay {max min} {
        # Read the slack at once, since the next path search frees the path
        set path [find_timing_paths -to $enable -path_delay $delay]
        if {[llength $path] != 1} {
            puts "check_mux_gating: $mode $corner FAIL, no gating check reaches [get_full_name $enable]"
            exit 1
        }
        lappend slacks [get_property $path slack]
    }
    sta::redirect_string_begin
    report_checks -to $enable -path_delay min_max -format full_clock_expanded -fields {slew cap}
    set report [sta::redirect_string_end]
    puts $report
    append reports $report
    lappend results [list [get_full_name $enable] [get_property $leg lib_pin_name] {*}$slacks]
}

# Every net on the reported paths must carry extracted parasitics
if {$mode ne "case"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [lmap line [split [string map {\\ ""} [sta::redirect_string_end]] \n] {string trim $line}]
    set missing 0
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline -line {\s[\^v] (\S+) \(} $reports] {set pin}]]
    foreach pin $pins {
        if {[lsearch -exact $unannotated $pin] >= 0} {
            puts "check_mux_gating: $mode $corner FAIL, the net driven by $pin has no parasitics"
            incr missing
        }
    }
    if {$missing || [llength $pins] == 0} {
        puts "check_mux_gating: $mode $corner FAIL, $missing of [llength $pins] path pins drive nets without parasitics"
        exit 1
    }
    puts "check_mux_gating: $mode $corner parasitics on the nets of all [llength $pins] path pins"
}

foreach result $results {
    lassign $result enable leg setup hold
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
    puts [format "check_mux_gating: %s %s %s against %s: setup %.1f ps, hold %.1f ps: %s" \
        $mode $corner $enable $leg $setup $hold $verdict]
}
puts "check_mux_gating: $mode $corner ended"
