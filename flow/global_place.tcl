# Global placement

source [file dirname [info script]]/common.tcl
open_stage scan
read_constraints

# Place at 60% target density, the zones' local limit
global_placement -density 0.60

# Move the core reset synchronizer to the register that closes the stream
# ports. The synchronizer output and port_enable_registered meet in the
# gate that drives s_axis_tready and m_axis_tvalid, which the placer puts
# beside that register at the west edge, while it leaves the synchronizer
# in the middle of the die beside core_reset, about 115 um away. That wire
# made the late clock-to-output of s_axis_tready 165 ps longer than its
# early one at SS, and the timing views, which carry the late time only,
# then gave that port's hold 123 ps more slack than sign-off (the check of
# scripts/check_views.tcl allows 120). Both stages move, so that the
# first stage still feeds the second alone and from beside it. The
# detailed placement below legalizes them.
set block [ord::get_db_block]
set enable_register {}
set sync_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_clock_reset.port_enable_registered*} $name]} {
        lappend enable_register $inst
    } elseif {[string match {u_clock_reset.u_core_reset_sync.u_sync.sync_[01]*} $name]} {
        lappend sync_stages $inst
    }
}
if {[llength $enable_register] != 1 || [llength $sync_stages] != 2} {
    error "global_place: found [llength $enable_register] port enable registers and [llength $sync_stages] core reset synchronizer stages, not 1 and 2"
}
lassign [[lindex $enable_register 0] getLocation] x y
foreach inst $sync_stages {
    lassign [$inst getLocation] from_x from_y
    $inst setLocation $x $y
    puts [format "global_place: %s moved from (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
              [expr {$from_x / 1000.0}] [expr {$from_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Legalize, because the placer leaves a few cells in the notch, which has no
# rows, and the floorplan checks read this database
detailed_placement
check_placement
foreach inst $sync_stages {
    lassign [$inst getLocation] x y
    puts [format "global_place: %s legalized at (%.2f, %.2f) um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

save_stage global_place
