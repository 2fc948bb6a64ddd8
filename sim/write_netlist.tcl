# Simulation netlist of a stage database

source [file dirname [info script]]/../flow/common.tcl
set_thread_count 4
read_libraries

# Read the stage named in SIM_STAGE, the stitched placement by default
set stage scan_stitch
if {[info exists ::env(SIM_STAGE)]} {
    set stage $::env(SIM_STAGE)
}
read_db $project/build/$stage/$design.odb

# Leave out the cells without function, as the finish stage does
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
set output $project/build/sim_netlist
file mkdir $output
write_verilog -remove_cells $physical $output/$design.v
file copy -force $project/build/scan/chains.txt $output/$design.chains
puts "sim: wrote build/sim_netlist/$design.v and $design.chains from build/$stage"
