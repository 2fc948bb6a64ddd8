#!/bin/bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."
source sim/sim_common.sh

usage() {
    echo "usage: sim/run_reset_xcheck.sh [--netlist FILE] [--planted]"
    echo "  --netlist FILE  also simulate this netlist of vitreous_dpd with the kit cell models"
    echo "  --planted       also run planted faults, which must fail"
}

netlist=""
planted=0
while [ $# -gt 0 ]; do
    case $1 in
        --netlist)
            netlist=${2:-}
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

build=build/sim/reset_xcheck
mkdir -p "$build"
check_tools iverilog vvp python3 timeout
make_models "$build/models"
rtl_files

# Build and run the bench on one source list, and take its checks
run_bench() {
    local name=$1
    shift
    local directory=$build/$name
    mkdir -p "$directory"
    if ! compile "$directory/compile.log" -o "$directory/sim.vvp" -s reset_xcheck_tb sim/reset_xcheck_tb.sv "$@"; then
        echo "build"
        return
    fi
    timeout 600 vvp -n "$directory/sim.vvp" > "$directory/sim.log" 2>&1
    if ! grep -q "^BENCH END" "$directory/sim.log"; then
        echo "crash"
    elif grep -q "^FAIL " "$directory/sim.log"; then
        echo "fail"
    else
        echo "pass"
    fi
}

# Report the bench's own checks
report() {
    local name=$1
    local result=$2
    local log=$build/$name/sim.log
    case $result in
        build)
            fail "$name: bench does not compile (see $build/$name/compile.log)"
            ;;
        crash)
            fail "$name: bench did not run to its end (see $log)"
            ;;
        *)
            local line
            while IFS= read -r line; do
                case $line in
                    "PASS "*) pass "$name: ${line#PASS }" ;;
                    "FAIL "*) fail "$name: ${line#FAIL }" ;;
                esac
            done < "$log"
            grep "last unknown" "$log" | sed "s/^/  $name: /"
            ;;
    esac
}

echo "reset_xcheck: RTL"
start=$SECONDS
result=$(run_bench rtl "${rtl[@]}" "${models[@]}")
report rtl "$result"
echo "reset_xcheck: RTL took $((SECONDS - start)) s"

if [ -n "$netlist" ]; then
    echo "reset_xcheck: netlist $netlist"
    start=$SECONDS
    if [ ! -f "$netlist" ]; then
        fail "netlist $netlist is missing"
    else
        result=$(run_bench netlist "$netlist" "${models[@]}")
        report netlist "$result"
    fi
    echo "reset_xcheck: netlist took $((SECONDS - start)) s"
fi

# Plant a fault in a copy of one RTL file, and expect the named check to fail
fault() {
    local name=$1
    local file=$2
    local edit=$3
    local check=$4
    local copy=$build/planted/$name/$(basename "$file")
    mkdir -p "$(dirname "$copy")"
    sed "$edit" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        fail "planted $name: the edit changed nothing"
        return
    fi
    local sources
    mapfile -t sources < <(planted_list "$file" "$copy" "${rtl[@]}")
    local result
    result=$(run_bench "planted_$name" "${sources[@]}" "${models[@]}")
    local caught
    caught=$(grep -m 1 "^FAIL .*$check" "$build/planted_$name/sim.log" | cut -c 6-)
    if [ "$result" = fail ] && [ -n "$caught" ]; then
        pass "planted $name caught: $caught"
    else
        fail "planted $name not caught by the check '$check': $result"
    fi
}

if [ "$planted" -eq 1 ]; then
    echo "reset_xcheck: planted faults"
    fault branch_reset_removed rtl/dpd_scheduler.v "/tap_branch <= 4'd0;/d" "known after settling"
    fault ready_not_gated rtl/dpd_stream_rx.v "s/assign s_axis_tready = ready & [^;]*;/assign s_axis_tready = ready;/" \
        "are 0 from the third"
fi

finish
