# Hand-off view check

set this_script [file normalize [info script]]
set project [file normalize [file dirname $this_script]/..]
set design vitreous_dpd

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}
set views [setting VIEWS_DIR $project/build/views]
set odb [setting VIEWS_ODB $project/build/final/$design.odb]
set gds [setting VIEWS_GDS [file rootname $odb].gds]
set netlist [setting VIEWS_NETLIST [file rootname $odb].v]
set signoff [setting VIEWS_SIGNOFF $project/build/signoff/$design]
set work [setting VIEWS_WORK $project/build/check_views]
set corner_suffix {slow SS typical TT fast FF}
set modes {f1 f2}

# Time the wrapper with one model in sta
# Prints each port's worst setup and hold slack. The kit's note on timing
# groups of output pins (1212) is left out, as the platform does.
if {[info exists ::env(CHECK_VIEWS_PART)] && $::env(CHECK_VIEWS_PART) eq "wrapper"} {
    set mode $::env(CHECK_VIEWS_MODE)
    set corner $::env(CHECK_VIEWS_CORNER)
    set suffix [dict get $corner_suffix $corner]
    suppress_msg 1212
    read_liberty [lsearch -inline -glob $::env(CHECK_VIEWS_LIBERTY) *INVBUF_RVT*]
    read_liberty $views/${design}_${mode}_$suffix.lib
    read_verilog $project/scripts/views_wrapper.v
    link_design views_wrapper
    set ref_divide [dict get {f1 2 f2 4} $mode]
    set core_reference $::env(CHECK_VIEWS_CORE_REFERENCE)
    set orx_reference $::env(CHECK_VIEWS_ORX_REFERENCE)
    read_sdc $project/scripts/views_wrapper.sdc
    foreach port [concat [all_inputs] [all_outputs]] {
        puts "wrapper_port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
    exit
}

# Read one mode's constraints on the netlist in sta
# Prints the clocks that they define.
if {[info exists ::env(CHECK_VIEWS_PART)] && $::env(CHECK_VIEWS_PART) eq "constraints"} {
    set mode $::env(CHECK_VIEWS_MODE)
    suppress_msg 1212
    foreach file $::env(CHECK_VIEWS_LIBERTY) {
        read_liberty $file
    }
    read_verilog $views/$design.v
    link_design $design
    set clock_tree_built 1
    read_sdc $views/${design}_$mode.sdc
    if {$mode ne "shift"} {
        read_sdc $views/vitreous_dpd_scan_hops.sdc
    }
    foreach clock [all_clocks] {
        puts "constraints_clock [get_name $clock] [get_property $clock period] [llength [get_property $clock sources]]"
    }
    exit
}

source $project/flow/common.tcl
set_thread_count 4
file mkdir $work
set faults 0
proc fault {message} {
    puts "check_views: FAIL $message"
    incr ::faults
}
proc note {message} {
    puts "check_views: $message"
}

# Run a tool, keep its log and return its output lines
proc run_logged {name args} {
    global work
    set log $work/$name.log
    if {[catch {exec {*}$args > $log 2>@1} message]} {
        fault "$name did not finish ($message), see $log"
    }
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# Check the list of views and their checksums
set expected [list $design.gds $design.lef $design.v ${design}_pg.v]
foreach suffix {SS TT FF} {
    lappend expected ${design}_$suffix.spef
}
foreach mode $modes {
    foreach suffix {SS TT FF} {
        lappend expected ${design}_${mode}_$suffix.lib
    }
}
lappend expected vitreous_dpd_f1.sdc vitreous_dpd_f2.sdc vitreous_dpd_shift.sdc vitreous_dpd_scan_hops.sdc
note "views in $views"
set checksums [dict create]
if {![file exists $views/$design.sha256]} {
    fault "$views/$design.sha256 is missing, so the views are not a whole set"
} else {
    set channel [open $views/$design.sha256]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum file]} {
            fault "$design.sha256 has a line that is not a checksum: $line"
            continue
        }
        dict set checksums $file $sum
    }
    close $channel
    foreach file $expected {
        if {![dict exists $checksums $file]} {
            fault "$design.sha256 does not list $file"
        }
    }
    foreach file [dict keys $checksums] {
        if {$file ni $expected} {
            fault "$design.sha256 lists $file, which is no view"
        }
    }
    if {[catch {exec sh -c "cd '$views' && sha256sum --check --quiet $design.sha256"} message]} {
        fault "a view differs from its checksum: $message"
    } else {
        note "manifest: [dict size $checksums] views match their checksums"
    }
}

