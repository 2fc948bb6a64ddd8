# Hold repair of the paths from input ports

# Repair hold on the paths from some input ports with margins of their own.
# The port budgets count from the register whose clock arrival is nearest
# the mean, which the global route stage picks with both corners loaded and
# estimated wires, and sign-off with one corner and extracted wires. On the
# 77bc4db pass the hold slack at FF that sign-off read on the paths from the
# reset and stream ports was up to 21 ps below this stage's, and on the
# scan_in ports 48 ps and more below it (runs/port_hold.rst); the
# post-route ECO then had to route the whole block again for three buffers
# on scan_in[7]. The ports that sign-off times against ref_clk_out and
# orx_clk (ref_tap_*, orx_data, orx_valid) had over 60 ps at FF there and
# are left to the common margin, so that their interface arcs keep their
# values; scan_en and test_mode are constants in every sign-off mode.
#
# classes: a list of {port patterns} margin_ps pairs, repaired in turn, the
# larger margin first. Paths that registers, macros, clock inputs or ports
# of another class launch are set aside in this session only.
proc repair_port_hold {classes} {
    global macro_masters
    set launchers [all_registers]
    foreach master $macro_masters {
        set launchers [concat $launchers [get_cells -quiet -filter "ref_name == $master" *]]
    }
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $data_inputs} {
            lappend launchers $port
        }
    }
    set_false_path -hold -from $launchers
    foreach {patterns margin} $classes {
        set ports [get_ports $patterns]
        set others {}
        set names [lmap port $ports {get_full_name $port}]
        foreach name $data_inputs {
            if {$name ni $names} {
                lappend others [get_ports $name]
            }
        }
        puts "hold repair: paths from [llength $ports] ports ($patterns) get a $margin ps margin"
        set_false_path -hold -from $others
        repair_timing -hold -hold_margin $margin -verbose
        unset_path_exceptions -hold -from $others
    }
    unset_path_exceptions -hold -from $launchers
}
