# Bad case of scripts/check_floorplan.tcl: a copy of a stitched database in
# which one scan flop's SI is moved back onto its own D net, as before the
# stitch. The chain through that flop then no longer reaches its scan_in
# port, and the check must fail its chain line. Written by this script from
# CASE_ODB to CASE_OUT (make check-floorplan-bad).
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set inst NULL
foreach candidate [$block getInsts] {
    if {[string match {u_array_1.u_boundary.newton_y_copy_3*} [$candidate getName]]} {
        set inst $candidate
        break
    }
}
if {$inst eq "NULL"} {
    error "si_on_own_d: no newton_y_copy_3 flop in $::env(CASE_ODB)"
}
set si [$inst findITerm SI]
if {[$si getNet] eq [[$inst findITerm D] getNet]} {
    error "si_on_own_d: [$inst getName] already has SI on its D net"
}
$si disconnect
$si connect [[$inst findITerm D] getNet]
puts "si_on_own_d: SI of [$inst getName] moved to its D net"
write_db $::env(CASE_OUT)