# Check the GDS against the final database's
set start [clock seconds]
if {![file exists $gds] || ![file exists $views/$design.gds]} {
    fault "GDS missing ($gds or $views/$design.gds)"
} else {
    set source_sum [lindex [exec sha256sum $gds] 0]
    set view_sum [lindex [exec sha256sum $views/$design.gds] 0]
    if {$source_sum ne $view_sum} {
        fault "$design.gds differs from $gds"
    } else {
        note "gds: equal to $gds ([expr {[clock seconds] - $start}] s)"
    }
}

# Check the constraints against the project's
foreach file {vitreous_dpd_f1.sdc vitreous_dpd_f2.sdc vitreous_dpd_shift.sdc vitreous_dpd_scan_hops.sdc} {
    if {![file exists $views/$file]} {
        fault "$file is missing"
    } elseif {[lindex [exec sha256sum $views/$file] 0] ne [lindex [exec sha256sum $project/constraints/$file] 0]} {
        fault "$file differs from constraints/$file"
    }
}

# Check the parasitics
# The three corners carry one extraction, which must equal the one that
# sign-off made of the same layout apart from its date.
set start [clock seconds]
proc spef_body {file} {
    return [lindex [exec sh -c "grep -v '^\\*DATE ' '$file' | sha256sum"] 0]
}
foreach suffix {SS TT FF} {
    set file $views/${design}_$suffix.spef
    set reference $signoff/parasitics/$suffix.spef
    if {![file exists $file]} {
        fault "${design}_$suffix.spef is missing"
        continue
    }
    if {![file exists $reference]} {
        fault "no sign-off extraction at $reference to hold ${design}_$suffix.spef against"
        continue
    }
    set body [spef_body $file]
    if {$body ne [spef_body $reference]} {
        fault "${design}_$suffix.spef differs from $reference"
    } else {
        note "spef: ${design}_$suffix.spef equals $reference apart from its date"
    }
}
note "spef: checked in [expr {[clock seconds] - $start}] s"

# Read a LEF abstract
# Returns a dict with size, pins (name -> use, direction and shapes) and
# obstructions (layer -> rectangles), rectangles in database units.
proc parse_lef {file dbu} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set lef [dict create size {} pins {} obstructions {}]
    set pin ""
    set in_obstructions 0
    set layer ""
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $line -> width height]} {
            dict set lef size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
        } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
            dict set lef pins $pin [dict create use "" direction "" shapes {}]
            set layer ""
        } elseif {$pin ne "" && $line eq "END $pin"} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;$} $line -> use]} {
            dict set lef pins $pin use $use
        } elseif {$pin ne "" && [regexp {^DIRECTION\s+(\S+)\s*;$} $line -> direction]} {
            dict set lef pins $pin direction $direction
        } elseif {$line eq "OBS"} {
            set in_obstructions 1
            set layer ""
        } elseif {$in_obstructions && $line eq "END"} {
            set in_obstructions 0
        } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line -> found_layer]} {
            set layer $found_layer
        } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
            set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            if {$pin ne ""} {
                set shapes [dict get $lef pins $pin shapes]
                lappend shapes [list $layer {*}$box]
                dict set lef pins $pin shapes $shapes
            } elseif {$in_obstructions} {
                set boxes [expr {[dict exists $lef obstructions $layer] ? [dict get $lef obstructions $layer] : {}}]
                lappend boxes $box
                dict set lef obstructions $layer $boxes
            } else {
                error "RECT outside a pin or the obstructions: $line"
            }
        }
    }
    return $lef
}

# Name the die edge that a pin rectangle sits on
proc pin_edge {box edges} {
    lassign $box x1 y1 x2 y2
    foreach {name edge} $edges {
        lassign $edge ex1 ey1 ex2 ey2
        if {$ex1 == $ex2 && ($x1 == $ex1 || $x2 == $ex1) && $y1 >= min($ey1, $ey2) && $y2 <= max($ey1, $ey2)} {
            return $name
        }
        if {$ey1 == $ey2 && ($y1 == $ey1 || $y2 == $ey1) && $x1 >= min($ex1, $ex2) && $x2 <= max($ex1, $ex2)} {
            return $name
        }
    }
    return "no edge"
}

