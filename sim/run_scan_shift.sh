#!/bin/bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."
source sim/sim_common.sh

usage() {
    echo "usage: sim/run_scan_shift.sh [--netlist FILE] [--chains FILE] [--top NAME]"
    echo "  --netlist FILE  netlist with stitched chains (build/final/vitreous_dpd.v)"
    echo "  --chains FILE   one line per chain: scan_in pin, scan_out pin, length, inversions"
    echo "                  (build/final/vitreous_dpd.chains)"
    echo "  --top NAME      top module of the netlist (vitreous_dpd)"
}

netlist=build/final/vitreous_dpd.v
chains=build/final/vitreous_dpd.chains
top=vitreous_dpd
while [ $# -gt 0 ]; do
    case $1 in
        --netlist)
            netlist=${2:-}
            shift 2 || { usage; exit 2; }
            ;;
        --chains)
            chains=${2:-}
            shift 2 || { usage; exit 2; }
            ;;
        --top)
            top=${2:-}
            shift 2 || { usage; exit 2; }
            ;;
        *)
            usage
            exit 2
            ;;
    esac
done

build=build/sim/scan_shift
mkdir -p "$build"
check_tools iverilog vvp python3 timeout
for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        fail "$file is missing"
    fi
done
if [ "$failed" -ne 0 ]; then
    finish
fi
make_models "$build/models"

# Wire the chains to the bench
name=$(basename "$netlist" .v)
directory=$build/$name
mkdir -p "$directory"
echo "scan_shift: netlist $netlist, chains $chains"
if ! python3 sim/make_scan_bench.py "$netlist" "$chains" "$directory/scan_shift_dut.vh" --top "$top" \
        > "$directory/wiring.log" 2>&1; then
    fail "chain wiring: $(tail -n 1 "$directory/wiring.log")"
    finish
fi
cat "$directory/wiring.log"

# Build and shift
start=$SECONDS
if ! compile "$directory/compile.log" -I "$directory" -o "$directory/sim.vvp" -s scan_shift_tb sim/scan_shift_tb.sv \
        "$netlist" "${models[@]}"; then
    fail "bench does not compile (see $directory/compile.log)"
    finish
fi
timeout 3600 vvp -n "$directory/sim.vvp" > "$directory/sim.log" 2>&1
while IFS= read -r line; do
    case $line in
        "PASS "*) pass "${line#PASS }" ;;
        "FAIL "*) fail "${line#FAIL }" ;;
        "scan_shift: "*" passed, "*) ;;
        "scan_shift: "*) echo "$line" ;;
    esac
done < "$directory/sim.log"
if ! grep -q "^BENCH END" "$directory/sim.log"; then
    fail "bench did not run to its end (see $directory/sim.log)"
fi
echo "scan_shift: took $((SECONDS - start)) s"

finish
