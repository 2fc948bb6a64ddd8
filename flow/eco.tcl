# ECO repair on the routed database

source [file dirname [info script]]/common.tcl
set_thread_count 8
set flow_corners {slow fast}
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_dir $project/build/${eco_stage}_repair
file mkdir $eco_dir

open_stage detail_route
set block [ord::get_db_block]
# The global route stage's layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set clock_tree_built 1
read_constraints
read_sdc $project/constraints/vitreous_dpd_scan_hops.sdc

# Extract the routed wires with the platform's OpenRCX model and give the
# same parasitics to both corners
define_process_corner -ext_model_index 0 X
proc extract_wires {label} {
    global eco_dir platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/$label.spef
    foreach corner $::flow_corners {
        read_spef -corner $corner $eco_dir/$label.spef
    }
}

proc report_progress {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
}

# Set the router's own wires aside and extract copies of them. OpenRCX
# orders every wire that it reads, and an ordered wire has lost the
# router's patches and line-end extensions, so the detailed router would
# read it back with violations everywhere (34,740 in one 20 um window).
set router_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $wire detach
    [odb::dbWire_create $net] append $wire
    dict set router_wires [$net getName] $wire
}

extract_wires before
report_progress "before repair (extracted)"

# Open the incremental global route before any edit, so that it sees the
# nets of the scan leg and the swapped flops as well as those of repair
global_route -start_incremental

# Note each instance's footprint and place before the repair. The three
# threshold flavors of a cell have the same pins and obstructions on every
# routing and cut layer, so a change of flavor alone keeps the cell's wires.
proc footprint {inst} {
    regsub {_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint $inst] [$inst getLocation]]
}
set pin_counts [dict create]
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Lengthen the scan_clk leg into the ref_clk test mux by five more LVT
# BUFx2. In shift, ref_clk_out leaves the ref_clk tree two buffers below its
# test mux and must not change before the mean scan_clk arrival at the
# registers; with the clock tree stage's 13 buffers a placement probe still
# read -7.4 ps of output hold at the slow corner and -31.0 ps at the fast
# one. Five buffers add about 110 ps slow and 60 ps fast, of which the ref_clk
# registers' share of the mean takes back a little. The functional legs
# and the orx_clk leg are untouched.
set extra_ref_leg_stages 5
set leg_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ref_mux [$block findInst u_clock_reset.u_ref_test_mux.u_mux]
set ref_scan_pin [$ref_mux findITerm A2]
set leg_net [$ref_scan_pin getNet]
if {$leg_net eq "NULL" || ![string match scan_leg_ref_* [$leg_net getName]]} {
    error "eco: [$ref_mux getName]/A2 is not on the scan_clk leg"
}
lassign [$ref_mux getLocation] mux_x mux_y
$ref_scan_pin disconnect
for {set stage 0} {$stage < $extra_ref_leg_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $leg_master eco_scan_leg_ref_$stage]
    set output [odb::dbNet_create $block eco_scan_leg_ref_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $leg_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    set leg_net $output
}
$ref_scan_pin connect $leg_net
puts "eco: scan_clk reaches [$ref_mux getName] through $extra_ref_leg_stages more BUFx2_ASAP7_75t_L"

# Upsize the single-strength scan flops that start a failing setup path.
# Sign-off's worst paths start at the boundary units' SDFHx1 operand flops,
# whose QN drives about 18 fF with 229 ps of slew at the slow corner; the
# flow's repair left many of them at SDFHx1. Each goes to
# SDFHx2 of its own threshold flavor (same pins, QN only).
# The cells are collected first and swapped after the loop over the paths.
set upsize [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0.0] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cell] != 1} {
        continue
    }
    if {[regexp {^SDFHx1_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict set upsize [get_full_name $cell] [list $cell SDFHx2_ASAP7_75t_$flavor]
    }
}
set upsized 0
dict for {name entry} $upsize {
    lassign $entry cell target
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $target]
    incr upsized
}
puts "eco: $upsized SDFHx1 path start flops upsized to SDFHx2"
report_progress "after the leg and the flops (extracted wires, new nets unextracted)"

# Repair slew with a margin, then setup and hold, on the extracted wires.
# The same cells as at global route are allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1_* ICG* DFFHQx4*}
set_placement_padding -global -left 0 -right 0
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Legalize only the new and resized cells: every other cell is locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && \
            [lindex [dict get $before $name] 0] eq [footprint $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized instances, changes of flavor alone not counted"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Remove the wires of every net on a new, resized or moved instance, so that
# the router lays them again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [footprint $inst] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets whose pins were all on unchanged instances but which repair split,
# joined or cloned also lose their wires
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && ([$net getWire] eq "NULL" || ![dict exists $pin_counts $name] || \
            [dict get $pin_counts $name] != $pins)} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# Give every untouched net the router's wire back. The incremental global
# route removes the wires of each net that it routes again, which includes
# the nets of cells that changed flavor only.
set restored 0
dict for {name wire} $router_wires {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        $net setWireOrdered 0
        incr restored
    } else {
        odb::dbWire_destroy $wire
    }
}
puts "eco: router wires restored on $restored nets"

report_design_area

# Route in a session of its own (flow/eco_route.tcl), without the timer and
# the extracted wires of this one
save_stage ${eco_stage}_repair
