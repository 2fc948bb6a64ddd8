# Scan chain stitching

source [file dirname [info script]]/common.tcl
set_thread_count 4
open_stage detail_place
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Find the clock trees by their test muxes
set tree_of_net [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_(\w+)_test_mux\.u_mux$} [$inst getName] -> tree]} {
        dict set tree_of_net [[$inst getFirstOutput] getNet] $tree
    }
}
if {[dict size $tree_of_net] != 3} {
    error "expected three clock test muxes, found [dict size $tree_of_net]"
}

# Net feeding a clock gate's clock pin or a buffer's or inverter's input,
# NULL for any other cell
proc clock_input_net {inst} {
    if {[$inst findITerm GCLK] ne "NULL"} {
        return [[$inst findITerm CLK] getNet]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return NULL
    }
    return [[lindex $inputs 0] getNet]
}

# Walk a clock pin back through buffers and clock gates to its test mux
proc clock_tree_of {net} {
    global tree_of_net
    set path {}
    while {![dict exists $tree_of_net $net]} {
        lappend path $net
        if {$net eq "NULL" || [llength $path] > 16} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [clock_input_net [$driver getInst]]
    }
    set tree [dict get $tree_of_net $net]
    foreach visited $path {
        dict set tree_of_net $visited $tree
    }
    return $tree
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clock leaves
# Every register reaches its tree through a leaf driver beside it: a copy of
# its clock gate, with the same enable and test enable, or a clock buffer
# where it is ungated. The gates of the RTL each clocked a whole unit (up to
# 5,368 flops over 130 um), and the tree builder then hung seven buffer
# levels below each gate and balanced the ungated registers with strings of
# delay buffers. With leaves of 20 flops at most, gated and ungated
# registers sit at the same depth of one tree, which the clock tree stage
# builds above the leaves. A macro clock pin loads about 25 fF and gets a
# leaf of its own.
set leaf_size 20
set leaf_gate_master [$database findMaster ICGx4_ASAP7_75t_SL]
set leaf_buffer_master [$database findMaster BUFx4_ASAP7_75t_SL]

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the loads of a clock net into leaves, macro pins alone
proc leaf_groups {iterms} {
    set flops {}
    set groups {}
    foreach iterm $iterms {
        set item [concat [list $iterm] [pin_location $iterm]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend groups [list $item]
        } else {
            lappend flops $item
        }
    }
    if {[llength $flops]} {
        set groups [concat [split_wide [split_by_location $flops $::leaf_size]] $groups]
    }
    return $groups
}

# Halve any leaf wider than leaf_span um (width plus height), since the
# registers of some gates are strewn over the die
set leaf_span 24.0
proc split_wide {groups} {
    set result {}
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
        if {$span > $::leaf_span && [llength $group] > 1} {
            lappend result {*}[split_wide [split_by_location $group [expr {([llength $group] + 1) / 2}]]]
        } else {
            lappend result $group
        }
    }
    return $result
}

proc move_group {group net} {
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

set leaf_gates 0
set leaf_buffers 0
dict for {root tree} $tree_of_net {
    set gates {}
    set sinks {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates $inst
        } elseif {![string match u_clock_reset.u_divider.* [$inst getName]]} {
            lappend sinks $iterm
        }
    }

    # Copy each gate once for each leaf of its registers
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
                error "clock gate [[$iterm getInst] getName] is behind [$gate getName]"
            }
        }
        set groups [leaf_groups $loads]
        $gate swapMaster $leaf_gate_master
        lassign [centroid [lindex $groups 0]] x y
        place_near $gate $x $y
        for {set index 1} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            set copy [odb::dbInst_create $block $leaf_gate_master [$gate getName]_leaf_$index]
            set net [odb::dbNet_create $block [$gate getName]_leaf_${index}_clock]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            move_group $group $net
            lassign [centroid $group] x y
            place_near $copy $x $y
        }
        puts "scan: [$gate getName] split into [llength $groups] leaves for [llength $loads] loads"
        incr leaf_gates [llength $groups]
    }

    # Buffer the ungated registers by leaf
    set index 0
    foreach group [leaf_groups $sinks] {
        set buffer [odb::dbInst_create $block $leaf_buffer_master clock_leaf_${tree}_$index]
        set net [odb::dbNet_create $block clock_leaf_${tree}_${index}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        move_group $group $net
        lassign [centroid $group] x y
        place_near $buffer $x $y
        incr index
    }
    puts "scan: $tree tree, [llength $sinks] ungated loads on $index leaf buffers"
    incr leaf_buffers $index
}
puts "scan: $leaf_gates leaf clock gates and $leaf_buffers leaf buffers"

