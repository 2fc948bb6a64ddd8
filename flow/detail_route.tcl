# Detailed route

source [file dirname [info script]]/common.tcl
# Ten threads: at 12 the router held up to 42 GB of the machine's 47, and
# its memory grows with the thread count; ten leave room for the netlist
# simulations that run beside it
set_thread_count 10
open_stage global_route
file mkdir $project/build/detail_route

# Route on the global route's guides, within the layers that open_stage sets
set drc_report $project/build/detail_route/drc.rpt
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1

# Count the remaining violations
set violations 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "detailed route: $violations violations left"

# Keep a database with violations, which the sign-off routing check lists
save_stage detail_route
