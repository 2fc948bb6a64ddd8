# Hand-off views

source [file dirname [info script]]/common.tcl
set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}
set odb [setting VIEWS_ODB $project/build/final/$design.odb]
set gds [setting VIEWS_GDS [file rootname $odb].gds]
set views [setting VIEWS_DIR $project/build/views]
set corner_suffix {slow SS typical TT fast FF}

# Name the ports that are timed against the forwarded ref_clk_out pin
set tap_pattern {ref_tap_data* ref_tap_valid}
set select_pattern {tap_sel*}

# Write the timing model of one mode at one corner
# Each model is written in a session that has loaded only its own corner.
# With several corners loaded, the fast model takes the slow clock-to-output
# times, which hides hold misses at the top.
proc port_slack {port property} {
    set slack [get_property $port $property]
    if {abs($slack) > 1e6} {
        error "views: $::name has no $property path at [get_full_name $port]"
    }
    return $slack
}
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set suffix [dict get $corner_suffix $corner]
    set name ${design}_${mode}_$suffix
    set spef $views/${design}_$suffix.spef
    set flow_corners [list $corner]
    read_libraries
    read_db $odb
    read_spef $spef
    set clock_tree_built 1

    # Read the mode's constraints without set_driving_cell, because
    # write_timing_model counts the driver of the clock port into every arc
    set channel [open $project/constraints/${design}_$mode.sdc]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driv(e|ing_cell)\s} $line]} {
            if {[string index $line end] eq "\\"} {
                error "views: a continued port driver command in ${design}_$mode.sdc cannot be left out"
            }
            puts "views: $name leaves out: $line"
            continue
        }
        lappend lines $line
    }
    close $channel
    set channel [file tempfile constraints ${design}_$mode.sdc]
    puts $channel [join $lines \n]
    close $channel
    read_sdc $constraints
    file delete $constraints
    read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc

    set start [clock seconds]
    set channel [file tempfile model $name.lib]
    close $channel
    write_timing_model -library_name $name -cell_name $design $model
    puts "views: $name model in [expr {[clock seconds] - $start}] s"

    # Measure the ref_clk_out interface
    # write_timing_model makes arcs only to clocks that are defined on
    # ports, so the tap and select ports, whose registers run on the
    # divided ref_clk, get none. Their arcs are taken here relative to the
    # ref_clk_out pin, as the budgets count them. Derates and uncertainty
    # are taken off as write_timing_model does, and port delays are zero,
    # so each slack gives the arc directly. The SPEF is read again because
    # the timer keeps the reduced nets it made before the SDC set the port
    # loads, and the output arcs hold at the SDC's port load.
    set start [clock seconds]
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    set tap_ports [get_ports $tap_pattern]
    set select_ports [get_ports $select_pattern]
    set_input_delay 0 -clock ref_clk_out $tap_ports
    set_output_delay 0 -clock ref_clk_out $select_ports
    read_spef $spef
    set ref_period [get_property [get_clocks ref_clk_out] period]

    # Take the setup and hold of each tap input at the ref_clk_out pin
    set arcs [dict create]
    foreach port $tap_ports {
        set setup_rise [expr {$ref_period - [port_slack $port slack_max_rise]}]
        set setup_fall [expr {$ref_period - [port_slack $port slack_max_fall]}]
        set hold_rise [expr {-[port_slack $port slack_min_rise]}]
        set hold_fall [expr {-[port_slack $port slack_min_fall]}]
        dict set arcs [get_full_name $port] [list \
            [list ref_clk_out setup_rising constraint $setup_rise $setup_fall] \
            [list ref_clk_out hold_rising constraint $hold_rise $hold_fall]]
    }

    # Take the clock to output of each select bit after the ref_clk_out
    # pin, from its late path as write_timing_model does
    foreach port $select_ports {
        set rise [expr {$ref_period - [port_slack $port slack_max_rise]}]
        set fall [expr {$ref_period - [port_slack $port slack_max_fall]}]
        set slew_rise [get_property $port slew_max_rise]
        set slew_fall [get_property $port slew_max_fall]
        dict set arcs [get_full_name $port] [list \
            [list ref_clk_out rising_edge delay $rise $fall $slew_rise $slew_fall]]
    }

    # Take the latency of each ref_clk_out edge at its pin, so that the top
    # can derive the forwarded clock from core_clk through the model
    set_output_delay 0 -clock ref_clk_out -clock_fall -add_delay $select_ports
    set latency {}
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to [get_clocks ref_clk_out] -path_delay min]
        if {[llength $ends] == 0} {
            error "views: $name finds no path to the $edge edge of ref_clk_out"
        }
        lappend latency [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
    }
    set clock_port [get_ports ref_clk_out]
    dict set arcs ref_clk_out [list [list core_clk rising_edge delay {*}$latency \
        [get_property $clock_port slew_max_rise] [get_property $clock_port slew_max_fall]]]
    puts "views: $name ref_clk_out interface in [expr {[clock seconds] - $start}] s"

    # Write the model with the interface arcs in place of any that
    # write_timing_model gave those pins
    set channel [open $model]
    set text [read $channel]
    close $channel
    file delete $model
    set output {}
    set pin ""
    set depth 0
    set skip_depth -1
    set replaced 0
    foreach line [split [string trimright $text] \n] {
        set opening [regexp -all {\{} $line]
        set closing [regexp -all {\}} $line]
        if {[regexp {^\s*comment\s*:} $line]} {
            set line "  comment : \"$design in mode $mode at corner $suffix, written by flow/views.tcl;\
                tap and select arcs are relative to the ref_clk_out pin at the SDC's port load\";"
        }
        if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> found] && [dict exists $arcs $found]} {
            set pin $found
            set pin_depth $depth
        } elseif {$pin ne "" && $skip_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set skip_depth $depth
            incr replaced
        }
        set depth [expr {$depth + $opening - $closing}]
        if {$skip_depth >= 0} {
            if {$depth == $skip_depth} {
                set skip_depth -1
            }
            continue
        }
        if {$pin ne "" && $depth == $pin_depth} {
            foreach arc [dict get $arcs $pin] {
                lassign $arc related type kind rise fall slew_rise slew_fall
                lappend output "      timing() {" "        related_pin : \"$related\";" "        timing_type : $type;"
                if {$kind eq "constraint"} {
                    lappend output "        rise_constraint(scalar) {" [format {          values("%.5f");} $rise] "        }"
                    lappend output "        fall_constraint(scalar) {" [format {          values("%.5f");} $fall] "        }"
                } else {
                    foreach {group value} [list cell_rise $rise rise_transition $slew_rise cell_fall $fall fall_transition $slew_fall] {
                        lappend output "        $group\(scalar) {" [format {          values("%.5f");} $value] "        }"
                    }
                }
                lappend output "      }"
            }
            dict unset arcs $pin
            set pin ""
        }
        lappend output $line
    }
    if {[dict size $arcs] > 0} {
        error "views: $name has no pin for [dict keys $arcs]"
    }
    set channel [open $views/$name.lib w]
    puts $channel [join $output \n]
    close $channel
    puts "views: wrote $name.lib, $replaced arcs of write_timing_model replaced on the ref_clk_out interface"
    exit
}

