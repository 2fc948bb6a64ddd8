# Vitreous-DPD, scan hops between functional clocks
#
# Read after the mode's own file in F1, F2 and the implementation. It has an
# effect only once the chains are stitched, since before that there is no
# lockup latch.
#
# A scan chain passes between the core_clk, ref_clk and orx_clk trees only
# through a lockup latch (scan_lockup_*), clocked by the launching flop's
# clock, whose output drives the SI pin of a flop on the next tree. An SDFH
# flop reads SI only while scan_en is 1, and then the test muxes put
# scan_clk on every tree, so these hops are timed in shift mode against
# scan_clk. While the functional clocks run, scan_en is 0 and an SI pin
# changes no state, so no hop from one functional clock to another is a
# path. Each exception below runs between two different clocks; no path
# inside one clock is excepted.

set scan_lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $scan_lockups]} {
    set functional_groups [list \
        [get_clocks core_clk] \
        [get_clocks -quiet {ref_clk ref_clk_f2}] \
        [get_clocks orx_clk]]
    foreach launch $functional_groups {
        foreach capture $functional_groups {
            if {$launch ne $capture && [llength $launch] && [llength $capture]} {
                # A hop through a lockup latch between two functional clocks carries shift data only
                set_false_path -from $launch -through $scan_lockups -to $capture
            }
        }
    }
}
