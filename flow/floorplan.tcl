# Floorplan

source [file dirname [info script]]/common.tcl

# Read the synthesized netlist
read_physical
read_libraries
read_verilog $project/build/synth/$design.v
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
set unit_of [dict create]
set area_of [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
        set area [expr {$area + 0.073}]
    }
    set cell_area [expr {$cell_area + $area}]
    dict set area_of $inst $area
    set name [$inst getName]
    if {[string first . $name] > 0} {
        dict set unit_of $inst [lindex [split $name .] 0]
        lappend queue $inst
    }
}
puts [format "cells %.1f um2 with %d flops as scan flops, macros %.1f um2" $cell_area $flops $macro_area]

# Give each unnamed cell the unit of the registers that its output feeds.
# Synthesis keeps hierarchical names on registers and kit cells only, so
# the units' logic is found by walking back from them.
array set visited {}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [dict get $unit_of $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists visited($net)]} continue
            set visited($net) 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {![dict exists $unit_of $source] && [dict exists $area_of $source]} {
                dict set unit_of $source $unit
                lappend next $source
            }
        }
    }
    set queue $next
}
set zone_cell_area [dict create]
dict for {inst area} $area_of {
    set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "top"}]
    if {![dict exists $zone_cell_area $unit]} {
        dict set zone_cell_area $unit 0.0
    }
    dict set zone_cell_area $unit [expr {[dict get $zone_cell_area $unit] + $area}]
}
dict for {unit area} $zone_cell_area {
    puts [format "  unit %-22s %8.1f um2" $unit $area]
}

