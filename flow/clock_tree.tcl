# Clock tree

source [file dirname [info script]]/common.tcl
set_thread_count 4
set flow_corners {slow fast}

# Add buffers to the scan_clk leg of a test mux, ahead of its A2 pin
proc add_leg_buffers {tree count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set mux [$block findInst u_clock_reset.u_${tree}_test_mux.u_mux]
    set scan_pin [$mux findITerm A2]
    set net [$scan_pin getNet]
    if {$net eq "NULL"} {
        error "[$mux getName]/A2 is not connected"
    }
    set first 0
    while {[$block findInst scan_leg_${tree}_$first] ne "NULL"} {
        incr first
    }
    lassign [$mux getLocation] mux_x mux_y
    $scan_pin disconnect
    for {set stage $first} {$stage < $first + $count} {incr stage} {
        set buffer [odb::dbInst_create $block $master scan_leg_${tree}_$stage]
        set output [odb::dbNet_create $block scan_leg_${tree}_${stage}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $mux_x $mux_y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $scan_pin connect $net
    return [expr {$first + $count}]
}

# Mean rise arrival, in ps, at the inputs that a tree buffer drives
proc branch_arrival {name} {
    set net [get_nets -of_objects [get_pins $name/Y]]
    set pins [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $pins] == 0} {
        error "$name drives no input"
    }
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no arrival at [get_full_name $pin]: $arrival"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Pad the branches below a tree's trunk end to its latest branch, one SLVT
# BUFx4 per early branch and round, with parasitics estimated each round
proc balance_trunk_branches {tree tolerance rounds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set trunk_end [$block findInst clock_${tree}_trunk_end]
    set tops {}
    foreach iterm [[[$trunk_end findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend tops [[$iterm getInst] getName]
        }
    }
    set pads 0
    for {set round 0} {$round < $rounds} {incr round} {
        set arrivals [dict create]
        foreach top $tops {
            dict set arrivals $top [branch_arrival $top]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set line [join [lmap top $tops {format "%s %.1f" $top [dict get $arrivals $top]}] ", "]
        puts "clock tree: $tree branch arrivals, round $round: $line ps"
        set padded 0
        foreach top $tops {
            if {$latest - [dict get $arrivals $top] <= $tolerance} continue
            set inst [$block findInst $top]
            set input [$inst findITerm A]
            set net [$input getNet]
            set pad [odb::dbInst_create $block $master clock_${tree}_balance_$pads]
            set output [odb::dbNet_create $block clock_${tree}_balance_${pads}_net]
            $output setSigType CLOCK
            [$pad findITerm A] connect $net
            [$pad findITerm Y] connect $output
            $input disconnect
            $input connect $output
            $pad setLocation {*}[$inst getLocation]
            $pad setPlacementStatus PLACED
            incr pads
            incr padded
        }
        if {$padded == 0} break
        estimate_parasitics -placement
    }
    puts "clock tree: $tree branches padded with $pads buffers"
}

# Measure the output hold of ref_clk_out in shift at one corner, in a
# session of its own, as sign-off times it against the mean scan_clk arrival
if {[info exists ::env(CLOCK_TREE_SHIFT)]} {
    set flow_corners [list $::env(CLOCK_TREE_SHIFT)]
    read_libraries
    read_db $project/build/clock_tree/tree.odb
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set clock_tree_built 1
    read_sdc $project/constraints/vitreous_dpd_shift.sdc
    estimate_parasitics -placement
    set path [find_timing_paths -to [get_ports ref_clk_out] -path_delay min]
    puts "clock tree: shift hold at ref_clk_out [get_property $path slack] ps"
    exit
}

# Repair the tree's timing, in the session that the build below starts
if {[info exists ::env(CLOCK_TREE_REPAIR)]} {
    read_libraries
    read_db $project/build/clock_tree/tree.odb
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5

    # Read the constraints with both divided clocks and propagated clocks
    set clock_tree_built 1
    read_constraints
    read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc
    estimate_parasitics -placement
    report_clock_latency
    puts "clock tree: before repair"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min

    # Legalize the tree buffers
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    estimate_parasitics -placement

    # Balance the core_clk branches below the trunk end. The trunk ends at
    # the middle of the leaves, so the top-level buffers stand 29 to 132 um
    # from it: on the 40551fb final database (extracted, slow corner) the
    # clock reached the second-level buffers between 161 and 205 ps by
    # branch, which is most of the 85.7 ps of core_clk skew, and the worst
    # setup path was launched on the latest branch and captured on the
    # earliest. Each branch whose mean arrival at the buffers it drives is
    # more than 8 ps ahead of the latest branch gets one SLVT BUFx4 ahead of
    # its top buffer, beside it, per round, until none is.
    balance_trunk_branches core 8.0 8
    detailed_placement
    estimate_parasitics -placement

    # Lengthen the ref_clk scan leg by what the shift sessions asked for
    set extra $::env(CLOCK_TREE_LEG_EXTRA)
    if {$extra > 0} {
        set leg_length [add_leg_buffers ref $extra]
        detailed_placement
        estimate_parasitics -placement
        puts "clock tree: ref_clk scan leg lengthened by $extra to $leg_length buffers"
    }

    # Repair setup, then hold by path class, at both corners. Repair may size
    # a scan flop up to SDFHx2, x3 or x4 (same function and pins): the worst
    # sign-off paths started at SDFHx1 operand flops driving 21 fF at 275 ps
    # of slew. It adds no scan flop of its own.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1_* ICG* DFFHQx4*}
    source $project/flow/size_flops.tcl
    size_loaded_flops 100.0
    detailed_placement
    estimate_parasitics -placement
    # Repair the worst endpoint for at most 100 iterations. At 140,000 cells
    # an iteration takes about 7 s, and the unbounded repair had run 35
    # minutes with the worst slack still near -30 ps. The last-gasp pass
    # after the iterations is left out: on the netlist with the boundary
    # unit's phase[0] copies it stopped OpenROAD 26Q2 with an assertion in
    # its journal (odb::dbDatabase::commitEco under
    # RepairSetup::repairSetup_LastGasp, SIGABRT).
    repair_timing -setup -skip_pin_swap -skip_last_gasp -repair_tns 0 -max_iterations 100 -verbose
    source $project/flow/hold_repair.tcl
    repair_hold_by_class 15 3

    # Legalize the repairs
    detailed_placement
    write_db $project/build/clock_tree/repaired.odb
    exit
}

# Mirror cells in a fresh session. At the end of the repair session
# optimize_mirroring flipped 7 or 8 cells differently from run to run; run
# right after read_db it repeats (runs/repeatability.rst).
if {[info exists ::env(CLOCK_TREE_MIRROR)]} {
    read_libraries
    read_db $project/build/clock_tree/repaired.odb
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set clock_tree_built 1
    read_constraints
    read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc

    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    puts "clock tree: after repair"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_design_area

    save_stage clock_tree
    exit
}

# Build the tree on the stitched placement
open_stage scan_stitch
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints, without the F2 divided clock, for the ref_clk source
set ref_clock_f2_deferred 1
read_constraints

# Find each clock tree root by its test mux
set root_of_tree [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_(\w+)_test_mux\.u_mux$} [$inst getName] -> tree]} {
        dict set root_of_tree $tree [[$inst getFirstOutput] getNet]
    }
}
if {[dict size $root_of_tree] != 3} {
    error "expected three clock test muxes, found [dict size $root_of_tree]"
}
set core_root [dict get $root_of_tree core]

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

# Find the divider flops that generate ref_clk, behind the mux gate on which
# the generated clock is defined. The gate's enable flops switch on the
# falling edge from core_clk logic and stay on the core_clk tree.
set ref_source [get_property [get_clocks ref_clk] sources]
set ref_gate [$block findInst [get_full_name [get_cells -of_objects $ref_source]]]
set generators {}
set leg_cells {}
foreach iterm [$ref_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set chain {}
    while {$net ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] isSequential]} {
            if {[string match *.u_divider.* [$driver getName]]} {
                lappend generators $driver
                lappend leg_cells {*}$chain
            }
            break
        }
        lappend chain $driver
        set net [clock_input_net $driver]
        if {$net eq "NULL"} {
            error "[$ref_gate getName] is driven through [$driver getName], not a buffer or inverter"
        }
    }
}
if {[llength $generators] == 0} {
    error "no divider flop drives [$ref_gate getName]"
}

