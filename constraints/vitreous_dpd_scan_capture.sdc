# Vitreous-DPD, scan capture in the implementation

# Scan capture (test_mode high, scan_en low) is not a sign-off mode. The
# implementation file leaves both free, so without this file the flow would
# repair hold for capture between the clock trees, where scan_clk reaches
# the core_clk, ref_clk and orx_clk trees at different times. A chained SDFH
# flop loads D only while SE, which scan_en drives, is low (Liberty next
# state (SE & SI) | (!SE & D)), so in shift no scan_clk edge samples its D
# pin. No hold is repaired into those D pins on scan_clk. The divider flops
# are left out of the chains and count in shift, so they keep their check.
# Read from the clock tree stage on, after the implementation file.
set capture_pins {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    if {[string match u_clock_reset.u_divider.* [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend capture_pins $pin
        }
    }
}
set_false_path -hold -from [get_clocks scan_clk] -to $capture_pins
