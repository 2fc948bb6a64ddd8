# Clock tree

source [file dirname [info script]]/common.tcl
set_thread_count 4
set flow_corners {slow fast}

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

    # Repair setup, then hold with a margin, at both corners. Repair may size
    # a scan flop up to SDFHx2, x3 or x4 (same function and pins): the worst
    # sign-off paths started at SDFHx1 operand flops driving 21 fF at 275 ps
    # of slew. It adds no scan flop of its own.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1_* ICG* DFFHQx4*}
    # Repair the worst endpoint for at most 100 iterations. At 140,000 cells
    # an iteration takes about 7 s, and the unbounded repair had run 35
    # minutes with the worst slack still near -30 ps.
    repair_timing -setup -skip_pin_swap -repair_tns 0 -max_iterations 100 -verbose
    repair_timing -hold -hold_margin 15 -verbose

    # Legalize the repairs
    detailed_placement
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

# Read the constraints without the F2 divided clock, which shares the mux
# gate with the F1 one and stops the tree builder (CTS-0114)
set ref_clock_f2_deferred 1
read_constraints

# Estimate clock wires on M5, whose resistance is well below the platform's
# clock default
set_wire_rc -clock -layer M5

# Find each clock tree root by its test mux
set tree_of_net [dict create]
set root_of_tree [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_(\w+)_test_mux\.u_mux$} [$inst getName] -> tree]} {
        set net [[$inst getFirstOutput] getNet]
        dict set tree_of_net $net $tree
        dict set root_of_tree $tree $net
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

# Walk a net back through buffers and clock gates to a test mux
proc clock_tree_of {net} {
    global tree_of_net
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[dict exists $tree_of_net $net]} {
            return [dict get $tree_of_net $net]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [clock_input_net [$driver getInst]]
    }
    return ""
}

