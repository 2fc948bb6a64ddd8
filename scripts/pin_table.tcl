# Pin table of the integration notes

# Usage: [PIN_ODB=...] [PIN_TABLE=...] openroad -no_init -exit scripts/pin_table.tcl
# Writes the pin and supply tables of doc/integration.rst in reStructuredText.

source [file dirname [info script]]/../flow/common.tcl
set_thread_count 4

set database [expr {[info exists ::env(PIN_ODB)] ? $::env(PIN_ODB) : "$project/build/final/$design.odb"}]
set table_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$project/build/integration/pin_table.rst"}]
if {![file exists $database]} {
    error "pin_table: no database at $database"
}
puts "pin_table: reading $database"
read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Read the L from the die polygon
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
if {[llength $corners] != 6 || $notch_x == 0 || $notch_y == 0} {
    error "pin_table: the die is not an L ([llength $corners] corners)"
}
puts "pin_table: die W [um $width] H [um $height], notch from x [um $notch_x] below y [um $notch_y]"

# Name the edge that a pin box touches, edges in table order
set edge_names {left top bottom notch_side notch_top right}
proc edge_of {box} {
    global width height notch_x notch_y
    if {[$box xMin] <= 0} { return left }
    if {[$box yMax] >= $height} { return top }
    if {[$box yMin] <= 0 && [$box xMax] <= $notch_x} { return bottom }
    if {[$box xMax] >= $notch_x && [$box xMin] < $notch_x && [$box yMax] <= $notch_y} { return notch_side }
    if {[$box yMin] <= $notch_y && [$box yMax] > $notch_y && [$box xMin] >= $notch_x} { return notch_top }
    if {[$box xMax] >= $width} { return right }
    return ""
}

# Collect the signal pins with their edge, layer and centre
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            error "pin_table: $name is not placed"
        }
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin_table: $name has [llength $boxes] shapes, expected one"
    }
    set box [lindex $boxes 0]
    set edge [edge_of $box]
    if {$edge eq ""} {
        error "pin_table: $name at [um [$box xMin]] [um [$box yMin]] lies on no edge of the L"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set along [expr {$edge in {left notch_side right} ? $y : $x}]
    set direction [string tolower [$bterm getIoType]]
    set size "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
    lappend pins [list $name $edge [[$box getTechLayer] getName] $x $y $along $direction $size]
}
puts "pin_table: [llength $pins] signal pins"

# Split a pin name into its bus and bit
proc bus_bit {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name ""]
}

# Join neighbours along an edge into runs of one bus with consecutive bits
proc runs_of {edge_pins} {
    set runs {}
    set run {}
    foreach pin $edge_pins {
        lassign [bus_bit [lindex $pin 0]] bus bit
        if {[llength $run]} {
            set last [lindex $run end]
            lassign [bus_bit [lindex $last 0]] last_bus last_bit
            set joins [expr {$bit ne "" && $last_bit ne "" && $bus eq $last_bus
                             && abs($bit - $last_bit) == 1 && [lindex $pin 2] eq [lindex $last 2]}]
            if {$joins && [llength $run] > 1} {
                lassign [bus_bit [lindex $run end-1 0]] before_bus before_bit
                set joins [expr {$bit - $last_bit == $last_bit - $before_bit}]
            }
            if {!$joins} {
                lappend runs $run
                set run {}
            }
        }
        lappend run $pin
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

# Write the table of signal pins, edge by edge along the edge
set edge_titles {
    left "Left" top "Top" bottom "Bottom" notch_side "Notch, vertical"
    notch_top "Notch, horizontal" right "Right"
}
set lines {}

# Write the corners of the L from the origin
lappend lines ".. list-table:: Outline corners (um)" "   :header-rows: 1" "" "   * - x" "     - y"
foreach corner $corners {
    lassign $corner x y
    lappend lines "   * - [um $x]" "     - [um $y]"
}
lappend lines ""
lappend lines ".. list-table:: Signal pins (x, y of the pin centre in um)" "   :header-rows: 1" ""
lappend lines "   * - Edge" "     - Pins" "     - Direction" "     - Layer" "     - First" "     - Last" "     - Mean pitch"
set sizes [dict create]
set pin_count 0
foreach edge $edge_names {
    set edge_pins [lsort -integer -index 5 [lsearch -all -inline -index 1 $pins $edge]]
    if {![llength $edge_pins]} continue
    puts "pin_table: $edge edge, [llength $edge_pins] pins"
    foreach run [runs_of $edge_pins] {
        set first [lindex $run 0]
        set last [lindex $run end]
        set count [llength $run]
        if {$count > 1} {
            set label "``[lindex $first 0]`` to ``[lindex $last 0]``"
            set pitch [expr {double([lindex $last 5] - [lindex $first 5]) / ($count - 1)}]
            set pitch [format %.3f [expr {$pitch / $dbu}]]
            set last_text "[um [lindex $last 3]], [um [lindex $last 4]]"
        } else {
            set label "``[lindex $first 0]``"
            set pitch ""
            set last_text ""
        }
        set cells [list [dict get $edge_titles $edge] $label [lindex $first 6] [lindex $first 2] \
            "[um [lindex $first 3]], [um [lindex $first 4]]" $last_text $pitch]
        lappend lines "   * - [lindex $cells 0]"
        foreach cell [lrange $cells 1 end] {
            lappend lines [string trimright "     - $cell"]
        }
        foreach pin $run {
            dict incr sizes "[lindex $pin 2] [lindex $pin 7]"
        }
        incr pin_count $count
    }
}
if {$pin_count != [llength $pins]} {
    error "pin_table: wrote $pin_count of [llength $pins] pins"
}
dict for {size count} $sizes {
    puts "pin_table: $count pins of [lindex $size 0] are [lrange $size 1 end] um"
}

# Write the supply straps, one row a net
lappend lines "" ".. list-table:: Supply pins" "   :header-rows: 1" ""
lappend lines "   * - Net" "     - Layer" "     - Straps" "     - Width" "     - Pitch" "     - First x" "     - Last x" "     - Span in y"
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "pin_table: no $net pin"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        error "pin_table: $net has no pin shapes"
    }
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set widths [lsort -unique -integer [lmap box $boxes {expr {[$box xMax] - [$box xMin]}}]]
    if {[llength $layers] != 1 || [llength $widths] != 1} {
        error "pin_table: $net pins are on $layers with widths $widths"
    }
    set xs [lsort -integer [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
    set pitches [lsort -unique -integer [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {expr {$b - $a}}]]
    if {[llength $pitches] != 1} {
        error "pin_table: $net straps are not evenly spaced ([lmap p $pitches {um $p}] um)"
    }
    set spans [lsort -unique [lmap box $boxes {list [$box yMin] [$box yMax]}]]
    set span_text [join [lmap span $spans {format "%s to %s" [um [lindex $span 0]] [um [lindex $span 1]]}] ", "]
    lappend lines "   * - ``$net``" "     - $layers" "     - [llength $boxes]" "     - [um $widths]" \
        "     - [um $pitches]" "     - [um [lindex $xs 0]]" "     - [um [lindex $xs end]]" "     - $span_text"
    puts "pin_table: $net, [llength $boxes] straps on $layers, pitch [um $pitches] um"
}

# Write the file
file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts "pin_table: wrote $table_file"
