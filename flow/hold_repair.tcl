# Hold repair by path class

# SI pins of scan hops between two flops on one clock leaf
proc leaf_hop_pins {} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
        set scan_input [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $scan_input] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set source [get_cells -of_objects $driver]
        if {![string match SDFH* [get_property $source ref_name]]} continue
        set leaf [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
        set source_leaf [get_nets -of_objects [get_pins -of_objects $source -filter "lib_pin_name == CLK"]]
        if {[get_full_name $leaf] eq [get_full_name $source_leaf]} {
            lappend pins $scan_input
        }
    }
    return $pins
}

# Repair hold with the full margin on every path but the hops under one
# leaf, then with a small margin on all. Such a hop shares every clock cell
# and all but the last wire with its launching flop, so placement estimates
# time it as extraction does, and the full margin only buffered hops that
# were already safe. The false path lives in this session only and is taken
# off before the second repair, which judges every path.
proc repair_hold_by_class {margin leaf_margin} {
    set hops [leaf_hop_pins]
    puts "hold repair: [llength $hops] scan hops under one leaf get a $leaf_margin ps margin, every other path $margin ps"
    set_false_path -hold -to $hops
    repair_timing -hold -hold_margin $margin -verbose
    unset_path_exceptions -hold -to $hops
    repair_timing -hold -hold_margin $leaf_margin -verbose
}
