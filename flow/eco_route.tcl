# ECO on the routed database, second part: detailed route of the whole
# block again, on the guides of build/eco_hold (the global route's for every
# net that the ECO left alone, the incremental global route's for the rest).
# Twelve threads with nothing else of size beside it, as in
# flow/detail_route.tcl.

source [file dirname [info script]]/common.tcl
set_thread_count 12
set eco_dir $project/build/eco_route
file mkdir $eco_dir

# Where flow/eco.tcl changed nothing, its database is the detailed-route
# one, whose wires its extraction read: both are copied, and nothing is
# routed again
set channel [open $project/build/eco_hold/edits.txt]
set edits [string trim [read $channel]]
close $channel
if {![string is integer -strict $edits]} {
    error "eco_route: build/eco_hold/edits.txt holds '$edits', not a count"
}
if {$edits == 0} {
    file copy -force $project/build/eco_hold/before.spef $eco_dir/$design.spef
    file copy -force $project/build/eco_hold/$design.odb $eco_dir/$design.odb
    puts "eco_route: flow/eco.tcl changed nothing; its database and extraction copied, nothing routed"
    exit
}
puts "eco_route: flow/eco.tcl inserted $edits cells; the whole block is routed again"
open_stage eco_hold
set block [ord::get_db_block]

set drc_report $eco_dir/drc.rpt
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1

set violations 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
set unrouted 0
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco_route: $violations violations left, $unrouted nets without wires"
save_stage eco_route

# Parasitics of the saved wires for flow/eco_vt.tcl. OpenRCX orders the
# wires that it reads, which is why the database is written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/$design.spef
puts "eco_route: wrote build/eco_route/$design.spef"
