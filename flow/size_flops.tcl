# Size up scan flops that drive heavy loads
#
# Sourced by the clock tree and global route stages, with parasitics
# estimated. repair_timing there works on the worst endpoint for a bounded
# number of iterations, and left most boundary-unit operand flops at
# SDFHx1 however much they drive: at global route in the 40551fb pass,
# u_array_1.u_boundary.operand_x[16] drove its QN net with 226 ps of slew
# (setup slack -17.9 ps), and sign-off, extracted, read 255 ps of slew and
# 159 ps from CLK to QN at the start of the worst path (-45.8 ps). Each SDFHx1
# whose QN slew exceeds the threshold goes to SDFHx2 of its own threshold
# flavor, or to SDFHx4 beyond twice the threshold. SDFHx2 and SDFHx4 have
# the same function and pins; the detailed placement that follows in the
# calling stage legalizes the wider cells.
proc size_loaded_flops {threshold_ps} {
    set to_x2 0
    set to_x4 0
    set database [ord::get_db]
    set swaps {}
    foreach cell [get_cells -filter "ref_name =~ SDFHx1_*" *] {
        if {![regexp {^SDFHx1_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} continue
        set slew [get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max]
        if {![string is double -strict $slew]} {
            error "no QN slew for [get_full_name $cell]: $slew"
        }
        if {$slew > 2 * $threshold_ps} {
            lappend swaps [list $cell SDFHx4_ASAP7_75t_$flavor]
            incr to_x4
        } elseif {$slew > $threshold_ps} {
            lappend swaps [list $cell SDFHx2_ASAP7_75t_$flavor]
            incr to_x2
        }
    }
    foreach swap $swaps {
        lassign $swap cell master_name
        set inst [sta::sta_to_db_inst $cell]
        set master [$database findMaster $master_name]
        if {$master eq "NULL"} {
            error "no $master_name for [get_full_name $cell]"
        }
        $inst swapMaster $master
    }
    puts "size flops: QN slew over $threshold_ps ps, $to_x2 SDFHx1 to SDFHx2, $to_x4 to SDFHx4"
}
