# ECO on the routed database, second part: route the nets that
# flow/eco.tcl touched, on its global-route guides, then extract and report
# the timing. The router has the session to itself: beside the timer and
# the extracted wires of the repair it reached 49 GB in its first iteration.
# Its one run so far read the guides of every net and routed the whole
# block again, reaching 47 GB a third of the way through its first
# iteration, and was stopped (runs/scan_leg_pass.rst).

source [file dirname [info script]]/common.tcl
# Twelve threads, with nothing else of size beside it, as in detailed route
set_thread_count 12
set flow_corners {slow fast}
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_dir $project/build/$eco_stage
file mkdir $eco_dir

open_stage ${eco_stage}_repair

set drc_report $eco_dir/drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set violations 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "eco: $violations routing violations left"
save_stage $eco_stage

# Timing on the extracted wires, with the constraints of the repair
set clock_tree_built 1
read_constraints
read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/after.spef
foreach corner $flow_corners {
    read_spef -corner $corner $eco_dir/after.spef
}
puts "eco: after repair and routing (extracted)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
