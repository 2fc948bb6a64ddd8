# ECO on the routed database, second part: hold buffers at the endpoints
# that miss hold in scan shift at the fast corner, on the extraction of the
# routed wires of build/eco_size (flow/eco_size.tcl, the setup sizing).
# Writes build/eco_hold with new global-route guides for the nets that
# changed and with no detailed wires, which flow/eco_route.tcl then routes
# again from the guides. Routing only the touched nets did not finish on
# this machine (runs/eco_route.rst). Where no endpoint misses hold and
# flow/eco_size.tcl resized nothing, the database is copied unchanged and
# nothing is routed.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count 8
# The fast corner alone, as sign-off reads hold at FF in a session of its
# own: the port delays count from the register whose clock arrival is
# nearest the mean of the corners loaded
set flow_corners {fast}
set eco_dir $project/build/eco_hold
file mkdir $eco_dir

open_stage eco_size
set channel [open $project/build/eco_size/resized.txt]
set resized [string trim [read $channel]]
close $channel
if {![string is integer -strict $resized]} {
    error "eco_hold: build/eco_size/resized.txt holds '$resized', not a count"
}
set block [ord::get_db_block]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
# The global route stage's layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The wires of this database are all laid again by flow/eco_route.tcl, so
# OpenRCX may order them here
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/before.spef
read_spef $eco_dir/before.spef

# Scan shift, the mode in which sign-off reads the worst hold: the shift
# constraints hold scan_en at 1, so every scan hop and scan-in path is timed.
# The constraints come after the parasitics, as in sign-off, because the
# port delays count from the register whose clock arrival is nearest the
# mean, which the timer picks when the file is read. Read before the
# parasitics, the file gave the port paths another reference register and
# the scan_in[7] path 5.4 ps of hold slack where sign-off reads -16.1 ps.
set clock_tree_built 1
read_sdc $project/constraints/vitreous_dpd_shift.sdc
puts "eco_hold: before (extracted, scan shift)"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Every endpoint that misses hold at the fast corner gets RVT BUFx2
# buffers ahead of its pin, placed at its flop, one at a time until it has
# the margin. At the fast corner one such buffer adds about 11 ps (probe on
# the 77bc4db database). The new nets carry no parasitics until routed, so
# each buffer is counted on its cell delay alone.
set hold_margin 8.0
set buffer_master BUFx2_ASAP7_75t_R
set max_buffers 6
proc hold_slack {pin} {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {[llength $ends] == 0} {
        error "eco_hold: no hold path to [get_full_name $pin]"
    }
    return [get_property [lindex $ends 0] slack]
}
global_route -start_incremental
# Take every endpoint and its slack before the first edit: an edit
# invalidates the timer's path objects
set missing {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0] {
    lappend missing [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
puts "eco_hold: [llength $missing] endpoints miss hold at the fast corner"

# With nothing to repair and nothing resized, the database of
# build/eco_size, which is then the detailed-route one, is copied byte for
# byte, since the extraction above has reordered the wires in this session.
# build/eco_hold/edits.txt tells flow/eco_route.tcl whether to route again.
if {[llength $missing] == 0 && $resized == 0} {
    file copy -force $project/build/eco_size/$design.odb $eco_dir/$design.odb
    set channel [open $eco_dir/edits.txt w]
    puts $channel 0
    close $channel
    puts "eco_hold: nothing to repair; build/eco_size/$design.odb copied unchanged"
    exit
}
set inserted 0
set serial 0
foreach item $missing {
    lassign $item pin first_slack
    set name [get_full_name $pin]
    set load $pin

    # An output port gets its buffers ahead of the port buffer that drives it
    if {[get_property $pin is_port]} {
        if {[get_property $pin direction] ne "output"} {
            error "eco_hold: $name is an input port, which this stage does not repair"
        }
        set drivers {}
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            error "eco_hold: output $name has [llength $drivers] driver pins"
        }
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} {
            error "eco_hold: output $name is driven by $master, not a buffer"
        }
        set load {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend load [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
            }
        }
        puts "eco_hold: $name is repaired ahead of [get_full_name $load]"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    lassign [$inst getLocation] x y
    set slack $first_slack
    set count 0
    while {$slack < $hold_margin} {
        if {$count == $max_buffers} {
            error "eco_hold: $name still misses hold by [expr {$hold_margin - $slack}] ps after $count buffers"
        }
        insert_buffer -buffer_cell $buffer_master -load_pins $load \
            -location [list [expr {$x / $um}] [expr {$y / $um}]] \
            -buffer_name eco_hold_$serial -net_name eco_hold_${serial}_net
        incr serial
        incr count
        set slack [hold_slack $pin]
    }
    puts [format "eco_hold: %s %d x %s, hold slack %.2f -> %.2f ps" $name $count $buffer_master \
              $first_slack $slack]
    incr inserted $count
}
puts "eco_hold: $inserted buffers inserted"
report_worst_slack -max
report_worst_slack -min

# Legalize the new cells only: every other cell is locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Guides for the changed nets, then no detailed wire on any net
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set unguided 0
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins > 1 && [llength [$net getGuides]] == 0} {
        puts "eco_hold: net [$net getName] has no guide"
        incr unguided
    }
}
puts "eco_hold: wires of $destroyed nets removed, $unguided nets without guides"
if {$unguided > 0} {
    error "eco_hold: $unguided nets have no global-route guide"
}
report_design_area
set channel [open $eco_dir/edits.txt w]
puts $channel [expr {$inserted + $resized}]
close $channel
puts "eco_hold: $inserted buffers inserted here and $resized cells resized by flow/eco_size.tcl"
save_stage eco_hold
