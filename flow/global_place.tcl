# Global placement

source [file dirname [info script]]/common.tcl
open_stage scan
read_constraints

# Place at 60% target density, the zones' local limit
global_placement -density 0.60

# Legalize, because the placer leaves a few cells in the notch, which has no
# rows, and the floorplan checks read this database
detailed_placement
check_placement

save_stage global_place