# Whether a point lies inside or on a rectilinear polygon
proc inside {x y vertices} {
    set crossings 0
    foreach from $vertices to [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
        lassign $from x1 y1
        lassign $to x2 y2
        if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
            return 1
        }
        if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
            return 1
        }
        if {$x1 == $x2 && $x1 > $x && (($y1 <= $y && $y < $y2) || ($y2 <= $y && $y < $y1))} {
            incr crossings
        }
    }
    return [expr {$crossings % 2}]
}

# Compare a LEF with the database and return its faults
proc lef_faults {file} {
    global block dbu vertices edges database_pins database_directions
    set faults {}
    if {[catch {parse_lef $file $dbu} lef]} {
        return [list "$file cannot be read: $lef"]
    }
    lassign [dict get $lef size] width height
    set die [$block getDieArea]
    if {$width != [$die dx] || $height != [$die dy]} {
        lappend faults "SIZE is $width by $height, the die [$die dx] by [$die dy] (database units)"
    }

    # Compare the signal pins in name, direction, layer, edge and location
    set lef_pins [dict get $lef pins]
    dict for {name shapes} $database_pins {
        if {![dict exists $lef_pins $name]} {
            lappend faults "pin $name is missing"
            continue
        }
        set direction [dict get $lef_pins $name direction]
        if {$direction ne [dict get $database_directions $name]} {
            lappend faults "pin $name is $direction, the database has it [dict get $database_directions $name]"
        }
        set lef_shapes [lsort [dict get $lef_pins $name shapes]]
        if {$lef_shapes eq $shapes} continue
        set expected [lindex $shapes 0]
        set found [lindex $lef_shapes 0]
        set where_expected "[lindex $expected 0] on the [pin_edge [lrange $expected 1 end] $edges] edge at [lmap value [lrange $expected 1 end] {expr {$value / double($dbu)}}]"
        set where_found "[lindex $found 0] on the [pin_edge [lrange $found 1 end] $edges] edge at [lmap value [lrange $found 1 end] {expr {$value / double($dbu)}}]"
        lappend faults "pin $name is $where_found, the database has it $where_expected"
    }
    dict for {name pin} $lef_pins {
        set use [dict get $pin use]
        if {$use in {POWER GROUND}} continue
        if {![dict exists $database_pins $name]} {
            lappend faults "pin $name is not in the database"
        }
    }

    # Find the supply pins on M7 within the L
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $lef_pins $name] || [dict get $lef_pins $name use] ne $use} {
            lappend faults "supply pin $name with USE $use is missing"
            continue
        }
        foreach shape [dict get $lef_pins $name shapes] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ne "M7" || ![inside $x1 $y1 $vertices] || ![inside $x2 $y2 $vertices] \
                    || ![inside $x1 $y2 $vertices] || ![inside $x2 $y1 $vertices]} {
                lappend faults "supply pin $name has a shape on $layer at [lrange $shape 1 end] that is not on M7 within the L"
                break
            }
        }
    }

    # Hold the obstructions to the L on M1 to M7
    set obstructions [dict get $lef obstructions]
    if {[lsort [dict keys $obstructions]] ne {M1 M2 M3 M4 M5 M6 M7}} {
        lappend faults "obstructions are on [lsort [dict keys $obstructions]], not on M1 to M7"
    }
    set area_l 0
    foreach from $vertices to [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
        set area_l [expr {$area_l + [lindex $from 0] * [lindex $to 1] - [lindex $to 0] * [lindex $from 1]}]
    }
    set area_l [expr {abs($area_l) / 2}]
    dict for {layer boxes} $obstructions {
        set area 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            foreach {x y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
                if {![inside $x $y $vertices]} {
                    lappend faults "obstruction on $layer at [lmap value $box {expr {$value / double($dbu)}}] reaches outside the L"
                    break
                }
            }
            set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
        }
        foreach first $boxes {
            foreach second $boxes {
                if {$first eq $second} continue
                lassign $first ax1 ay1 ax2 ay2
                lassign $second bx1 by1 bx2 by2
                if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
                    lappend faults "obstructions on $layer overlap"
                }
            }
        }
        if {$area != $area_l} {
            lappend faults "obstructions on $layer cover [expr {$area / double($dbu) / $dbu}] um2, the L [expr {$area_l / double($dbu) / $dbu}] um2"
        }
    }
    return $faults
}

# Read the die outline of the database
set start [clock seconds]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set vertex [list [$point getX] [$point getY]]
    if {$vertex ne [lindex $vertices end]} {
        lappend vertices $vertex
    }
}
if {[lindex $vertices 0] eq [lindex $vertices end]} {
    set vertices [lrange $vertices 0 end-1]
}

