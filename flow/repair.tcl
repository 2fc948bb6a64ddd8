# Timing repair

source [file dirname [info script]]/common.tcl
open_stage global_place
read_constraints

# Keep the resizer to the cells that synthesis may use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_design

# Repair setup with ideal clocks
repair_timing -setup -skip_pin_swap -verbose
report_worst_slack -max
report_tns

# Connect the supply pins of the new buffers and tie cells
global_connect

save_stage repair