# Clear the views of an earlier run, and nothing else of the folder
file mkdir $views
foreach stale [glob -nocomplain $views/${design}*] {
    file delete $stale
}
set written {}
proc step_done {start what} {
    puts "views: $what in [expr {[clock seconds] - $start}] s"
}

set start [clock seconds]
read_db $odb
set block [ord::get_db_block]
step_done $start "read $odb"

# Copy the GDS
set start [clock seconds]
file copy -force $gds $views/$design.gds
lappend written $design.gds
step_done $start "copied $design.gds"

# Write the netlists, with and without supply pins
# The fill and tap cells have no function and are left out, as in the
# final netlist.
set start [clock seconds]
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_pg.v
lappend written $design.v ${design}_pg.v
step_done $start "wrote $design.v and ${design}_pg.v"

# Write the abstract
# write_abstract_lef gives the pins, and the supply pins on M7, but
# obstructs the bounding box on every layer. Its obstructions are replaced
# with the L on M1 to M7, so the notch stays free for the receiver's
# decimator and M8 and M9 stay free over the block.
set start [clock seconds]
set channel [file tempfile abstract $design.lef]
close $channel
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel
file delete $abstract
set obstruction_start [lsearch -exact $lines "  OBS"]
if {$obstruction_start < 0} {
    error "views: write_abstract_lef wrote no obstructions"
}