# Name the die edges by the side of the die that they face
set die [$block getDieArea]
set edges {}
foreach from $vertices to [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
    lassign $from x1 y1
    lassign $to x2 y2
    if {$x1 == $x2} {
        set name [expr {$x1 == [$die xMin] ? "left" : $x1 == [$die xMax] ? "right" : "notch right"}]
    } else {
        set name [expr {$y1 == [$die yMin] ? "bottom" : $y1 == [$die yMax] ? "top" : "notch top"}]
    }
    lappend edges $name [list $x1 $y1 $x2 $y2]
}

# Collect the signal pins of the database
set database_pins [dict create]
set database_directions [dict create]
set pins_by_edge [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set database_pins [$bterm getName] [lsort $shapes]
    dict set database_directions [$bterm getName] [$bterm getIoType]
    dict incr pins_by_edge [pin_edge [lrange [lindex $shapes 0] 1 end] $edges]
}
note "lef: database has [dict size $database_pins] signal pins, by edge: $pins_by_edge"

# Check the LEF against the database
set lef_result [lef_faults $views/$design.lef]
if {[llength $lef_result] > 0} {
    foreach message $lef_result {
        fault "lef: $message"
    }
} else {
    note "lef: [dict size $database_pins] pins equal the database in name, direction, layer, edge and location;\
        supply pins on M7; obstructions are the L on M1 to M7 ([expr {[clock seconds] - $start}] s)"
}

# Check that the LEF check fails on the bad case
# The case holds one pin stanza with the pin moved. It takes the place of
# the same pin in the written abstract, and the check must name that pin.
set case $project/tests/cases/views/moved_pin.lef
set case_text ""
if {[file exists $case] && [file exists $views/$design.lef]} {
    set channel [open $case]
    set case_text [read $channel]
    close $channel
}
if {![regexp -line {^  PIN (\S+)$} $case_text -> moved]} {
    fault "lef: no bad case run, $case or the abstract is missing or holds no pin"
} else {
    set channel [open $views/$design.lef]
    set lef_text [read $channel]
    close $channel
    set stanza_start [string first "  PIN $moved\n" $lef_text]
    set stanza_end [string first "  END $moved\n" $lef_text]
    if {$stanza_start < 0 || $stanza_end < 0} {
        fault "the abstract has no pin $moved to replace with $case"
    } else {
        set case_stanza [string range $case_text [string first "  PIN $moved\n" $case_text] end]
        set bad_text [string replace $lef_text $stanza_start [expr {$stanza_end + [string length "  END $moved"] - 1}] \
            [string trimright $case_stanza \n]]
        set bad_lef $work/moved_pin.lef
        set channel [open $bad_lef w]
        puts -nonewline $channel $bad_text
        close $channel
        set bad_result [lef_faults $bad_lef]
        if {[llength $bad_result] == 0} {
            fault "lef: the check passes $bad_lef, in which $moved is moved"
        } elseif {[llength [lsearch -all -not -glob $bad_result "pin $moved *"]] > 0} {
            fault "lef: on $bad_lef the check finds more than the moved pin: $bad_result"
        } else {
            note "lef: bad case fails as it must: [lindex $bad_result 0]"
        }
    }
}

# Check the netlists
# Every cell of the netlist with supply pins must tie VDD and VSS to the
# block's own supplies. Without those connections it must be equal to the
# netlist without them, and that netlist to the final one.
set start [clock seconds]
set stripped $work/${design}_pg_stripped.v
set cells 0
set supplied 0
if {[catch {open $views/${design}_pg.v} channel]} {
    fault "${design}_pg.v cannot be read: $channel"
} else {
    # Copy the netlist without its supply connections
    set output [open $stripped w]
    set previous ""
    set in_cell 0
    set cell_supplies 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^ (\S+) (\S+)\s+\(} $line]} {
            if {$in_cell} {
                fault "netlist with supply pins: a cell statement is not closed before: $line"
            }
            set in_cell 1
            set cell_supplies 0
            incr cells
        }
        if {$in_cell && [regexp {^\s*\.(VDD|VSS)\((\S+)\)(,|\);)$} $line -> pin net ending]} {
            if {$net ne $pin} {
                fault "netlist with supply pins: $pin is tied to $net in: $line"
            }
            incr cell_supplies
            if {$ending eq ");"} {
                set previous "[string range $previous 0 end-1]);"
                set in_cell 0
                if {$cell_supplies == 2} {
                    incr supplied
                }
            }
            continue
        }
        if {[regexp {^\s*(VDD|VSS),$} $line] || [regexp {^ inout (VDD|VSS);$} $line]} {
            continue
        }
        if {$in_cell && [string match "*);" $line]} {
            set in_cell 0
            if {$cell_supplies == 2} {
                incr supplied
            }
        }
        if {$previous ne ""} {
            puts $output $previous
        }
        set previous $line
    }
    puts $output $previous
    close $output
    close $channel
}
if {$cells == 0 || $supplied != $cells} {
    fault "netlist with supply pins: [expr {$cells - $supplied}] of $cells cells do not tie both VDD and VSS"
} else {
    note "netlist: all $cells cells of ${design}_pg.v tie VDD and VSS"
}

