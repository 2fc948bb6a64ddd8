# Vitreous-DPD, scan hops between functional clocks
#
# A scan chain passes from one of the core_clk, ref_clk and orx_clk trees to
# another only through a lockup latch (scan_lockup_*), which is clocked by
# the launching flop's clock and drives the SI pin of a flop on the next
# tree. An SDFH flop reads SI only while scan_en is 1, and then the test
# muxes put scan_clk on every tree, so a hop is a real path in shift mode
# alone, where it is timed against scan_clk. In F1, F2 and the
# implementation each hop therefore keeps a bound of one period of its
# launching clock without clock latency, which covers half a period to the
# latch opening plus the latch and the wire, and has no hold check. Every
# command runs from one latch's launching clock to exactly the SI pins that
# the latch drives, which are on another tree, so no path inside one clock
# is excepted and no other crossing between the two clocks is touched.
#
# The file is read after the mode's own constraints. It does nothing before
# the chains are stitched, since there is no lockup latch then.

# Find the tree that clocks a pin
# Walk back through clock buffers and clock gates to the tree's test mux
# (u_clock_reset.u_core_test_mux.u_mux and so on). This reads the netlist
# alone, so it gives the same answer before and after the tree is built and
# whichever clocks the session has created.
proc scan_hop_tree {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {u_(core|ref|orx)_test_mux\.u_mux$} [get_full_name $cell] -> tree]} {
            return $tree
        }
        set gate_clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]] && [llength $gate_clock] == 1} {
            set pin $gate_clock
        } elseif {[llength $inputs] == 1} {
            set pin $inputs
        } else {
            return ""
        }
    }
    return ""
}

# Bound each tree's hops
# ref_clk is a generated clock and has no period yet when this file is
# read, so its hops get the longer ref_clk period, that of F2 (four core_clk
# periods). The implementation's ref_clk_f2 launches on the same tree and
# gets the same commands. It is absent while the tree is built, hence
# -quiet.
set scan_hop_period [get_property [get_clocks core_clk] period]
set scan_hop_launch [dict create \
    core [list [get_clocks core_clk] $scan_hop_period] \
    ref [list [get_clocks -quiet {ref_clk ref_clk_f2}] [expr {4 * $scan_hop_period}]] \
    orx [list [get_clocks orx_clk] [get_property [get_clocks orx_clk] period]]]

foreach scan_lockup [get_cells -quiet scan_lockup_*] {
    set lockup_name [get_full_name $scan_lockup]
    set lockup_tree [scan_hop_tree [get_pins $lockup_name/CLK]]
    set scan_inputs [get_fanout -from [get_pins $lockup_name/Q] -flat -endpoints_only]
    if {$lockup_tree eq "" || ![llength $scan_inputs]} {
        error "scan hop: $lockup_name has no clock tree or drives no SI pin"
    }
    lassign [dict get $scan_hop_launch $lockup_tree] launch_clock hop_bound

    # Name no -through on the latch output. A path search (find_timing_paths)
    # with -from a clock and -through a latch output finds no path in
    # OpenSTA, although an exception of that form holds, so such a command
    # cannot be shown to cover its hop. Every path into these SI pins leaves
    # the latch output anyway.

    # Bound the hop to its launching period, since only shift data crosses here
    set_max_delay $hop_bound -ignore_clock_latency -from $launch_clock -to $scan_inputs
    # Drop the hop's hold check, since no functional edge captures shift data
    set_false_path -hold -from $launch_clock -to $scan_inputs
}