# Cut the die polygon into one rectangle for each band between the
# heights of its vertices
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend vertices [list [$point getX] [$point getY]]
}
set heights [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
set rectangles {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach from $vertices to [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
        lassign $from x1 y1
        lassign $to x2 y2
        if {$x1 == $x2 && (($y1 < $middle && $middle < $y2) || ($y2 < $middle && $middle < $y1))} {
            lappend crossings $x1
        }
    }
    set crossings [lsort -integer $crossings]
    foreach {left right} $crossings {
        lappend rectangles [format "%g %g %g %g" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
            [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
    }
}
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstruction "    LAYER $layer ;"
    foreach rectangle $rectangles {
        lappend obstruction "      RECT $rectangle ;"
    }
}
lappend obstruction "  END" "END $design" "END LIBRARY"
set channel [open $views/$design.lef w]
puts $channel [join [concat [lrange $lines 0 [expr {$obstruction_start - 1}]] $obstruction] \n]
close $channel
lappend written $design.lef
step_done $start "wrote $design.lef, obstructions [join $rectangles {, }] on M1 to M7"

# Copy the constraints of each mode, as sign-off reads them
foreach file {vitreous_dpd_f1.sdc vitreous_dpd_f2.sdc vitreous_dpd_shift.sdc vitreous_dpd_scan_hops.sdc} {
    file copy -force $project/constraints/$file $views/$file
    lappend written $file
}
puts "views: copied the constraints of f1, f2 and shift and the scan hops"

# Extract the parasitics
# ASAP7 has one OpenRCX rule set, so the SS, TT and FF files carry the same
# parasitics, each under the name of its corner. The database holds the
# kit's via resistances, which the extraction takes.
set start [clock seconds]
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    file copy -force [file normalize $::env(VIEWS_SPEF)] $views/${design}_SS.spef
    step_done $start "copied $::env(VIEWS_SPEF) as ${design}_SS.spef"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_SS.spef
    step_done $start "extracted ${design}_SS.spef"
}
file copy -force $views/${design}_SS.spef $views/${design}_TT.spef
file copy -force $views/${design}_SS.spef $views/${design}_FF.spef
lappend written ${design}_SS.spef ${design}_TT.spef ${design}_FF.spef

# Write the timing model of each functional mode and corner, each in a
# session of its own. The six sessions run side by side, each with its
# output in a log of its own that is copied here once it ends; a session
# that exits with an error stops the stage. Each pipeline is opened for
# writing only because Tcl refuses to read one whose output goes to a file;
# closing it waits for the session and raises its exit status.
set start [clock seconds]
set sessions {}
foreach mode {f1 f2} {
    foreach corner {slow typical fast} {
        set name ${design}_${mode}_[dict get $corner_suffix $corner]
        set log $views/$name.log
        set channel [open "|env VIEW_MODE=$mode VIEW_CORNER=$corner\
            openroad -no_init -exit [file normalize [info script]] >& $log" w]
        lappend sessions [list $name $log $channel]
    }
}
set failed {}
foreach session $sessions {
    lassign $session name log channel
    set status [catch {close $channel} message]
    set text [read [set log_channel [open $log]]]
    close $log_channel
    file delete $log
    puts -nonewline $text
    if {$status} {
        puts "views: the session of $name.lib failed: $message"
        lappend failed $name
    } elseif {![file exists $views/$name.lib]} {
        puts "views: the session of $name.lib wrote nothing"
        lappend failed $name
    }
    lappend written $name.lib
}
if {[llength $failed] > 0} {
    error "views: [llength $failed] of [llength $sessions] model sessions failed: $failed"
}
step_done $start "[llength $sessions] model sessions side by side"

# List every view with its checksum, last, so that the list marks a whole
# set
cd $views
exec sha256sum {*}[lsort $written] > $design.sha256 2>@ stderr
puts "views: wrote $design.sha256 for [llength $written] views in $views"