# Collect the scan flops with their tree and placement
set flops {}
set tree_count [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue

    # Keep the divider flops out of the chains. Their outputs generate
    # ref_clk, so no hold buffer can go on them, and the tree stage clocks
    # them from an early tap that the next flop of a chain cannot follow.
    if {[regexp {^u_clock_reset\.u_divider\.} [$inst getName]]} {
        puts "scan: [$inst getName] left out of the chains"
        continue
    }
    set tree [clock_tree_of [[$inst findITerm CLK] getNet]]
    if {$tree eq ""} {
        error "scan flop [$inst getName] is not clocked from a test mux"
    }
    set box [$inst getBBox]
    lappend flops [list $inst $tree [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                       [[$inst findITerm CLK] getNet]]
    dict incr tree_count $tree
}
puts "scan: [llength $flops] scan flops"
dict for {tree count} $tree_count {
    puts "scan:   $count on the $tree tree"
}

# Order the flops leaf by leaf, each flop carrying its leaf's centre, so
# that most scan hops stay under one leaf driver and need no hold buffer
set members [dict create]
foreach flop $flops {
    dict lappend members [lindex $flop 4] $flop
}
set flops {}
dict for {leaf group} $members {
    lassign [centroid [lmap flop $group {lrange $flop 1 3}]] leaf_x leaf_y
    foreach flop [lsort -integer -index 3 $group] {
        lappend flops [concat [lrange $flop 0 3] [list $leaf_x $leaf_y]]
    }
}
puts "scan: [dict size $members] clock leaves hold scan flops"

# Cut the die into one vertical strip per chain, with equal flop counts
set flops [lsort -integer -index 4 $flops]
set total [llength $flops]
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend strips [lrange $flops $first $last]
}

# Order a strip's leaves as a snake of narrow columns, down the first and
# up the next, so that each chain starts and ends near the top edge
proc snake_order {strip} {
    set left [lindex $strip 0 4]
    set right [lindex $strip end 4]
    set columns [expr {2 * max(1, round(($right - $left) / (10.0 * $::dbu)))}]
    set width [expr {max(1.0, double($right - $left + 1) / $columns)}]
    set buckets [lrepeat $columns {}]
    foreach flop $strip {
        set column [expr {min($columns - 1, int(([lindex $flop 4] - $left) / $width))}]
        lset buckets $column [concat [lindex $buckets $column] [list $flop]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        # Sort by flop, then leaf x, then leaf y, since lsort keeps the order of equal keys
        set by_flop [lsort -integer $direction -index 3 [lindex $buckets $column]]
        lappend order {*}[lsort -integer $direction -index 5 [lsort -integer -index 4 $by_flop]]
    }
    return $order
}

# Keep each tree's flops together in a chain. The flops of a minority tree
# are shifted as one block where the snake first meets them, so that a
# chain changes tree at most twice per minority tree.
proc group_trees {order} {
    set members [dict create]
    foreach flop $order {
        dict lappend members [lindex $flop 1] $flop
    }
    set majority ""
    dict for {tree list} $members {
        if {$majority eq "" || [llength $list] > [llength [dict get $members $majority]]} {
            set majority $tree
        }
    }
    set grouped {}
    set emitted [dict create]
    foreach flop $order {
        set tree [lindex $flop 1]
        if {$tree eq $majority} {
            lappend grouped $flop
        } elseif {![dict exists $emitted $tree]} {
            lappend grouped {*}[dict get $members $tree]
            dict set emitted $tree 1
        }
    }
    return $grouped
}

# End a chain on its last flop that a reset clears, so that scan_out is
# known once the reset is over. The cell name alone does not show a reset:
# Yosys names a register $_SDFFE_ for any load of a constant, and chain 3 of
# the 40551fb pass ended on u_array_0.u_sequencer.bs_data[34], whose load of
# zero comes from bs_accept, not from a reset, so scan_out[3] stayed unknown
# in the four-state reset simulation. A flop qualifies when its name shows a
# synchronous reset that overrides its enable ($_SDFF_ or $_SDFFE_, not
# $_SDFFCE_) and the gate that drives its D pin, through buffers and
# inverters, has an input on a reset tree: the nets that the reset
# registers of the clock and reset unit drive through buffers and
# inverters. A synchronizer's first stage never ends a chain, since its
# output would reach scan_out, which the crossing checks reject.
proc single_input_cell {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && [$inst getFirstOutput] ne "NULL"}]
}

