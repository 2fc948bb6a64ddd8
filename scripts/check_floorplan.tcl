# Floorplan and scan targets

# Usage: CHECK_ODB=... [CHECK_STAGE=start|placed] openroad -no_init -exit scripts/check_floorplan.tcl

source [file dirname [info script]]/../flow/common.tcl

set database $::env(CHECK_ODB)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "start"}]
puts "check_floorplan: $database ($stage)"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {passed text} {
    if {$passed} {
        puts "  pass  $text"
    } else {
        puts "  FAIL  $text"
        incr ::failures
    }
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# Routing level and box of every segment and via of a routed net
proc wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            set level [[$decoder getLayer] getRoutingLevel]
            if {[llength $previous]} {
                lassign $previous x0 y0
                lassign $point x1 y1
                lappend shapes [list $level [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            set previous [lrange $point 0 1]
        }
    }
    return $shapes
}

# Read the outline
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size] - 1} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
}
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch_x 0
set notch_y 0
foreach corner $corners {
    lassign $corner x y
    if {$x > 0 && $x < $width} { set notch_x $x }
    if {$y > 0 && $y < $height} { set notch_y $y }
}

# Check the L
puts "outline"
result [expr {[llength $corners] == 6}] "die has 6 corners ([llength $corners])"
result [expr {abs(double($width) / $height - 2.0) < 0.01}] \
    [format "die is 2:1 (%.2f x %.2f um)" [um $width] [um $height]]
result [expr {$width == round(322.704 * $dbu) && $height == round(161.352 * $dbu)}] \
    [format "die is the outline frozen with the RTL, 322.704 x 161.352 um (%.3f x %.3f um)" [um $width] [um $height]]
result [expr {abs($width - $notch_x - $width / 3.0) < 0.01 * $width}] \
    [format "notch is W/3 wide (%.2f um)" [um [expr {$width - $notch_x}]]]
result [expr {abs($notch_y - 0.4 * $height) < 0.01 * $height}] \
    [format "notch is 0.4 H tall (%.2f um)" [um $notch_y]]

# Core L area from the die inset by the core margin
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set core_area [expr {[um [expr {$width - 2 * $margin}]] * [um [expr {$height - 2 * $margin}]] \
    - [um [expr {$width - $notch_x}]] * [um $notch_y]}]

# Sum cells and macros, leaving out taps and end caps
set cell_area 0.0
set macro_area 0.0
set macros {}
set insts_in_notch 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[overlaps $box $notch_x 0 $width $notch_y]} {
        incr insts_in_notch
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the utilization of the L
puts "utilization"
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set text [format "cells %.0f um2 and macros %.0f um2 fill %.1f%% of the %.0f um2 core L" \
    $cell_area $macro_area $utilization $core_area]
if {$stage eq "start"} {
    result [expr {abs($utilization - 54.0) <= 1.5}] "$text, target 54% +- 1.5"
} else {
    puts "  info  $text after repair"
}

# Check the notch keep-out
puts "keep-outs"
result [expr {$insts_in_notch == 0}] "no instance in the notch ($insts_in_notch)"
set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x 0 $width $notch_y]} { incr rows_in_notch }
}
result [expr {$rows_in_notch == 0}] "no row in the notch ($rows_in_notch)"
set wires_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $notch_x 0 $width $notch_y]} { incr wires_in_notch }
        }
    }
}
result [expr {$wires_in_notch == 0}] "no supply wire in the notch ($wires_in_notch)"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $notch_y} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set open_layers [lmap layer $routing_layers {expr {$layer in $blocked ? [continue] : $layer}}]
result [expr {![llength $open_layers]}] "notch blocked on every routing layer (open: $open_layers)"

# Check the pin sides
puts "pins"
proc pin_side {bterm} {
    global width height notch_x notch_y
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == 0} { lappend sides left } \
            elseif {[$box yMin] == 0} { lappend sides bottom } \
            elseif {[$box yMax] == $height} { lappend sides top } \
            elseif {[$box xMax] == $notch_x && [$box yMax] <= $notch_y} { lappend sides notch } \
            elseif {[$box yMin] == $notch_y && [$box xMin] >= $notch_x} { lappend sides notch } \
            else { lappend sides other }
        }
    }
    return [lsort -unique $sides]
}
set expected {
    {s_axis_*}      {left upper}
    {m_axis_*}      {left lower}
    {ref_tap_*}     {bottom {}}
    {tap_sel*}      {bottom {}}
    {ref_clk_out}   {bottom {}}
    {orx_*}         {notch {}}
    {core_clk}      {top {}}
    {core_rst_n}    {top {}}
    {scan_*}        {top {}}
    {test_mode}     {top {}}
}
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $expected {
        if {[string match $pattern $name]} { set want $side; break }
    }
    if {$want eq ""} {
        lappend unmatched $name
        continue
    }
    lassign $want edge half
    set sides [pin_side $bterm]
    set ok [expr {$sides eq $edge}]
    if {$ok && $half ne ""} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set ok [expr {$half eq "upper" ? $centre > $height / 2.0 : $centre < $height / 2.0}]
    }
    if {!$ok} { lappend misplaced "$name ($sides)" }
}
result [expr {![llength $unmatched]}] "every signal pin has a side ([llength $unmatched] without: [lrange $unmatched 0 4])"
result [expr {![llength $misplaced]}] "every pin on its side ([llength $misplaced] off: [lrange $misplaced 0 4])"
foreach net {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    result [expr {[lsort -unique $layers] eq "M7"}] "$net pins on the top strap layer M7 ([lsort -unique $layers])"
}