# Move the divider flops to a tap one buffer below the core_clk root, so
# that ref_clk starts before the core_clk tree and keeps within its
# insertion budget. The tap is joined to the root after the tree is built.
set tap_net [odb::dbNet_create $block clock_divider_tap]
$tap_net setSigType CLOCK
foreach inst $generators {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $core_root} {
        error "[$inst getName] is not clocked from the core_clk root"
    }
    $clock_pin disconnect
    $clock_pin connect $tap_net
    puts "clock tree: [$inst getName] moved to the divider tap"
}
set tap [odb::dbInst_create $block [$database findMaster BUFx16f_ASAP7_75t_L] clock_divider_tap_buffer]
[$tap findITerm Y] connect $tap_net

# Put the ref_clk source path and the core_clk test mux on SLVT, since the
# insertion budgets leave them 10 ps
set ref_root_driver [[[dict get $root_of_tree ref] getFirstOutput] getInst]
set core_root_driver [[$core_root getFirstOutput] getInst]
foreach inst [concat $tap $generators $leg_cells $ref_gate $ref_root_driver $core_root_driver] {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL fast_name
    set master [$database findMaster $fast_name]
    if {$master eq "NULL"} {
        error "no SLVT twin of $name"
    }
    $inst swapMaster $master
    puts "clock tree: [$inst getName] now $fast_name"
}