# Size the L
# The die is a 2:1 rectangle of width W whose lower-right corner is notched
# W/3 wide and 0.4 H tall, and the core is the same L inset by the margin.
# W was frozen with the RTL at 322.704 um, the width at which the cells and
# macros of the frozen RTL filled the core to 54%, rounded up so that W/3
# falls on whole sites. It stays fixed, so that an RTL change after the
# freeze moves no pin.
set margin 2.16
set width 322.704
set height [expr {$width / 2}]
set notch_x [expr {2 * $width / 3}]
set notch_y [expr {0.54 * round(0.4 * $height / 0.54)}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * $notch_y}]
puts [format "die W %.2f H %.2f, notch at x %.2f y %.2f, core L %.1f um2, utilization %.1f%%" \
    $width $height $notch_x $notch_y $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Draw the die and core outlines
proc outline {width height notch_x notch_y inset} {
    set left $inset
    set bottom $inset
    set right [expr {$width - $inset}]
    set top [expr {$height - $inset}]
    set step_x [expr {$notch_x - $inset}]
    set step_y [expr {$notch_y + $inset}]
    return [list $left $bottom $step_x $bottom $step_x $step_y $right $step_y $right $top $left $top]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [outline $width $height $notch_x $notch_y 0] \
    -core_area [outline $width $height $notch_x $notch_y $margin]
source $platform/openRoad/make_tracks.tcl

# Core edges in microns
set core_left $margin
set core_bottom $margin
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set core_step_x [expr {$notch_x - $margin}]
set core_step_y [expr {$notch_y + $margin}]
set core_height [expr {$core_top - $core_bottom}]

# Find the macros by master and instance name
proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
proc find_factor_macros {array} {
    set pattern [format {^u_array_%d\.g_cell\\?\[(\d+)\\?\]\.u_cell\.u_factor\.u_macro$} $array]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp $pattern [$inst getName] -> cell]} {
            lappend found [list $cell $inst]
        }
    }
    if {![llength $found]} {
        error "no factor macros found for array $array"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set ref_0 [find_macro u_ref_capture.u_bank_0.u_macro fakeram_256x128]
set ref_1 [find_macro u_ref_capture.u_bank_1.u_macro fakeram_256x128]
set obs_0 [find_macro u_obs_capture.u_bank_0.u_macro fakeram_256x64]
set obs_1 [find_macro u_obs_capture.u_bank_1.u_macro fakeram_256x64]
set factors_0 [find_factor_macros 0]
set factors_1 [find_factor_macros 1]

# Size the zones from their cell area at the local utilization
set local_utilization 0.60
proc zone_area {units} {
    set area 0.0
    foreach unit $units {
        if {[dict exists $::zone_cell_area $unit]} {
            set area [expr {$area + [dict get $::zone_cell_area $unit]}]
        }
    }
    return [expr {$area / $::local_utilization}]
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size $ref_0] ref_width ref_height
lassign [macro_size $obs_0] obs_width obs_height
lassign [macro_size [lindex $factors_0 0]] factor_width factor_height
set halo 2.16

# Round macro corners to 0.216 um in x and down to 2.16 um in y, which keeps
# the pins on their M4 tracks and the macro edges on row boundaries
proc put_macro {inst x y orientation} {
    set x [expr {0.216 * round($x / 0.216)}]
    set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "  %-48s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Control column on the left edge, then the reference banks on the bottom
# edge with the packers and the basis generator in the channel between them
set control_width [expr {[zone_area {u_stream_rx u_stream_tx u_registers u_scheduler u_clock_reset}] / $core_height}]
set channel_width [expr {[zone_area {u_ref_capture u_basis}] / $ref_height}]
set ref_0_x [expr {$core_left + $control_width}]
set ref_1_x [expr {$ref_0_x + $ref_width + $channel_width}]
set capture_right [expr {$ref_1_x + $ref_width}]
puts [format "zones: control %.1f um wide, capture channel %.1f um, back-substitution %.0f um2 above %.0f um2 free" \
    $control_width $channel_width [zone_area u_back_substitution] \
    [expr {($capture_right - $core_left - $control_width) * ($core_top - $core_bottom - $ref_height - $halo)}]]

puts "macros:"
put_macro $ref_0 $ref_0_x $core_bottom MY
put_macro $ref_1 $ref_1_x $core_bottom R0

# Observation banks stacked beside the notch, pins toward the FIFO channel
set orx_channel [expr {max(6.0, [zone_area u_obs_capture] / (2 * $obs_height))}]
set obs_x [expr {$core_step_x - $orx_channel - $obs_width}]
put_macro $obs_0 $obs_x $core_bottom MY
put_macro $obs_1 $obs_x [expr {$core_bottom + 2.16 * ceil(($obs_height + $halo) / 2.16)}] MY

# Array 1 takes the area above the notch and as much to its left as it needs
set factor_area [expr {[llength $factors_1] * $factor_width * $factor_height}]
set array_1_need [expr {[zone_area u_array_1] + $factor_area}]
set above_notch [expr {($core_right - $core_step_x) * ($core_top - $core_step_y)}]
set obs_top [expr {$core_bottom + 2 * $obs_height + $halo}]
set extension [expr {max(0.0, ($array_1_need - $above_notch) / ($core_top - $obs_top))}]
set array_split [expr {$core_step_x - $extension}]
puts [format "zones: array 1 needs %.0f um2, %.0f um2 above the notch, extends %.1f um left" \
    $array_1_need $above_notch $extension]

# Factor macros along the top edge of each array zone, pins toward the
# middle of the zone where the boundary unit sits
proc place_factor_row {macros left right top} {
    set count [llength $macros]
    set pitch [expr {($right - $left) / $count}]
    set middle [expr {($left + $right) / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $macros $index]
        lassign [macro_size $inst] macro_width macro_height
        set x [expr {$left + ($index + 0.5) * $pitch - $macro_width / 2}]
        set orientation [expr {$x + $macro_width / 2 <= $middle + 0.01 ? "MY" : "R0"}]
        put_macro $inst $x [expr {$top - $macro_height - 1.08}] $orientation
    }
}
place_factor_row $factors_0 $capture_right $array_split $core_top
place_factor_row $factors_1 $array_split $core_right $core_top

# Record the zones for the density report, first match first
set obs_right [expr {$obs_x + $obs_width}]
set ref_top [expr {$core_bottom + $ref_height + $halo}]
set zones [list \
    observation [list [list $obs_x $core_bottom $core_step_x $obs_top]] \
    capture [list [list $ref_0_x $core_bottom $capture_right $ref_top]] \
    back_substitution [list [list $ref_0_x $ref_top $capture_right $core_top]] \
    control [list [list $core_left $core_bottom $ref_0_x $core_top]] \
    array_1 [list [list $core_step_x $core_step_y $core_right $core_top] \
                  [list $array_split $obs_top $core_step_x $core_top]] \
    array_0 [list [list $capture_right $core_bottom $array_split $core_top] \
                  [list $array_split $core_bottom $obs_x $obs_top]]]
file mkdir $project/build/floorplan
set zone_file [open $project/build/floorplan/zones.tcl w]
puts $zone_file "# Generated by flow/floorplan.tcl: zone rectangles in um"
puts $zone_file [list set zones $zones]
close $zone_file

# Fix the macros and cut rows under them and their halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Tap and end cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Keep the notch clear of cells, for the placer reads the core as a rectangle
create_blockage -region [list $notch_x 0 $width $notch_y]

# Keep the notch clear of wires on every routing layer
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {round($notch_x * $dbu)}] 0 [expr {round($width * $dbu)}] [expr {round($notch_y * $dbu)}]
    }
}

