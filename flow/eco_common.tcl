# Liberty for the ECO sessions, sourced after common.tcl
#
# The kit's clock gates have clock arcs with the condition
# "(ENA) + (!ENA * SE)". With ENA or SE held at 1 by case analysis, as
# scan_en is in the shift mode, OpenSTA then passes no rising edge through
# the gate and leaves every register behind it untimed, where sign-off
# times them. The ECO sessions read run-time copies of the sequential
# Liberty without those conditions, written under build/eco_liberty; the
# kit's files are not changed.

rename corner_liberty kit_corner_liberty
proc corner_liberty {corner} {
    global project
    set directory $project/build/eco_liberty
    file mkdir $directory
    set files {}
    foreach file [kit_corner_liberty $corner] {
        if {![regexp {_SEQ_} [file tail $file]]} {
            lappend files $file
            continue
        }
        set copy $directory/[file tail $file]
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set removed 0
        foreach line $lines {
            if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
                incr removed
            } else {
                lappend kept $line
            }
        }
        if {$removed == 0} {
            error "eco_common: [file tail $file] has no clock-gate arc condition to remove"
        }
        set channel [open $copy.tmp w]
        puts -nonewline $channel [join $kept \n]
        close $channel
        file rename -force $copy.tmp $copy
        puts "eco_common: [file tail $file] read without $removed clock-gate arc conditions"
        lappend files $copy
    }
    return $files
}
