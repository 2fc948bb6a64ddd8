# Synthesis settings for OpenROAD-flow-scripts

FLOW_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = vitreous_dpd
export DESIGN_NICKNAME = vitreous_dpd
export PLATFORM        = asap7

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE       = $(PROJECT_DIR)/constraints/vitreous_dpd_impl.sdc

# Slow corner, LVT first so that flops and clock buffers come out LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# ABC reads no SDC here, so give it the core_clk period directly
export ABC_CLOCK_PERIOD_IN_PS = 1017.25

# Macros
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Keep the boundary unit's copies of phase[0] apart
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)synth_keep.tcl

# Flat netlist, hierarchical names kept in the instance names
export SYNTH_HIERARCHICAL = 0

# The seed table of the reciprocal square root (256 x 17 bits) is logic, not
# a macro, and exceeds the default memory guard of 4,096 bits.
export SYNTH_MEMORY_MAX_BITS = 8192

# Arithmetic
# Booth multipliers with Kogge-Stone carry chains, no full- and half-adder
# cells, and ABC's area script, which maps for delay. The stock adder map and
# speed script left an 18-bit product path at twice the core_clk period.
export SYNTH_ARGS            = -noabc
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ADDER_MAP_FILE        =
export ABC_AREA              = 1