# Put the core_clk test mux beside its pin. The placer left it 50 um down
# the trunk, where the port and the mux drove the long wire and took 90 ps
# at the slow corner before the first buffer.
set core_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$core_root_driver setLocation [expr {([$core_pin xMin] + [$core_pin xMax]) / 2}] [expr {[$core_pin yMin] - 3 * $dbu}]

# Put the ref_clk test mux beside the glitch-free mux gate that feeds it
$ref_root_driver setLocation {*}[$ref_gate getLocation]

# Build each tree above its leaves
# The scan stitch stage gave every register a leaf driver beside it. Above
# the leaves, each tree is a trunk from its test mux to the middle of its
# leaves, then levels of SLVT buffers, each at the middle of the at most
# eight loads that it drives, found by halving the loads across their longer
# side. Every leaf is then the same number of levels below its mux.
set level_fanout 8
set level_masters [list BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
set trunk_buffer [$database findMaster BUFx24_ASAP7_75t_SL]

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Drive loads from a net through repeaters every 60 um, across and then
# down from x y to the loads, the first beside x y
proc add_repeaters {net loads x y name} {
    set load_inst [[lindex $loads 0] getInst]
    lassign [$load_inst getLocation] load_x load_y
    set across [expr {$load_x - $x}]
    set down [expr {$load_y - $y}]
    set length [expr {abs($across) + abs($down)}]
    set count [expr {max(1, int($length / (60.0 * $::dbu)))}]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$along <= abs($across)} {
            set repeater_x [expr {$x + ($across < 0 ? -$along : $along)}]
            set repeater_y $y
        } else {
            set repeater_x $load_x
            set repeater_y [expr {$y + ($down < 0 ? -1 : 1) * ($along - abs($across))}]
        }
        set repeater [add_buffer $master ${name}_$index $repeater_x $repeater_y]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm Y] getNet]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "clock tree: %d repeaters on the %.0f um wire to %s" $count [expr {double($length) / $::dbu}] [$load_inst getName]]
}

foreach tree {core ref orx} {
    set root [dict get $root_of_tree $tree]
    set items {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [concat [list $iterm] [pin_location $iterm]]
        }
    }
    set leaves [llength $items]

    # Add levels until the trunk can drive what is left
    set level 0
    while {[llength $items] > $level_fanout} {
        incr level
        set master [$database findMaster [lindex $level_masters [expr {min($level, 3) - 1}]]]
        set next {}
        set index 0
        foreach group [split_by_location $items $level_fanout] {
            lassign [centroid $group] x y
            set buffer [add_buffer $master clock_${tree}_level_${level}_$index $x $y]
            set net [[$buffer findITerm Y] getNet]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [concat [list [$buffer findITerm A]] [list $x $y]]
            incr index
        }
        puts "clock tree: $tree level $level, [llength $next] buffers"
        set items $next
    }

    # Run the trunk from the test mux to the middle of the leaves
    lassign [centroid $items] trunk_x trunk_y
    set mux [[$root getFirstOutput] getInst]
    lassign [$mux getLocation] mux_x mux_y
    set trunk_end [add_buffer $trunk_buffer clock_${tree}_trunk_end $trunk_x $trunk_y]
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect [[$trunk_end findITerm Y] getNet]
    }
    set trunk_start [add_buffer $trunk_buffer clock_${tree}_trunk_start $mux_x $mux_y]
    [$trunk_start findITerm A] connect $root
    [$trunk_end findITerm A] connect [[$trunk_start findITerm Y] getNet]
    puts [format "clock tree: %s, %d leaves, %d levels below a trunk from %.1f %.1f to %.1f %.1f um" $tree $leaves \
        $level [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}] \
        [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]
}

