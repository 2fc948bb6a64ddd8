# Constraint, macro and supply checks

# Usage: CHECK_ODB=... CHECK_SDC=... openroad -no_init -exit flow/check_stage.tcl

source [file dirname [info script]]/common.tcl
set sdc $::env(CHECK_SDC)
puts "check_stage: $::env(CHECK_ODB) with [file tail $sdc]"
read_libraries
read_db $::env(CHECK_ODB)
read_sdc $sdc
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

# Count unconstrained endpoints
puts "constraints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $report \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
        lappend unconstrained [string trim $line]
    }
}

# A forwarded clock's port is the source of its clock, not an endpoint
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unconstrained [lmap name $unconstrained {expr {$name in $clock_ports ? [continue] : $name}}]
result [expr {![llength $unconstrained]}] \
    "no unconstrained endpoint ([llength $unconstrained]: [lrange $unconstrained 0 4])"

if {[info exists ::env(CHECK_MACROS)] && !$::env(CHECK_MACROS)} {
    if {$failures} { exit 1 }
    exit 0
}

# Check every macro: inside the core and out of the notch, on the site and
# row grid, upright in R0 or MY, and clear of the others
puts "macros"
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x 0
set notch_y 0
set die [$block getDieArea]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getX] > 0 && [$point getX] < [$die xMax]} { set notch_x [$point getX] }
    if {[$point getY] > 0 && [$point getY] < [$die yMax]} { set notch_y [$point getY] }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMax] > $notch_x && [$box yMin] < $notch_y} {
        lappend illegal "$name in the notch"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend illegal "$name off the site grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "$name in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
result [expr {[llength $macros] > 0 && ![llength $illegal]}] \
    "[llength $macros] macros legal ([llength $illegal] faults: [lrange $illegal 0 4])"

# Check that every supply pin is on its net
puts "supplies"
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $loose]}] "every supply pin connected ([llength $loose] loose: [lrange $loose 0 4])"

if {$failures} {
    puts "check_stage: FAIL ($failures)"
    exit 1
}
puts "check_stage: PASS"
