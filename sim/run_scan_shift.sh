#!/bin/bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."
source sim/sim_common.sh

usage() {
    echo "usage: sim/run_scan_shift.sh [--netlist FILE] [--chains FILE] [--top NAME] [--simulator S] [--planted]"
    echo "  --netlist FILE  netlist with stitched chains (build/final/vitreous_dpd.v)"
    echo "  --chains FILE   one line per chain: scan_in pin, scan_out pin, length, inversions"
    echo "                  (build/final/vitreous_dpd.chains)"
    echo "  --top NAME      top module of the netlist (vitreous_dpd)"
    echo "  --simulator S   auto, verilator or icarus (auto: Verilator, Icarus if it cannot build)"
    echo "  --planted       also shift a copy with one flop bypassed and a chain file"
    echo "                  with one wrong length, which must fail"
}

netlist=build/final/vitreous_dpd.v
chains=build/final/vitreous_dpd.chains
top=vitreous_dpd
simulator=auto
planted=0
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
        --simulator)
            simulator=${2:-}
            shift 2 || { usage; exit 2; }
            ;;
        --planted)
            planted=1
            shift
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
choose_simulator scan_shift
for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        fail "$file is missing"
    fi
done
if [ "$failed" -ne 0 ]; then
    finish
fi
make_models "$build/models"

# Wire the chains to the bench, build it and shift. The result is one of
# wiring, build, crash or done, and the chain verdicts are in sim.log.
run_bench() {
    local name=$1
    local netlist=$2
    local chains=$3
    local directory=$build/$name
    mkdir -p "$directory"
    if ! python3 sim/make_scan_bench.py "$netlist" "$chains" "$directory/scan_shift_dut.vh" --top "$top" \
            > "$directory/wiring.log" 2>&1; then
        echo "wiring"
        return
    fi
    sed "s/^/  $name /" "$directory/wiring.log" >&2
    if ! build_bench "$directory" scan_shift_tb sim/scan_shift_tb.sv "$netlist" "${models[@]}"; then
        echo "build"
        return
    fi

    # Show the progress lines as they come, on stderr beside the result
    timeout 7200 "${simulate[@]}" 2>&1 |
        tee "$directory/sim.log" |
        grep --line-buffered -E '^scan_shift: [0-9]+ (chains|of)' |
        sed -u "s/^/  $name /" >&2
    if grep -q "^BENCH END" "$directory/sim.log"; then
        echo "done"
    else
        echo "crash"
    fi
}

# Report the bench's chain verdicts
report() {
    local name=$1
    local result=$2
    local directory=$build/$name
    case $result in
        wiring)
            fail "$name: chain wiring: $(tail -n 1 "$directory/wiring.log")"
            ;;
        build)
            fail "$name: bench does not compile (see $directory/compile.log or verilator.log)"
            ;;
        crash)
            fail "$name: bench did not run to its end (see $directory/sim.log)"
            ;;
        *)
            local line
            while IFS= read -r line; do
                case $line in
                    "PASS "*) pass "$name: ${line#PASS }" ;;
                    "FAIL "*) fail "$name: ${line#FAIL }" ;;
                esac
            done < "$directory/sim.log"
            ;;
    esac
    if [ -f "$directory/simulator" ]; then
        echo "  $name: simulated in $(cat "$directory/simulator")"
    fi
}

echo "scan_shift: netlist $netlist, chains $chains"
start=$SECONDS
result=$(run_bench "$(basename "$netlist" .v)" "$netlist" "$chains")
report "$(basename "$netlist" .v)" "$result"
echo "scan_shift: took $((SECONDS - start)) s"

# Bypass the middle flop of chain 2 in a copy of the netlist, and give
# chain 5 one flop too many in a copy of the chain file. The bench must fail
# on exactly these two chains and find their real lengths.
if [ "$planted" -eq 1 ]; then
    echo "scan_shift: planted faults"
    start=$SECONDS
    directory=$build/planted
    mkdir -p "$directory"
    bypass_log=$directory/bypass.log
    if ! python3 sim/break_scan_chain.py "$netlist" "$directory/bypassed.v" --scan-out "scan_out[2]" \
            > "$bypass_log" 2>&1; then
        fail "planted: no flop bypassed ($(tail -n 1 "$bypass_log"))"
    elif ! awk '!/^#/ && $2 == "scan_out[5]" { $3 += 1; changed = 1 } { print } END { exit !changed }' \
            "$chains" > "$directory/wrong_length.chains"; then
        fail "planted: $chains has no chain to scan_out[5]"
    else
        sed "s/^/  /" "$bypass_log"
        expected2=$(awk '$2 == "scan_out[2]" { print $3 - 1, ($4 - 1) % 2 ? "odd" : "even" }' "$chains")
        expected5=$(awk '$2 == "scan_out[5]" { print $3, $4 % 2 ? "odd" : "even" }' "$chains")
        result=$(run_bench planted_chains "$directory/bypassed.v" "$directory/wrong_length.chains")
        log=$build/planted_chains/sim.log
        if [ "$result" != done ]; then
            fail "planted: bench did not run to its end: $result (see $log)"
        else
            bad=$(grep -c "^FAIL " "$log")
            for expected in "scan_out\[2\]).*shifts as ${expected2% *} flops with an ${expected2#* }" \
                    "scan_out\[5\]).*shifts as ${expected5% *} flops with an ${expected5#* }"; do
                line=$(grep -m 1 "^FAIL .*$expected" "$log")
                if [ -n "$line" ]; then
                    pass "planted caught: ${line#FAIL }"
                else
                    fail "planted not caught: no failing chain matches '$expected'"
                fi
            done
            if [ "$bad" -ne 2 ]; then
                fail "planted: $bad chains fail, not the 2 planted ones (see $log)"
            fi
        fi
    fi
    echo "scan_shift: planted took $((SECONDS - start)) s"
fi

finish