# Prove the netlists equal in Yosys
set liberty_reads [join [lmap file [corner_liberty typical] {string cat "read_liberty -lib $file"}] "; "]
foreach {name gold gate} [list \
        equivalence_final $netlist $views/$design.v \
        equivalence_supplies $views/$design.v $stripped] {
    set script "$liberty_reads; read_verilog $gold; rename $design gold; read_verilog $gate; rename $design gate;\
        equiv_make gold gate equiv; hierarchy -top equiv; equiv_struct; equiv_simple; equiv_status -assert"
    set lines [run_logged $name yosys -p $script]
    set status [lsearch -inline -regexp $lines {Found \d+ \$equiv cells}]
    set unproven [lsearch -inline -regexp $lines {Of those cells \d+ are proven and \d+ are unproven}]
    if {![regexp {Equivalence successfully proven} [join $lines \n]] || $status eq ""} {
        fault "$name: $gate is not proven equal to $gold ($work/$name.log)"
    } else {
        note "$name: $gate equals $gold, [string trim $status] [string trim $unproven]"
    }
}
note "netlist: checked in [expr {[clock seconds] - $start}] s"

# Read the sign-off figures of one mode and corner
# Returns the clock references and each port's worst setup and hold
# slack (ps) where a path of the sign-off report starts or ends on it.
proc signoff_figures {mode suffix} {
    global signoff
    set file $signoff/timing/$mode/$suffix/sta.tsv
    if {![file exists $file]} {
        return -code error "no sign-off timing at $file"
    }
    set figures [dict create reference {} setup {} hold {}]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            reference {
                dict set figures reference [lindex $fields 1] [expr {1000.0 * [lindex $fields 3]}]
            }
            slack {
                lassign $fields - side - - slack end start
                set check [dict get {max setup min hold} $side]
                foreach pin [list $end $start] {
                    if {[string first / $pin] >= 0} continue
                    set value [expr {1000.0 * $slack}]
                    if {![dict exists $figures $check $pin] || $value < [dict get $figures $check $pin]} {
                        dict set figures $check $pin $value
                    }
                }
            }
        }
    }
    close $channel
    return $figures
}

# Check each timing model in a wrapper against the sign-off figures
# The model carries the nominal delays of its corner, because
# write_timing_model takes off the derates, and one clock-to-output time,
# the late one. It also has no clock reconvergence credit between the
# block's registers and the reference pins of its budgets. A port's slack
# in the wrapper may therefore differ from sign-off by 5% of the clock and
# data delays behind it plus the spread of its clock-to-output, up to
# 101 ps at SS on the database of the 40551fb pass, so the check allows
# 120 ps. A port that misses in sign-off must miss in the wrapper too.
set tolerance 120.0

