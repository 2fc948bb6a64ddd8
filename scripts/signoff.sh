#!/bin/bash
# Sign-off run and own checks

set -u
cd "$(dirname "$0")/.."

final=build/final/vitreous_dpd
out=build/signoff_checks
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/summary.txt
cores=${SIGNOFF_CORES:-8}

# Run one check in the background, its status in a file of its own
start_check() {
    local name=$1
    shift
    echo "signoff: $name started at $(date +%T)"
    (
        if timeout "${CHECK_TIMEOUT:-21600}" "$@" > "$out/$name.log" 2>&1; then
            echo PASS > "$out/$name.status"
        else
            echo "FAIL (exit $?)" > "$out/$name.status"
        fi
        echo "signoff: $name ended at $(date +%T): $(cat "$out/$name.status")"
    ) &
}

# Refuse to start without the final views
for file in $final.odb $final.gds $final.v $final.chains build/synth/vitreous_dpd.v build/global_route/vitreous_dpd.v; do
    if [ ! -f "$file" ]; then
        echo "signoff: FAIL, $file is missing"
        exit 1
    fi
done

# Start the long checks first. SIGNOFF_RECORD=1 adds --record, which writes
# the run's main figures to runs/signoff.csv, for a run after a change that
# moves them; the file is then committed.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
start_check signoff signoff run signoff/vitreous_dpd.toml -j "$cores" "${record[@]}" --out build/signoff/vitreous_dpd
# The mode-switch script finds the mux output net in the netlist itself.
# Each Verilator build gets two cores beside the sign-off command, and a
# bench that Verilator cannot build runs in Icarus.
start_check mode_switch env SIM_BUILD_JOBS=2 bash sim/run_mode_switch.sh --simulator auto --netlist $final.v
start_check scan_shift env SIM_BUILD_JOBS=2 bash sim/run_scan_shift.sh --simulator auto --netlist $final.v \
    --chains $final.chains
start_check reset_xcheck bash sim/run_reset_xcheck.sh --netlist $final.v

# Database checks, one at a time
run_check() {
    local name=$1
    shift
    echo "signoff: $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo PASS > "$out/$name.status"
    else
        echo "FAIL (exit $?)" > "$out/$name.status"
    fi
}
run_check clock_report env CLOCK_ODB=$final.odb openroad -no_init -exit scripts/clock_report.tcl
run_check vt_share env VT_ODB=$final.odb openroad -no_init -exit scripts/vt_share.tcl
run_check floorplan env CHECK_ODB=$final.odb CHECK_STAGE=final openroad -no_init -exit scripts/check_floorplan.tcl
run_check hop_exceptions env HOP_ODB=$final.odb openroad -no_init -exit scripts/check_hop_exceptions.tcl
# The final netlist differs from the global route's only by the ECO's
# flavor swaps and buffers (scripts/compare_netlists.py)
run_check eco_netlist python3 scripts/compare_netlists.py build/global_route/vitreous_dpd.v $final.v
wait

# Time the ref_clk mux gates on the SPEFs of this sign-off run, which the
# command writes only after it has emptied its folder
start_check mux_gating env GATING_ODB=$final.odb openroad -no_init -exit scripts/check_mux_gating.tcl
wait

# Take the command's verdict, since SIGNOFF OPEN also exits 0
verdict=$(grep -h -o -E "SIGNOFF [A-Z]+" "$out/signoff.log" | tail -n 1)
if [ "$verdict" != "SIGNOFF PASS" ]; then
    echo "FAIL (${verdict:-no verdict})" > "$out/signoff.status"
fi

# Summarize
failed=0
for name in signoff mode_switch scan_shift reset_xcheck clock_report vt_share floorplan hop_exceptions eco_netlist mux_gating; do
    status=$(cat "$out/$name.status" 2>/dev/null || echo "FAIL (no status)")
    echo "$name $status" >> "$out/summary.txt"
    [ "$status" = PASS ] || failed=$((failed + 1))
done
grep -h -E "^(clock_report|vt_share|check_floorplan|check_hop_exceptions|check_mux_gating|compare_netlists|scan_shift|reset_xcheck|mode_switch):" \
    "$out"/*.log | grep -v started > "$out/figures.txt" || true
cat "$out/summary.txt"
if [ $failed -gt 0 ]; then
    echo "signoff: $failed of 10 failed, see $out"
    exit 1
fi
echo "signoff: all 10 passed"
