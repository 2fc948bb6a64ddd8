#!/bin/bash
# Synthesis through OpenROAD-flow-scripts
set -euo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)
work=$project/build/synth/orfs

# Start from a clean work area, because the stage runner decides what is stale
rm -rf "$work"
mkdir -p "$work"

# DFFHQx4 has no scan twin, so it is barred here. The platform sets
# DONT_USE_CELLS itself, so it must be given on the command line.
echo "synth: running Yosys through ORFS"
make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$project/flow/config.mk" \
    WORK_HOME="$work" \
    NUM_CORES=8 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
    ${VERILOG_FILES:+VERILOG_FILES="$VERILOG_FILES"} \
    "$work/results/asap7/vitreous_dpd/base/1_2_yosys.v"

# Keep the netlist and the area report beside the other stages
results=$work/results/asap7/vitreous_dpd/base
cp "$results/1_2_yosys.v" build/synth/vitreous_dpd.v
cp "$work/reports/asap7/vitreous_dpd/base/synth_stat.txt" build/synth/synth_stat.txt
echo "synth: netlist build/synth/vitreous_dpd.v"