# Leave out orx_rst_n setup, whose path into the core_clk reset
# synchronizer the block bounds without clock latency. The model holds the
# core_clk latency inside its setup arc, where the wrapper's bound cannot
# take it off, so the wrapper gives about that latency more slack.
set not_compared {{orx_rst_n setup}}
note "liberty: not held against sign-off: [join $not_compared {, }]"
set start [clock seconds]
foreach mode $modes {
    foreach corner {slow typical fast} {
        set suffix [dict get $corner_suffix $corner]
        set model ${design}_${mode}_$suffix

        # Check that the model was written at its own corner
        if {[catch {open $views/$model.lib} channel]} {
            fault "$model.lib cannot be read: $channel"
            continue
        }
        set header [read $channel 4000]
        close $channel
        set expected_voltage [dict get {SS 0.63 TT 0.7 FF 0.77} $suffix]
        set voltage missing
        regexp {nom_voltage\s*:\s*([0-9.]+);} $header -> voltage
        if {![string is double -strict $voltage] || $voltage != $expected_voltage} {
            fault "$model.lib is not of its corner: nominal voltage $voltage, $expected_voltage expected"
        }
        if {![regexp "in mode $mode at corner $suffix" $header]} {
            fault "$model.lib does not name mode $mode and corner $suffix in its comment"
        }

        if {[catch {signoff_figures $mode $suffix} figures]} {
            fault "$model: $figures"
            continue
        }
        set references [dict get $figures reference]
        if {![dict exists $references core_clk] || ![dict exists $references orx_clk]} {
            fault "$model: sign-off gives no core_clk or orx_clk reference"
            continue
        }
        set lines [run_logged wrapper_$model env CHECK_VIEWS_PART=wrapper CHECK_VIEWS_MODE=$mode CHECK_VIEWS_CORNER=$corner \
            CHECK_VIEWS_LIBERTY=[corner_liberty $corner] \
            CHECK_VIEWS_CORE_REFERENCE=[dict get $references core_clk] CHECK_VIEWS_ORX_REFERENCE=[dict get $references orx_clk] \
            VIEWS_DIR=$views sta -no_splash -exit $this_script]
        foreach line $lines {
            if {[regexp {^(Warning|Error)} $line]} {
                fault "$model wrapper: $line"
            }
        }

        # Hold every port that sign-off reports against the wrapper
        set wrapper [dict create]
        foreach line [lsearch -all -inline -glob $lines "wrapper_port *"] {
            lassign $line - port setup hold
            dict set wrapper $port [dict create setup $setup hold $hold]
        }
        if {[dict size $wrapper] == 0} {
            fault "$model: the wrapper session reported no port"
            continue
        }
        set compared 0
        set worst_difference 0.0
        set worst_port ""
        foreach check {setup hold} {
            dict for {port reference} [dict get $figures $check] {
                if {[list $port $check] in $not_compared} continue
                if {![dict exists $wrapper $port]} {
                    fault "$model: sign-off times port $port, which the wrapper does not have"
                    continue
                }
                set slack [dict get $wrapper $port $check]
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    fault [format "%s: %s has no %s path in the wrapper, sign-off gives %.1f ps" $model $port $check $reference]
                    continue
                }
                incr compared
                set difference [expr {$slack - $reference}]
                if {abs($difference) > abs($worst_difference)} {
                    set worst_difference $difference
                    set worst_port "$port $check"
                }
                if {abs($difference) > $tolerance} {
                    fault [format "%s: %s %s slack %.1f ps in the wrapper, %.1f ps in sign-off" $model $port $check $slack $reference]
                } elseif {$reference < 0 && $slack >= 0} {
                    fault [format "%s: %s %s misses by %.1f ps in sign-off and passes in the wrapper (%.1f ps)" \
                        $model $port $check $reference $slack]
                }
            }
        }
        note [format "%s: %d port slacks held against sign-off, largest difference %.1f ps (%s)" \
            $model $compared $worst_difference $worst_port]
    }
}
note "liberty: checked in [expr {[clock seconds] - $start}] s"

# Read each mode's constraints on the netlist
set start [clock seconds]
foreach mode {f1 f2 shift} {
    set lines [run_logged constraints_$mode env CHECK_VIEWS_PART=constraints CHECK_VIEWS_MODE=$mode VIEWS_DIR=$views \
        CHECK_VIEWS_LIBERTY=[corner_liberty slow] \
        sta -no_splash -exit $this_script]
    foreach line $lines {
        if {[regexp {^(Warning|Error)} $line]} {
            fault "constraints of $mode on the netlist: $line"
        }
    }
    set clocks [lsort [lmap line [lsearch -all -inline -glob $lines "constraints_clock *"] {lindex $line 1}]]
    set expected_clocks [dict get {f1 {core_clk orx_clk ref_clk ref_clk_out} f2 {core_clk orx_clk ref_clk ref_clk_out} shift scan_clk} $mode]
    if {$clocks ne $expected_clocks} {
        fault "constraints of $mode on the netlist define the clocks {$clocks}, not {$expected_clocks}"
    } else {
        note "constraints: $mode reads on $design.v with clocks $clocks"
    }
}
note "constraints: checked in [expr {[clock seconds] - $start}] s"

if {$faults > 0} {
    puts "check_views: FAIL, $faults faults"
    exit 1
}
puts "check_views: PASS"
