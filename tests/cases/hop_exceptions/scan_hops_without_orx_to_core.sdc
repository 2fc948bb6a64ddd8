# Bad input for scripts/check_hop_exceptions.tcl, written from
# constraints/vitreous_dpd_scan_hops.sdc by leaving out the two commands of
# the hop from orx_clk to core_clk. The check must fail on the pair
# orx_clk>core_clk.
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
# functional path. Each exception below runs between two different clocks;
# no path inside one clock is excepted.

# Each hop keeps a bound of one period of its launching clock, without clock
# latency, and has no hold check, since no functional clock edge captures
# shift data. The lockup latch opens on the low phase of the launching
# clock, so a hop arrives half a launching period after the edge, plus the
# latch and the wire: a full launching period bounds it. The chains have
# hops from core_clk to ref_clk, from core_clk to orx_clk, from ref_clk to
# core_clk and from orx_clk to core_clk (two each); no chain passes between
# ref_clk and orx_clk, so those pairs get no command.
# The implementation constraints have a second divided clock, ref_clk_f2,
# which gets the same commands as ref_clk.

set scan_lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $scan_lockups]} {
    set core_group [get_clocks core_clk]
    set core_hop_period [get_property $core_group period]
    set ref_group [get_clocks -quiet {ref_clk ref_clk_f2}]
    set orx_group [get_clocks orx_clk]

    # Hop from core_clk to ref_clk, read only in shift
    set_max_delay $core_hop_period -ignore_clock_latency -from $core_group -through $scan_lockups -to $ref_group
    # Hop from core_clk to ref_clk has no functional hold check
    set_false_path -hold -from $core_group -through $scan_lockups -to $ref_group

    # Hop from core_clk to orx_clk, read only in shift
    set_max_delay $core_hop_period -ignore_clock_latency -from $core_group -through $scan_lockups -to $orx_group
    # Hop from core_clk to orx_clk has no functional hold check
    set_false_path -hold -from $core_group -through $scan_lockups -to $orx_group

    set orx_hop_period [get_property $orx_group period]

    # A generated clock has no period yet when this file is read, so the hops
    # that ref_clk launches get its longer period, that of F2, four core_clk
    # periods
    set ref_hop_period [expr {4 * $core_hop_period}]
    # Hop from ref_clk to core_clk, read only in shift
    set_max_delay $ref_hop_period -ignore_clock_latency -from $ref_group -through $scan_lockups -to $core_group
    # Hop from ref_clk to core_clk has no functional hold check
    set_false_path -hold -from $ref_group -through $scan_lockups -to $core_group
}
