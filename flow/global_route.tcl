# Global route

source [file dirname [info script]]/common.tcl
set_thread_count 4
set flow_corners {slow fast}
open_stage clock_tree
set clock_tree_built 1
read_constraints
read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc
set_wire_rc -clock -layer M5
file mkdir $project/build/global_route

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route, and keep a failed run's database for the congestion map
pin_access
set congestion_report $project/build/global_route/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db $project/build/global_route/failed.odb
    error "global route failed, see $congestion_report: $message"
}

proc report_progress {label} {
    puts "global route: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

estimate_parasitics -global_routing
report_progress "after routing"

# Repair slew and capacitance with the routed wires, then setup and hold.
# Scan flops may be sized up as in the clock-tree stage. Slew and
# capacitance are repaired with a 20% margin: repair without one left 89
# pins up to 371 ps against the 320 ps limit once the routed wires were
# extracted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1_* ICG* DFFHQx4*}
set_placement_padding -global -left 0 -right 0
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $project/build/global_route/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Repair the worst endpoint for 30 iterations, the big misses that routed
# wires add, and leave the rest to the run record. The last-gasp pass is
# left out, as in the clock-tree stage, where it stopped OpenROAD 26Q2 with
# a journal assertion after the iterations.
repair_timing -setup -skip_pin_swap -skip_last_gasp -repair_tns 0 -max_iterations 30 -verbose
source $project/flow/hold_repair.tcl
repair_hold_by_class 15 3
source $project/flow/port_hold.tcl
repair_port_hold {{scan_in*} 70 {core_rst_n orx_rst_n s_axis_* m_axis_tready} 30}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $project/build/global_route/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_progress "after repair"
report_design_area

save_stage global_route

# Write the netlist early, since routing changes no connection and the
# netlist simulations take longer than detailed route
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $project/build/global_route/$design.v
