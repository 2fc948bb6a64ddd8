# Synthesis hook, sourced by OpenROAD-flow-scripts after it reads the RTL
# (SYNTH_CANONICALIZE_TCL in flow/config.mk)
#
# The boundary unit keeps three copies of phase[0], one for each multiplier,
# so that no one register drives all three (rtl/dpd_boundary_unit.v).
# Synthesis merges equal registers, and a keep attribute that the RTL sets
# on the reg is lost when the register is split into bits. Here the copies
# become single-bit flip-flops, each with a keep attribute of its own,
# before the flow's first merge. The assertion stops synthesis when the RTL
# no longer has exactly the three bits.
#
# Only the boundary unit's processes are converted here. Converted before
# flattening, a register that drives an output port takes the port's name
# (u_sync.data_out for u_sync.sync_1), and the flow and the constraints
# name such registers by their own names.

set copies {w:phase_0_copy %ci1 c:* %i}
yosys proc w:phase_0_copy %m
yosys opt_dff {*}$copies
yosys simplemap {*}$copies
yosys select -assert-count 3 {*}$copies
yosys setattr -set keep 1 {*}$copies
