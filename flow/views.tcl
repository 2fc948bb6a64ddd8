# Hand-off views of the final database: parasitics (SPEF), abstract (LEF)
# and timing models (Liberty) for each functional mode and corner

source [file dirname [info script]]/common.tcl
set_thread_count 4
set views $project/build/views
file mkdir $views

# One timing model in a session of its own, for one mode and one corner.
# With several corners loaded, a model can take the slow corner's
# clock-to-output at the fast one, which would hide hold misses at the top.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set flow_corners [list $::env(VIEW_CORNER)]
    read_libraries
    read_db $project/build/final/$design.odb
    read_spef $views/$design.spef
    set clock_tree_built 1
    read_sdc $project/constraints/${design}_$mode.sdc
    read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc
    set_propagated_clock [all_clocks]

    # The model gives the block's own delays: the source latency and the
    # driving cell at the ports are the integrating design's
    set_clock_latency -source 0 [all_clocks]
    set_drive 0 [all_inputs]
    write_timing_model -library_name ${design}_${mode}_$::env(VIEW_CORNER) \
        $views/${design}_${mode}_$::env(VIEW_CORNER).lib
    puts "views: wrote build/views/${design}_${mode}_$::env(VIEW_CORNER).lib"
    exit
}

open_stage final

# Extract with the platform's single OpenRCX model and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
if {![file exists $views/$design.spef] || [file size $views/$design.spef] == 0} {
    error "views: extraction wrote no SPEF"
}
puts "views: wrote build/views/$design.spef"

# Abstract for placement at the top
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote build/views/$design.lef"

# Constraints by mode, as sign-off reads them
foreach mode {f1 f2 shift} {
    file copy -force $project/constraints/${design}_$mode.sdc $views/
}
file copy -force $project/constraints/vitreous_dpd_scan_hops.sdc $views/
file copy -force $project/build/final/$design.v $views/$design.v
file copy -force $project/build/final/$design.gds $views/$design.gds

# A timing model for each functional mode and corner, each in its own session
foreach mode {f1 f2} {
    foreach corner {slow fast} {
        exec env VIEW_MODE=$mode VIEW_CORNER=$corner \
            openroad -no_init -exit [file normalize [info script]] >@ stdout 2>@ stderr
    }
}
