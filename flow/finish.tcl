# Fill and hand-off files

source [file dirname [info script]]/common.tcl
set_thread_count 4
open_stage eco_vt
set block [ord::get_db_block]
set final $project/build/final
file mkdir $final

# Fill the rows with filler cells only, because decap cells placed after
# routing can break spacing to the wires. Each gap takes the flavor of its
# neighbors' implant, so every flavor is offered.
set fillers {}
foreach suffix {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose
global_connect

# Verilog keeps nets and instances in one name space and the database does
# not. Give each net that has an instance's name the suffix _net, so that
# the netlist compiles.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name]} {
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
            append new_name _
        }
        if {![$net rename $new_name]} {
            error "finish: cannot rename net $name"
        }
        incr renamed
    }
}
puts "finish: renamed $renamed nets that had an instance's name"

# Write the database and the DEF before anything extracts parasitics
save_stage final
write_def $final/$design.def

# Write the netlist without the cells that have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final/$design.v

# Give the chain description the name that the shift simulation reads
file copy -force $project/build/scan/chains.txt $final/$design.chains

# Stream the GDS with the platform's layer map. The cells stay instances of
# the kit's layouts, and the macros, which have no layout, stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor $threshold_flavors {
    set tag [string map {VT {}} $flavor]
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lefs $platform/lef/$master.lef
}
set cell_layouts {}
foreach flavor $threshold_flavors {
    set tag [string map {VT {}} $flavor]
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
puts "finish: writing the KLayout technology"
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $final/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $final >@ stdout 2>@ stderr
puts "finish: streaming $design.gds"
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$final/$design.def \
    -rd in_files=[join $cell_layouts " "] \
    -rd seal_file= \
    -rd out_file=$final/$design.gds \
    -rd tech_file=$final/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote build/final/$design.gds"
