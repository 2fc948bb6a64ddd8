# ECO routing

source [file dirname [info script]]/common.tcl
set_thread_count 8
set flow_corners {slow fast}
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_dir $project/build/$eco_stage
file mkdir $eco_dir

open_stage ${eco_stage}_repair
set block [ord::get_db_block]
set die [$block getDieArea]

# Mark the 5 um tiles within 5 um of a guide of a net without wires
set tile 5000
set margin 5000
set columns [expr {[$die xMax] / $tile + 1}]
set rows [expr {[$die yMax] / $tile + 1}]
set near_tiles [dict create]
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
        continue
    }
    incr open_nets
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x_low [expr {max(0, ([$box xMin] - $margin) / $tile)}]
        set x_high [expr {min($columns - 1, ([$box xMax] + $margin) / $tile)}]
        set y_low [expr {max(0, ([$box yMin] - $margin) / $tile)}]
        set y_high [expr {min($rows - 1, ([$box yMax] + $margin) / $tile)}]
        for {set x $x_low} {$x <= $x_high} {incr x} {
            for {set y $y_low} {$y <= $y_high} {incr y} {
                dict set near_tiles $x,$y 1
            }
        }
    }
}
puts "eco: $open_nets nets to route, [dict size $near_tiles] of [expr {$columns * $rows}] tiles near them"

# Remove the guides of every routed net, and make the routed nets outside
# the marked tiles special until routing ends. The router lays a
# track-assignment wire along every guide that it reads, on top of any wire
# that the net still has, and the global route's guides of untouched nets
# then short the whole block. A special net is not read at all, which keeps
# its shapes out of the workers: each worker of the first iteration holds
# the shapes that it checked until a quarter of the block is done.
set hidden {}
set obstacles 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set near [expr {[llength [$net getGuides]] == 0}]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $tile}]} {!$near && $x <= [$box xMax] / $tile} {incr x} {
            for {set y [expr {[$box yMin] / $tile}]} {!$near && $y <= [$box yMax] / $tile} {incr y} {
                set near [dict exists $near_tiles $x,$y]
            }
        }
        if {$near} {
            break
        }
    }
    $net clearGuides
    if {$near} {
        incr obstacles
    } else {
        $net setSpecial
        lappend hidden $net
    }
}
puts "eco: $obstacles routed nets kept as obstacles, [llength $hidden] set aside"

# Route in steps. The first iteration covers the whole block and routes
# only nets without wires (rip-up mode 3). It runs in windows of 28 gcells
# rather than the router's 7, so that the overlap that every worker
# checks, and holds, is a smaller part of its window.
set drc_report $eco_dir/drc.rpt
set start [clock seconds]
detailed_route -single_step_dr -output_drc $drc_report -verbose 1
drt::detailed_route_step_drt 28 0 3 8 0 8 0.95 3 1
puts "eco: first iteration [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"

# Search and repair around the violations with the router's own schedule
# (window, offset, maze iterations, DRC, marker and fixed-shape cost). Stop
# after an iteration that removes no violation: the router follows it with
# a pass over stubborn tiles, which covered the whole block in a probe and
# passed 20 GB.
set schedule {
    {7 0 8 8 32 16} {7 -1 8 8 32 16} {7 -2 8 8 32 16} {7 -3 8 8 32 16}
    {7 -4 8 8 32 16} {7 -5 8 8 32 16} {7 -6 8 8 32 16} {7 0 8 16 32 24}
    {7 -1 8 16 32 24} {7 -2 8 16 32 24} {7 -3 8 16 32 24} {7 -4 8 16 32 24}
    {7 -5 8 16 32 32} {7 -6 8 16 32 32}
}
set iteration 1
set previous [drt::detailed_route_num_drvs]
foreach step $schedule {
    if {$previous == 0} {
        break
    }
    lassign $step window offset maze drc_cost marker_cost fixed_cost
    drt::detailed_route_step_drt $window $offset $maze $drc_cost $marker_cost $fixed_cost 0.95 0 0
    set count [drt::detailed_route_num_drvs]
    puts "eco: iteration $iteration $count violations, [expr {[clock seconds] - $start}] s"
    if {$count >= $previous} {
        break
    }
    set previous $count
    incr iteration
}
drt::step_end

# Make the set-aside nets ordinary again
foreach net $hidden {
    $net clearSpecial
}

# Count what is left
set violations 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
set unrouted 0
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $violations routing violations left, $unrouted nets without wires, [expr {[clock seconds] - $start}] s"
save_stage $eco_stage

# Timing on the extracted wires, with the constraints of the repair
set clock_tree_built 1
read_constraints
read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/after.spef
foreach corner $flow_corners {
    read_spef -corner $corner $eco_dir/after.spef
}
puts "eco: after repair and routing (extracted)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
