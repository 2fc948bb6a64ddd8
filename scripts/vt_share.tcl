# SLVT share of cells

set project [file normalize [file dirname [file normalize [info script]]]/..]
set database_file [expr {[info exists ::env(VT_ODB)] ? [file normalize $::env(VT_ODB)] : "$project/build/final/vitreous_dpd.odb"}]
set limit_percent 25.0

if {![file exists $database_file]} {
    puts "vt_share: FAIL, $database_file is missing"
    exit 1
}
read_db $database_file
puts "vt_share: $database_file"

# Count the logic cells by flavor, leaving out macros, taps and fill
set counts [dict create L 0 R 0 SL 0]
set unknown 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        puts "vt_share: $name has no flavor suffix"
        incr unknown
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0 || $unknown > 0} {
    puts "vt_share: FAIL, $total cells counted and $unknown not recognized"
    exit 1
}

foreach {flavor label} {L LVT R RVT SL SLVT} {
    puts [format "vt_share: %-4s %7d cells, %5.1f%%" $label [dict get $counts $flavor] \
        [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_percent} {
    puts [format "vt_share: FAIL, SLVT is %.1f%% of %d cells, above %.0f%%" $share $total $limit_percent]
    exit 1
}
puts [format "vt_share: PASS, SLVT is %.1f%% of %d cells, at most %.0f%%" $share $total $limit_percent]