# Delay the scan_clk leg into the ref_clk test mux. In shift every tree runs
# on scan_clk, and ref_clk_out must not change before the mean scan_clk
# arrival at the registers (output hold at the mean arrival), but the ref_clk
# tree is shallower than the core_clk tree. Shift sessions at each corner
# measure that hold without a leg, and the repair session puts in the LVT
# BUFx2 that it needs. The orx_clk tree drives no port, and its hops to and
# from the core_clk tree pass lockup latches, so its leg needs no delay. The
# functional legs are untouched.

# Repeat the scan_clk wires from the pin to the ref_clk and orx_clk test
# muxes, which stand 100 to 200 um away
set scan_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2}]
set scan_y [expr {[$scan_pin yMin] - 3 * $dbu}]
set scan_net [[$block findBTerm scan_clk] getNet]
foreach tree {ref orx} {
    set scan_input [[[[dict get $root_of_tree $tree] getFirstOutput] getInst] findITerm A2]
    if {[$scan_input getNet] ne $scan_net} {
        error "[[$scan_input getInst] getName]/A2 is not on scan_clk"
    }
    add_repeaters $scan_net [list $scan_input] $scan_x $scan_y scan_clock_${tree}
}

# Join the divider tap to the core_clk root beside the test mux, so that the
# mux drives two buffers next to it and the tap buffer drives the wire to
# the divider flops
[$tap findITerm A] connect $core_root
lassign [$core_root_driver getLocation] root_x root_y
$tap setLocation $root_x $root_y
$tap setPlacementStatus PLACED
lassign [[lindex $generators 0] getLocation] divider_x divider_y

# Repeat the tap wire, which unbuffered reached the divider flops with
# 250 ps of slew at the slow corner
add_repeaters [[$tap findITerm Y] getNet] [lmap inst $generators {$inst findITerm CLK}] $root_x $root_y clock_divider_repeater
puts [format "clock tree: core_clk test mux and divider tap at %.1f %.1f um, divider flops at %.1f %.1f um" \
    [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
    [expr {double($divider_x) / $dbu}] [expr {double($divider_y) / $dbu}]]

# Save the tree and repair it in a fresh session. In this one, the timer
# kept latencies of several nanoseconds on pins that the edits above had
# reconnected, and repair chased paths that did not exist.
file mkdir $project/build/clock_tree
write_db $project/build/clock_tree/tree.odb

# Size the ref_clk scan leg from the shift sessions. Each BUFx2 adds about
# 22 ps slow, 16 ps typical and 12.5 ps fast, and the leg aims at 15 ps of
# output hold slack at every corner.
set leg_buffer_delay {slow 22.0 typical 16.0 fast 12.5}
set leg_target 15.0
set commands {}
foreach corner [dict keys $leg_buffer_delay] {
    lappend commands "CLOCK_TREE_SHIFT=$corner openroad -no_init -exit [file normalize [info script]]\
        > $project/build/clock_tree/shift_$corner.log 2>&1 &"
}
exec sh -c "[join $commands \n]\nwait"
set extra 0
foreach corner [dict keys $leg_buffer_delay] {
    set log $project/build/clock_tree/shift_$corner.log
    set text [read [set channel [open $log]]]
    close $channel
    if {![regexp {clock tree: shift hold at ref_clk_out (\S+) ps} $text -> slack] || ![string is double $slack]} {
        error "no shift hold slack at ref_clk_out in $log"
    }
    set need [expr {int(ceil(($leg_target - $slack) / [dict get $leg_buffer_delay $corner]))}]
    puts [format "clock tree: shift hold at ref_clk_out %.1f ps at the %s corner" $slack $corner]
    set extra [expr {max($extra, $need)}]
}
exec env CLOCK_TREE_REPAIR=1 CLOCK_TREE_LEG_EXTRA=$extra openroad -no_init -exit [file normalize [info script]] >@ stdout 2>@ stderr
exec env CLOCK_TREE_MIRROR=1 openroad -no_init -exit [file normalize [info script]] >@ stdout 2>@ stderr
