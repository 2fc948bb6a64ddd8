# Synthesis hook, sourced by OpenROAD-flow-scripts after it reads the RTL
# (SYNTH_CANONICALIZE_TCL in flow/config.mk)
#
# The boundary unit keeps three copies of phase[0] and three of
# product_3[34:17] (newton_y), one for each multiplier, so that no one
# register drives all three (rtl/dpd_boundary_unit.v).
# Synthesis merges equal registers, and a keep attribute that the RTL sets
# on the reg is lost when the register is split into bits. Here the copies
# become single-bit flip-flops, each with a keep attribute of its own,
# before the flow's first merge. product_3 is kept as well: a merge keeps
# a register that has the attribute and removes an equal one without it,
# so that product_3[34:17] would otherwise be folded into one of the
# copies, which would then drive the product's other loads too. The
# assertion stops synthesis when the RTL no longer has exactly these 95
# bits: 3 of phase_0_copy, 3 times 18 of newton_y_copy_1 to _3 and 38 of
# product_3. In the netlist product_3[34:17] carries the name newton_y.
#
# Only the boundary unit's processes are converted here. Converted before
# flattening, a register that drives an output port takes the port's name
# (u_sync.data_out for u_sync.sync_1), and the flow and the constraints
# name such registers by their own names.

set copies {w:phase_0_copy w:newton_y_copy_* w:product_3 %u %u %ci1 c:* %i}
yosys proc w:phase_0_copy %m
yosys opt_dff {*}$copies
yosys simplemap {*}$copies
yosys select -assert-count 95 {*}$copies
yosys setattr -set keep 1 {*}$copies
