# ECO on the routed database, third part: threshold-flavor swaps for setup
# and slew, on the parasitics that flow/eco_route.tcl extracted from its
# own wires. The three flavors of a cell have the same footprint, pins and
# obstructions, so a swap keeps every wire and needs no routing.
#
# Setup is read in mode F1 at the slow corner (core_clk has the same period
# in F2, whose ref_clk and orx_clk periods are twice F1's). Cells on failing
# paths go to SLVT, logic cells first, then the flops at the ends of the
# paths that logic alone cannot mend. The SLVT share must stay under the
# specification's 25%, so logic cells with a large setup slack give their
# SLVT up for LVT first. A swap that makes a hold path at the fast corner
# miss is undone.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count 8
set flow_corners {slow fast}
set eco_dir $project/build/eco_vt
file mkdir $eco_dir

# ECO_VT_DB and ECO_VT_SPEF let a probe read another routed database and
# its parasitics; such a probe writes no database
set probe [info exists ::env(ECO_VT_DB)]
if {$probe} {
    read_libraries
    read_db $::env(ECO_VT_DB)
    set spef $::env(ECO_VT_SPEF)
    set eco_dir $::env(ECO_VT_OUT)
    file mkdir $eco_dir
} else {
    open_stage eco_route
    set spef $project/build/eco_route/$design.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
set clock_tree_built 1
read_sdc $project/constraints/vitreous_dpd_f1.sdc
read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc

# Setup target and hold floor in ps, the SLVT ceiling in percent of the
# logic cells, the setup slack in ps above which a logic cell may give up
# SLVT, and how many cells may do so
set setup_target 10.0
set hold_floor 3.0
set slvt_ceiling 24.8
set relax_slack 250.0
set relax_count 3000

proc flavor_of {master_name} {
    if {[regexp {_75t_(L|R|SL)$} $master_name -> flavor]} {
        return $flavor
    }
    return ""
}
proc flavored {master_name flavor} {
    regsub {_75t_(L|R|SL)$} $master_name _75t_$flavor name
    return $name
}
proc is_flop {master_name} {
    regexp {^(SDF|DFF)} $master_name
}
# Sequential cells, clock gates and latches
proc is_sequential {master_name} {
    regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master_name
}
proc counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
# A cell that drives a clock network keeps its flavor. Only outputs are
# read, since every flop has its clock pin on one.
proc touches_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# Count the logic cells and the SLVT ones, as scripts/vt_share.tcl does
set total 0
set slvt 0
foreach inst [$block getInsts] {
    if {[counted $inst]} {
        incr total
        if {[flavor_of [[$inst getMaster] getName]] eq "SL"} {
            incr slvt
        }
    }
}
set slvt_max [expr {int(floor($slvt_ceiling / 100.0 * $total))}]
puts "eco_vt: $slvt SLVT of $total logic cells, at most $slvt_max after the ECO"

proc report_progress {label} {
    puts "eco_vt: $label: SLVT $::slvt of $::total"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
report_progress "before"

# Each swapped cell with its first master
set swapped [dict create]
proc swap {inst flavor} {
    set name [$inst getName]
    set from [[$inst getMaster] getName]
    set master [$::db findMaster [flavored $from $flavor]]
    if {$master eq "NULL"} {
        return 0
    }
    if {![dict exists $::swapped $name]} {
        dict set ::swapped $name $from
    }
    if {[flavor_of $from] eq "SL"} {
        incr ::slvt -1
    }
    if {$flavor eq "SL"} {
        incr ::slvt
    }
    $inst swapMaster $master
    return 1
}

# One round: every non-SLVT cell on the worst path to each endpoint below the
# target goes to SLVT, flops too when allowed
proc swap_round {allow_flops} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $::setup_target -scenes slow] {
        set pins [lmap point [get_property $path_end points] {get_property $point pin}]
        lappend pins [get_property $path_end endpoint]
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master_name [[$inst getMaster] getName]
            if {[flavor_of $master_name] in {"" SL}} {
                continue
            }
            if {[is_sequential $master_name] && !($allow_flops && [is_flop $master_name])} {
                continue
            }
            dict set candidates [$inst getName] $inst
        }
    }
    set count 0
    dict for {name inst} $candidates {
        if {$::slvt >= $::slvt_max} {
            puts "eco_vt: SLVT ceiling reached"
            break
        }
        if {![touches_clock $inst]} {
            incr count [swap $inst SL]
        }
    }
    return $count
}
proc setup_rounds {label allow_flops} {
    for {set round 1} {$round <= 30} {incr round} {
        set count [swap_round $allow_flops]
        set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
        puts [format "eco_vt: %s round %d, %d cells to SLVT, worst setup %.2f ps, SLVT %d" \
                  $label $round $count $worst $::slvt]
        if {$count == 0 || $worst >= $::setup_target} {
            break
        }
    }
}

