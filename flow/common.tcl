# Session setup shared by the stages

set_thread_count 8

set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set design vitreous_dpd
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set threshold_flavors {LVT RVT SLVT}

# Signals stay within M1 to M7. M1 carries the cell pins, so the router
# starts at M2 as in the platform.
set signal_layers {M2 M7}

# Liberty of one corner, every flavor, plus the macros' typical views
proc corner_liberty {corner} {
    global platform threshold_flavors macro_masters
    set suffix [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach flavor $threshold_flavors {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_${date}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${suffix}_nldm_220123.lib
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    return $files
}

# Read the corners named in flow_corners, the slow one alone by default
proc read_libraries {} {
    source $::platform/liberty_suppressions.tcl
    set corners [expr {[info exists ::flow_corners] ? $::flow_corners : {slow}}]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
        }
    } else {
        foreach file [corner_liberty [lindex $corners 0]] { read_liberty $file }
    }
}

# Technology, cell and macro LEF
proc read_physical {} {
    global platform threshold_flavors macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $threshold_flavors {
        set tag [string map {VT {}} $flavor]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Open the database that the previous stage wrote
proc open_stage {stage} {
    global project design
    read_libraries
    read_db $project/build/$stage/$design.odb
    source $::platform/setRC.tcl
    set_routing_layers -signal [join $::signal_layers -]
}

# Read the implementation constraints
proc read_constraints {} {
    global project
    read_sdc $project/constraints/vitreous_dpd_impl.sdc
}

# Write the stage's database
proc save_stage {stage} {
    global project design
    file mkdir $project/build/$stage
    write_db $project/build/$stage/$design.odb
    puts "wrote build/$stage/$design.odb"
}

# Split located items {payload x y} into groups of at most size items,
# halving each group across its longer side
proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                [split_by_location [lrange $sorted $half end] $size]]
}

# Mean location of located items
proc centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}
