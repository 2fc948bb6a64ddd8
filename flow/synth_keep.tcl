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

set copies {w:phase_0_copy %ci1 c:* %i}
yosys proc
yosys opt_dff {*}$copies
yosys simplemap {*}$copies
yosys select -assert-count 3 {*}$copies
yosys setattr -set keep 1 {*}$copies