set reset_roots {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_reset\.(core_reset|ref_reset|u_orx_reset_sync\.u_sync\.sync_1)\$} [$inst getName]]} {
        lappend reset_roots $inst
    }
}
if {[llength $reset_roots] != 3} {
    error "expected three reset registers in u_clock_reset, found [llength $reset_roots]"
}
set reset_nets [dict create]
foreach root $reset_roots {
    set queue [list [[$root findITerm QN] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $reset_nets $net]} continue
        dict set reset_nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [single_input_cell [$iterm getInst]]} {
                lappend queue [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
}
puts "scan: [dict size $reset_nets] nets on the reset trees of [llength $reset_roots] reset registers"

proc cleared_by_reset {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return 0
        }
        set driver [[$net getFirstOutput] getInst]
        if {![single_input_cell $driver]} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    if {[[$driver getMaster] isSequential]} {
        return 0
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::reset_nets [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

proc end_on_reset_flop {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index 0]
        set name [$inst getName]
        if {[regexp {\$_SDFFE?_} $name] && ![string match *sync_0* $name] && [cleared_by_reset $inst]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    error "no flop cleared by a reset in a chain of [llength $order]"
}

# Keep a synchronizer's first stage off the end of a tree's run, where its
# QN would drive a lockup latch, which the crossing checks reject. It trades
# places with the flop before it in the same tree, or, alone in its run,
# moves between two flops of its tree elsewhere in the chain.
proc keep_sync_off_lockups {order} {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        lassign [lindex $order $index] inst tree
        set next_tree [lindex $order [expr {$index + 1}] 1]
        if {$tree eq $next_tree || ![string match *sync_0* [$inst getName]]} continue
        set before [expr {$index - 1}]
        if {$before >= 0 && [lindex $order $before 1] eq $tree && ![string match *sync_0* [[lindex $order $before 0] getName]]} {
            puts "scan: [$inst getName] trades places with [[lindex $order $before 0] getName] before a lockup"
            set order [lreplace $order $before $index [lindex $order $index] [lindex $order $before]]
            continue
        }
        set flop [lindex $order $index]
        set rest [lreplace $order $index $index]
        set moved 0
        for {set other 0} {$other < [llength $rest] - 1} {incr other} {
            if {[lindex $rest $other 1] eq $tree && [lindex $rest [expr {$other + 1}] 1] eq $tree} {
                puts "scan: [$inst getName] moves after [[lindex $rest $other 0] getName], away from a lockup"
                set order [linsert $rest [expr {$other + 1}] $flop]
                set moved 1
                break
            }
        }
        if {!$moved} {
            error "scan: [$inst getName] ends a run of the $tree tree, and no two flops of that tree are adjacent"
        }
        set index -1
    }
    return $order
}

# Net driven by an output pin, made if the pin has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Find the cells to add
set buffer_master [$database findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$database findMaster DLLx1_ASAP7_75t_L]
if {$buffer_master eq "NULL" || $lockup_master eq "NULL"} {
    error "BUFx2_ASAP7_75t_L or DLLx1_ASAP7_75t_L is missing from the libraries"
}

# Stitch each chain
set chain_lines {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [keep_sync_off_lockups [end_on_reset_flop [group_trees [snake_order [lindex $strips $chain]]]]]

    # Buffer scan_in at its pin
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is not a port"
    }
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
        error "scan_in\[$chain\] already has loads"
    }
    set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$input_buffer findITerm A] connect $port_net
    set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$input_buffer findITerm Y] connect $previous_net
    set pin_box [$scan_in getBBox]
    place_near $input_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 2.0 * $dbu}]

    # Connect SI to the previous flop's QN, through a lockup latch where the
    # chain changes tree. The latch is clocked by the launching flop's clock
    # and is open while it is low, which gives the next tree half a shift
    # cycle of hold margin. It is placed beside the launching flop, among the
    # sinks of its own tree.
    set previous ""
    set wire 0
    set chain_lockups 0
    foreach flop $order {
        lassign $flop inst tree x y
        if {$previous ne ""} {
            lassign $previous previous_inst previous_tree previous_x previous_y
            incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            set previous_net [output_net [$previous_inst findITerm QN] scan_qn_[$previous_inst getId]]
            if {$tree ne $previous_tree} {
                set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$chain_lockups]
                [$lockup findITerm D] connect $previous_net
                [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set previous_net [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
                [$lockup findITerm Q] connect $previous_net
                place_near $lockup $previous_x $previous_y
                puts "scan: chain $chain passes from the $previous_tree tree to the $tree tree at [$inst getName]"
                incr chain_lockups
            }
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous $flop
    }
    incr lockups $chain_lockups

    # Drive scan_out from the last flop through the port's own buffer and
    # remove the tie cell that held it low
    set last_inst [lindex $previous 0]
    set last_net [output_net [$last_inst findITerm QN] scan_qn_[$last_inst getId]]
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set output_buffer [$driver getInst]
    set buffer_input [$output_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $last_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] was held by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set length [llength $order]
    set first_name [[lindex $order 0 0] getName]
    puts [format "scan: chain %d, %d flops, %d lockup latches, %.0f um between flops, last %s" \
        $chain $length $chain_lockups [expr {double($wire) / $dbu}] [$last_inst getName]]

    # Every SDFH inverts once from SI to QN, and the buffers and latches do not
    lappend chain_lines "scan_in\[$chain\] scan_out\[$chain\] $length $length"
}
puts "scan: $lockups lockup latches in all"

# Trace every chain back from scan_out and count each scan flop once
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set net [[$output_buffer findITerm A] getNet]
    set length 0
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[dict exists $seen $driver]} {
                error "scan flop [$driver getName] is in two chains"
            }
            dict set seen $driver $chain
            incr length
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$driver findITerm D] getNet]
        } elseif {[$driver getName] eq "scan_in_buffer_$chain"} {
            break
        } else {
            error "chain $chain reaches [$driver getName] ($master)"
        }
    }
    if {$length != [lindex [split [lindex $chain_lines $chain]] 2]} {
        error "chain $chain traces back as $length flops"
    }
}
if {[dict size $seen] != $total} {
    error "[expr {$total - [dict size $seen]}] scan flops were left out of the chains"
}
puts "scan: traced $total flops from scan_out back to scan_in"

