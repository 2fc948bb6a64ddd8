# Detailed placement

source [file dirname [info script]]/common.tcl
open_stage repair

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