# Check macro orientation and facing
puts "macros"
set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
result [expr {[llength $macros] >= 10}] "[llength $macros] macros placed"
result [expr {![llength $wrong]}] "every macro in R0 or MY ([llength $wrong] not: $wrong)"
proc macro_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "macro $name not found" }
    return $inst
}
set ref_0 [macro_named u_ref_capture.u_bank_0.u_macro]
set ref_1 [macro_named u_ref_capture.u_bank_1.u_macro]
result [expr {[$ref_0 getOrient] eq "MY" && [$ref_1 getOrient] eq "R0" \
    && [[$ref_0 getBBox] xMax] < [[$ref_1 getBBox] xMin] \
    && [[$ref_0 getBBox] yMin] == [$core yMin] && [[$ref_1 getBBox] yMin] == [$core yMin]}] \
    "REF0 (MY) and REF1 (R0) on the bottom edge, pins facing each other"
foreach name {u_obs_capture.u_bank_0.u_macro u_obs_capture.u_bank_1.u_macro} {
    set inst [macro_named $name]
    set gap [um [expr {$notch_x - [[$inst getBBox] xMax]}]]
    result [expr {[$inst getOrient] eq "MY" && $gap > 0 && $gap < 20}] \
        [format "%s (%s) faces the notch edge from %.1f um" $name [$inst getOrient] $gap]
}

# Check the scan swap and the chains
puts "scan"
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} { incr plain }
    if {[string match SDFH* $master]} { lappend scan_flops $inst }
}
result [expr {$plain == 0 && [llength $scan_flops] > 0}] \
    "every rising-edge flop swapped ([llength $scan_flops] SDFH, $plain DFFHQN left)"
# The net that a scan enable pin hangs on, traced back through buffers,
# since repair buffers scan_en's fan-out after placement
proc buffered_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
set scan_enable [[$block findBTerm scan_en] getNet]
set off_enable 0
foreach inst $scan_flops {
    if {[buffered_source [[$inst findITerm SE] getNet]] ne $scan_enable} { incr off_enable }
}
result [expr {$off_enable == 0}] "every scan enable on scan_en, through buffers ($off_enable off)"

# Trace each chain back from its scan_out port, through buffers, lockup
# latches (D) and scan flops (SI), to its scan_in port. Before the stitch
# every scan_out is held by a tie cell, behind the port buffers. A flop counts as stitched only when
# a trace reaches it: a flop's SI may lawfully share the net of its D, where
# the flop before it in the chain also drives its D (the core reset
# synchronizer's sync_1 and port_enable_registered).
set traced [dict create]
set heads 0
set untied 0
set trace_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend trace_faults "scan_out\[$chain\] has no net"
        continue
    }
    set net [$port getNet]
    set steps 0
    set length 0
    set tied 0
    while 1 {
        if {[incr steps] > 100000} {
            lappend trace_faults "chain $chain does not end"
            break
        }
        set scan_in_ports [lmap term [$net getBTerms] {
            expr {[$term getName] eq "scan_in\[$chain\]" ? $term : [continue]}
        }]
        if {[llength $scan_in_ports] == 1} {
            incr heads
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend trace_faults "chain $chain reaches net [$net getName], which no cell drives"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master] && $length == 0} {
            # A tie cell, through the port buffers only: not stitched
            set tied 1
            break
        }
        if {[string match SDFH* $master]} {
            if {[dict exists $traced $inst]} {
                lappend trace_faults "[$inst getName] is reached twice"
                break
            }
            dict set traced $inst $chain
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$inst findITerm D] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            lappend trace_faults "chain $chain reaches [$inst getName] ($master)"
            break
        }
        if {$net eq "NULL"} {
            lappend trace_faults "chain $chain reaches an unconnected input of [$inst getName]"
            break
        }
    }
    if {!$tied} {
        incr untied
    }
}
set stitched 0
set kept_out 0
set kept_out_stitched 0
foreach inst $scan_flops {
    set on_chain [dict exists $traced $inst]
    # The stitch keeps the clock divider's flops out of the chains, since
    # their outputs generate ref_clk
    if {[regexp {^u_clock_reset\.u_divider\.} [$inst getName]]} {
        incr kept_out
        incr kept_out_stitched $on_chain
    } elseif {$on_chain} {
        incr stitched
    }
}
foreach fault $trace_faults {
    puts "  info  $fault"
}
if {$untied == 0 && [llength $trace_faults] == 0} {
    puts "  info  chains not stitched yet, every scan_out held by a tie cell"
} else {
    set expected [expr {[llength $scan_flops] - $kept_out}]
    result [expr {$stitched == $expected && $kept_out_stitched == 0 && $heads == 8 \
                      && [llength $trace_faults] == 0}] \
        "chains stitched ($stitched of $expected flops traced from scan_out to scan_in, $kept_out divider flops kept out, $heads of 8 chains reach their scan_in port)"
}

# Check the routing layers
puts "layers"
lassign $signal_layers bottom_layer top_layer
result [expr {$top_layer eq "M7" && [string index $bottom_layer 1] >= 1}] \
    "flow routes signals on $bottom_layer to $top_layer, within M1 to M7"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_pins [$bterm getName] }
        }
    }
}
result [expr {![llength $high_pins]}] "no signal pin above M7 ([llength $high_pins])"
set routed 0
set high_wires 0
set signal_in_notch 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    foreach shape [wire_shapes $wire] {
        lassign $shape level left bottom right top
        if {$level > 7} { incr high_wires }
        if {$left < $width && $right > $notch_x && $bottom < $notch_y && $top > 0} { incr signal_in_notch }
    }
}
if {$routed} {
    result [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires)"
    result [expr {$signal_in_notch == 0}] "no signal wire in the notch ($signal_in_notch)"
} else {
    puts "  info  no signal net is routed yet"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