# Hold endpoints already below the floor before any swap
set hold_before [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $hold_floor -scenes fast] {
    dict set hold_before [get_full_name [get_property $path_end endpoint]] 1
}
puts "eco_vt: [dict size $hold_before] hold endpoints below $hold_floor ps before the swaps"

# Logic cells far from every failing path give SLVT up for LVT first, so
# that the SLVT share has room for the failing paths. The most slack goes
# first; a cell with 250 ps or more of setup slack on paths of about 1 ns
# keeps most of it in LVT.
if {[sta::worst_slack_cmd max] * 1e12 < $setup_target} {
    set relaxable {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![counted $inst] || [flavor_of $master_name] ne "SL" || [is_sequential $master_name] \
                || [dict exists $swapped [$inst getName]]} {
            continue
        }
        set worst 1e9
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                set outputs 0
                break
            }
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {![string is double -strict $slack] || $slack > 1e6} {
                set outputs 0
                break
            }
            set worst [expr {min($worst, $slack)}]
            incr outputs
        }
        if {$outputs > 0 && $worst >= $relax_slack && ![touches_clock $inst]} {
            lappend relaxable [list $inst $worst]
        }
    }
    set relaxed 0
    foreach item [lrange [lsort -real -decreasing -index 1 $relaxable] 0 [expr {$relax_count - 1}]] {
        incr relaxed [swap [lindex $item 0] L]
    }
    puts "eco_vt: [llength $relaxable] logic cells have $relax_slack ps of setup slack or more, $relaxed of them to LVT"
}
setup_rounds logic 0
if {[sta::worst_slack_cmd max] * 1e12 < $setup_target} {
    setup_rounds "logic and flops" 1
}

# Slew: the driver of each pin over its limit goes to SLVT
set slew_report $eco_dir/slew.rpt
report_check_types -max_slew -violators > $slew_report
set drivers [dict create]
set channel [open $slew_report]
while {[gets $channel line] >= 0} {
    if {[string match *VIOLATED* $line] && \
            ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        error "eco_vt: unparsed slew report line: $line"
    }
    if {[info exists pin_name]} {
        set pin [get_pins $pin_name]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            dict set drivers [$inst getName] $inst
        }
        unset pin_name
    }
}
close $channel
set slew_swaps 0
dict for {name inst} $drivers {
    if {[flavor_of [[$inst getMaster] getName]] ni {"" SL} && ![touches_clock $inst]} {
        incr slew_swaps [swap $inst SL]
    }
}
puts "eco_vt: [dict size $drivers] drivers of pins over the slew limit, $slew_swaps to SLVT"

# Undo the SLVT swaps on every hold path that the swaps made miss the floor
for {set round 1} {$round <= 10} {incr round} {
    # Collect the cells first: a swap invalidates the timer's path objects
    set undo [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                          -slack_max $hold_floor -scenes fast] {
        if {[dict exists $hold_before [get_full_name [get_property $path_end endpoint]]]} {
            continue
        }
        set pins [lmap point [get_property $path_end points] {get_property $point pin}]
        lappend pins [get_property $path_end endpoint]
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set name [$inst getName]
            if {[dict exists $swapped $name] && [flavor_of [[$inst getMaster] getName]] eq "SL"} {
                dict set undo $name $inst
            }
        }
    }
    set undone 0
    dict for {name inst} $undo {
        incr undone [swap $inst [flavor_of [dict get $swapped $name]]]
    }
    puts "eco_vt: hold round $round, $undone swaps undone"
    if {$undone == 0} {
        break
    }
}

# The swaps, one line each: instance, first master, last master
set channel [open $eco_dir/swaps.txt w]
set changed 0
dict for {name from} $swapped {
    set to [[[$block findInst $name] getMaster] getName]
    if {$to ne $from} {
        puts $channel "$name $from $to"
        incr changed
    }
}
close $channel
puts "eco_vt: $changed cells changed flavor (build/eco_vt/swaps.txt)"
report_progress "after"
report_checks -path_delay max -scenes slow -fields {slew cap} -format full_clock_expanded
report_checks -path_delay min -scenes fast -fields {slew cap} -format full_clock_expanded
if {!$probe} {
    save_stage eco_vt
}