# Disconnect the macros' clock pins
# The tree builder would give the macros a tree of their own, which clocked
# them well ahead of the registers. They are hung on the register tree once
# it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [clock_tree_of $net] ne ""} {
            lappend macro_clocks [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins set aside"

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
set tap [odb::dbInst_create $block [$database findMaster BUFx12_ASAP7_75t_L] clock_divider_tap_buffer]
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

# Hold the test muxes where they are placed, beside their clock pins. The
# tree builder otherwise moves them to the middle of their sinks, and the
# port then drives a 100 um wire (156 ps at the slow corner).
set test_muxes [lmap net [dict values $root_of_tree] {[$net getFirstOutput] getInst}]
foreach inst $test_muxes {
    $inst setPlacementStatus LOCKED
}

# Build the trees from LVT buffers
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
foreach inst $test_muxes {
    $inst setPlacementStatus PLACED
}

# Walk a tree from its root net through its buffers to the nets that clock
# registers, past neither clock gates nor the delay buffers in front of them
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                # Dummy loads from the tree builder drive nothing
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each macro on its own buffer beside the nearest leaf buffer of its
# own tree, driven from the same net. A macro clock pin loads 25 fF, as much
# as a whole cluster of flops, so it does not share a leaf.
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set macro_pins [dict create]
foreach pair $macro_clocks {
    lassign $pair iterm root
    dict lappend macro_pins [list [$iterm getInst] $root] $iterm
}
set macro_buffer_master [$database findMaster BUFx12_ASAP7_75t_L]
set count 0
dict for {key pins} $macro_pins {
    lassign $key macro root
    lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [center [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf found under [$root getName]"
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer_master clock_macro_buffer_$count]
    set net [odb::dbNet_create $block clock_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s from %s, beside a leaf %.1f um away" [$macro getName] \
        [$buffer getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
    incr count
}

# Drive ref_clk_out from the ref_clk leaf nearest its port buffer. The tree
# builder hung the port buffer on a branch of its own, two buffers below the
# root, so the port left the tree about 40 ps ahead of the ref_clk registers
# whose tap and select budgets count from it. The branch it leaves is
# removed.
set ref_port_net [[$block findBTerm ref_clk_out] getNet]
set port_buffer [[$ref_port_net getFirstOutput] getInst]
if {![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    error "ref_clk_out is driven by [$port_buffer getName], not a buffer"
}
set port_input [$port_buffer findITerm A]
set branch [$port_input getNet]
lassign [center [$port_buffer getBBox]] port_x port_y
set best ""
foreach leaf [leaf_nets [dict get $root_of_tree ref]] {
    lassign [center [[[$leaf getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "no ref_clk leaf found"
}
$port_input disconnect
$port_input connect $best
puts [format "clock tree: ref_clk_out buffer %s on leaf %s, %.1f um away" [$port_buffer getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
# Remove the tree buffers that now drive nothing, up to the first shared net
while {$branch ne [dict get $root_of_tree ref] && [llength [$branch getITerms]] == 1 && \
           [llength [$branch getBTerms]] == 0} {
    set driver [[$branch getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} break
    set upper [[$driver findITerm A] getNet]
    puts "clock tree: removed [$driver getName], which drove only [$branch getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $branch
    set branch $upper
}

# Delay the scan_clk legs into the ref_clk and orx_clk test muxes. In shift
# every tree runs on scan_clk, and the ref_clk and orx_clk trees, which are
# shallow, reached their registers about 300 ps (slow corner) and 200 ps
# (fast corner) before the mean of the core_clk registers. The crossings
# between the trees then took thousands of hold buffers, and ref_clk_out
# missed its output hold in shift. Thirteen LVT BUFx2 give about 290 ps slow
# and 165 ps fast (Liberty, 10 ps input slew, 2 fF). The functional legs
# are untouched.
set scan_leg_stages 13
set leg_master [$database findMaster BUFx2_ASAP7_75t_L]
foreach tree {ref orx} {
    set mux [$block findInst u_clock_reset.u_${tree}_test_mux.u_mux]
    set scan_pin [$mux findITerm A2]
    set net [$scan_pin getNet]
    if {$net eq "NULL" || [clock_tree_of $net] ne ""} {
        error "[$mux getName]/A2 is not on a scan_clk net"
    }
    lassign [$mux getLocation] mux_x mux_y
    $scan_pin disconnect
    for {set stage 0} {$stage < $scan_leg_stages} {incr stage} {
        set buffer [odb::dbInst_create $block $leg_master scan_leg_${tree}_$stage]
        set output [odb::dbNet_create $block scan_leg_${tree}_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $mux_x $mux_y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $scan_pin connect $net
    puts "clock tree: scan_clk reaches [$mux getName] through $scan_leg_stages BUFx2_ASAP7_75t_L"
}

# Join the divider tap to the core_clk root, half way between the test mux
# and the divider flops. Beside the test mux, the tap drove a 91 um wire that
# the router laid on M3, and the divider flops saw 86 ps of clock slew at
# the typical corner; half the wire has about a quarter of its delay.
[$tap findITerm A] connect $core_root
lassign [$core_root_driver getLocation] root_x root_y
set divider_x 0
set divider_y 0
foreach inst $generators {
    lassign [$inst getLocation] x y
    set divider_x [expr {$divider_x + $x}]
    set divider_y [expr {$divider_y + $y}]
}
set divider_x [expr {$divider_x / [llength $generators]}]
set divider_y [expr {$divider_y / [llength $generators]}]
set tap_x [expr {($root_x + $divider_x) / 2}]
set tap_y [expr {($root_y + $divider_y) / 2}]
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED
puts [format "clock tree: core_clk root %s at %.1f %.1f um, divider tap at %.1f %.1f um" \
    [$core_root_driver getName] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
    [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]

# Swap the tree buffers above the leaves to SLVT. The core_clk trunk runs
# from a pin at the top-left corner to the middle of the die, and LVT leaves
# it about 50 ps over its insertion budget. The leaves, which are most of
# the buffers, stay LVT.
set fast_buffer [$database findMaster BUFx12_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$sink findITerm GCLK] eq "NULL")} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $inst swapMaster $fast_buffer
        incr swapped
    }
}
puts "clock tree: $swapped buffers above the leaves now BUFx12_ASAP7_75t_SL"

# Save the tree and repair it in a fresh session. In this one, the timer
# kept latencies of several nanoseconds on pins that the edits above had
# reconnected, and repair chased paths that did not exist.
file mkdir $project/build/clock_tree
write_db $project/build/clock_tree/tree.odb
exec env CLOCK_TREE_REPAIR=1 openroad -no_init -exit [file normalize [info script]] >@ stdout 2>@ stderr