# Spread pins evenly along one edge segment, centred on the layer's tracks.
# Horizontal pins (M4) sit on vertical edges and vertical pins (M5) on
# horizontal edges, each 0.192 um deep inside the die.
proc place_edge_pins {names layer edge from to} {
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set depth 0.192
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {0.012 + 0.048 * round(($from + ($index + 0.5) * $pitch - 0.012) / 0.048)}]
        lassign $edge side position
        switch $side {
            left   { set location [list [expr {$position + $depth / 2}] $along]; set size [list $depth 0.024] }
            right  { set location [list [expr {$position - $depth / 2}] $along]; set size [list $depth 0.024] }
            bottom { set location [list $along [expr {$position + $depth / 2}]]; set size [list 0.024 $depth] }
            top    { set location [list $along [expr {$position - $depth / 2}]]; set size [list 0.024 $depth] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size -placed_status
    }
}
proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Streams on the left edge, the command stream in the upper half
set middle [expr {$height / 2}]
place_edge_pins [concat [bus m_axis_tdata 63] m_axis_tvalid m_axis_tlast m_axis_tready] M4 {left 0} \
    $core_bottom [expr {$middle - 1}]
place_edge_pins [concat [bus s_axis_tdata 63] s_axis_tvalid s_axis_tlast s_axis_tready] M4 {left 0} \
    [expr {$middle + 1}] $core_top

# Reference tap, select and forwarded clock on the bottom edge under the
# capture channel, the clock in the middle of the tap
set tap_pins [concat [bus ref_tap_data 31] tap_sel\[0\] tap_sel\[1\] ref_clk_out tap_sel\[2\] tap_sel\[3\] \
    ref_tap_valid [bus ref_tap_data 63 32]]
place_edge_pins $tap_pins M5 {bottom 0} $ref_0_x $capture_right

# Observation port on the notch edges, orx_clk at the inner corner beside its data
place_edge_pins [concat [bus orx_data 15] orx_valid orx_rst_n] M4 [list right $notch_x] \
    [expr {$core_bottom + 2}] $notch_y
place_edge_pins [concat orx_clk [bus orx_data 31 16]] M5 [list bottom $notch_y] \
    $notch_x [expr {$notch_x + ($width - $notch_x) / 2}]

# Find each flop's clock tree by its test mux
set tree_of_net [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_(\w+)_test_mux\.u_mux$} [$inst getName] -> tree]} {
        dict set tree_of_net [[$inst getFirstOutput] getNet] $tree
    }
}
proc clock_tree_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::tree_of_net $net]} {
            return [dict get $::tree_of_net $net]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Weigh each zone's centre by its core_clk flops
set zone_of_unit {
    u_stream_rx control u_stream_tx control u_registers control u_scheduler control
    u_clock_reset control top control u_ref_capture capture u_basis capture
    u_back_substitution back_substitution u_obs_capture observation
    u_array_0 array_0 u_array_1 array_1
}
proc zone_centre {rectangles} {
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        set piece [expr {($right - $left) * ($top - $bottom)}]
        set area [expr {$area + $piece}]
        set sum_x [expr {$sum_x + $piece * ($left + $right) / 2}]
        set sum_y [expr {$sum_y + $piece * ($bottom + $top) / 2}]
    }
    return [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}
set core_flops 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {[clock_tree_of [[$inst findITerm CLK] getNet]] ne "core"} continue
    set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "top"}]
    lassign [zone_centre [dict get $zones [dict get $zone_of_unit $unit]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr core_flops
}
set sink_x [expr {$sum_x / $core_flops}]
set sink_y [expr {$sum_y / $core_flops}]
puts [format "core_clk: %d flops, centroid of the zone plan at %.1f %.1f um" $core_flops $sink_x $sink_y]

# Clocks, resets and test on the top edge, core_clk above the core_clk
# centroid so that its trunk runs straight down into the register mass, and
# scan_clk beside it. The other pins keep a 5.6 um pitch on either side.
set top_pins [concat [bus scan_in 7] core_rst_n test_mode core_clk scan_clk scan_en [bus scan_out 7]]
set top_pitch 5.6
set clock_index [lsearch $top_pins core_clk]
set top_from [expr {$sink_x - ($clock_index + 0.5) * $top_pitch}]
set top_to [expr {$top_from + [llength $top_pins] * $top_pitch}]
if {$top_from < $core_left || $top_to > $core_right} {
    error "top pins from $top_from to $top_to um leave the top edge"
}
place_edge_pins $top_pins M5 [list top $height] $top_from $top_to

save_stage floorplan
