# Picture of a routed layout

# Usage: LAYOUT_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/report_layout.tcl

source [file dirname [info script]]/common.tcl
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]
set output $project/build/report_layout
file mkdir $output
read_db $project/build/$stage/$design.odb

# Show the signal and clock wires over the cells, without the supply straps
# and fill, which would cover everything at this scale
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $output/layout_$stage.png
puts "wrote $output/layout_$stage.png"