# Give the test enables of the leaf clock gates a buffer for each group of
# at most 12 gates, beside them. Every copy shares its unit gate's SE net,
# and repair_design left those nets as they were: in the 40551fb pass one
# BUFx24 drove 71 SE pins spread over an array, and sign-off read 468 ps of
# slew at them against 320 ps (67 pins over).
set enable_group 12
set enable_master [$database findMaster BUFx4_ASAP7_75t_R]
set enable_loads [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/SE is not connected"
    }
    dict lappend enable_loads $net [concat [list $iterm] [pin_location $iterm]]
}
set enable_buffers 0
dict for {net items} $enable_loads {
    if {[llength $items] <= $enable_group} continue
    foreach group [split_by_location $items $enable_group] {
        set buffer [odb::dbInst_create $block $enable_master scan_enable_leaf_$enable_buffers]
        set output [odb::dbNet_create $block scan_enable_leaf_${enable_buffers}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        move_group $group $output
        lassign [centroid $group] x y
        place_near $buffer $x $y
        incr enable_buffers
    }
}
puts "scan: $enable_buffers test enable buffers for the leaf clock gates of [dict size $enable_loads] SE nets"

# Buffer the copied gates' enables
# The clocks must be known, or repair would buffer the leaf nets as data.
read_constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1_* ICG* DFFHQx4*}
estimate_parasitics -placement
repair_design

# Legalize the new cells
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Write the chain description for the shift simulation
file mkdir $project/build/scan
set chains_file [open $project/build/scan/chains.txt w]
puts $chains_file [join $chain_lines \n]
close $chains_file
puts "scan: wrote build/scan/chains.txt"

save_stage scan_stitch
