# ECO on the routed database, first part: setup repair at the slow corner
# by cell sizing alone, on the routed wires' own extraction. Cells on the
# failing paths take a larger drive of the same function; nothing is
# inserted, removed or swapped to another flavor here. The resized cells
# are legalized with every other cell locked, and the incremental global
# route gives their nets new guides. flow/eco.tcl then adds its hold
# buffers on this database, and flow/eco_route.tcl routes the whole block
# again from the guides, since a resized cell's pins lie elsewhere.
#
# Threshold-flavor swaps keep every wire, so they follow the routing
# (flow/eco_vt.tcl). On the routed database of the layout at b55d5a3,
# sizing took setup at SS from -44.6 to -16.2 ps before any swap (310
# cells, 3.6 um largest move), where the swaps alone had stopped at
# -9.97 ps with every cell of the worst path SLVT.
#
# ECO_SIZE_DB and ECO_SIZE_OUT let a probe read another routed database;
# such a probe writes its reports there and no database.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count 8
# Setup is read in mode F1 at the slow corner alone, as sign-off reads it
# (core_clk has the same period in F2)
set flow_corners {slow}
set probe [info exists ::env(ECO_SIZE_DB)]
if {$probe} {
    set eco_dir [file normalize $::env(ECO_SIZE_OUT)]
    read_libraries
    read_db $::env(ECO_SIZE_DB)
    source $::platform/setRC.tcl
    set source_db $::env(ECO_SIZE_DB)
} else {
    set eco_dir $project/build/eco_size
    open_stage detail_route
    set source_db $project/build/detail_route/$design.odb
}
file mkdir $eco_dir
set block [ord::get_db_block]
# The global route stage's layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The routed wires' parasitics. Where cells are resized, every wire is laid
# again by flow/eco_route.tcl, so OpenRCX may order them here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/before.spef
read_spef $eco_dir/before.spef
set clock_tree_built 1
read_sdc $project/constraints/vitreous_dpd_f1.sdc
read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc
# The cells that the other stages may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1_* ICG* DFFHQx4*}

puts "eco_size: before (extracted, F1 at SS)"
report_worst_slack -max
report_tns -max

# Setup target in ps, above sign-off's 0, since the nets of the resized
# cells are routed again and flow/eco.tcl may add hold buffers
set setup_margin 15.0
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 300 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose
puts "eco_size: repair_timing in [expr {[clock seconds] - $start}] s"

# Only sizes may change here
set resized {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    incr count
    if {![dict exists $masters $name]} {
        error "eco_size: repair_timing added $name ([[$inst getMaster] getName]), which this stage does not allow"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] ne $master} {
        lappend resized $inst
        puts "eco_size: $name [dict get $masters $name] -> $master"
    }
}
if {$count != [dict size $masters]} {
    error "eco_size: repair_timing removed [expr {[dict size $masters] - $count}] cells"
}
puts "eco_size: [llength $resized] cells resized"
puts "eco_size: after (resized nets on their old parasitics)"
report_worst_slack -max
report_tns -max
report_worst_slack -min

if {[llength $resized] == 0} {
    # Nothing changed: the detailed-route database goes on byte for byte,
    # since the extraction above has reordered the wires in this session
    if {!$probe} {
        file copy -force $source_db $eco_dir/$design.odb
    }
    set channel [open $eco_dir/resized.txt w]
    puts $channel 0
    close $channel
    puts "eco_size: nothing resized; the detailed-route database copied unchanged"
    exit
}

# Legalize the resized cells only: every other cell is locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set origins [dict create]
foreach inst $resized {
    dict set origins [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set largest 0.0
foreach inst $resized {
    lassign [dict get $origins [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set largest [expr {max($largest, (abs($x - $x0) + abs($y - $y0)) / 1000.0)}]
}
puts [format "eco_size: largest move of a resized cell %.2f um" $largest]

# Guides for the nets of the resized cells
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
report_design_area
set channel [open $eco_dir/resized.txt w]
puts $channel [llength $resized]
close $channel
if {$probe} {
    puts "eco_size: probe, no database written"
    exit
}
save_stage eco_size
