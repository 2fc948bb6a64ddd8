#!/bin/bash
# Control unit tests

set -u
cd "$(dirname "$0")/../.."

build=build/control
mkdir -p "$build/fault"
platform="${FLOW_HOME:-/nonexistent}/platforms/asap7"
passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# Check the tools first, since a missing tool is a failure
for tool in iverilog vvp verilator yosys; do
    if ! command -v "$tool" > /dev/null; then
        fail "tool $tool is missing"
    fi
done

cells=tests/control/asap7_cells.v
clock_files=(rtl/dpd_clock_reset.v rtl/dpd_clock_divider.v rtl/dpd_clock_mux.v rtl/dpd_test_clock_mux.v rtl/dpd_reset_sync.v rtl/dpd_sync.v)
control_files=(rtl/dpd_stream_rx.v rtl/dpd_registers.v rtl/dpd_scheduler.v rtl/dpd_stream_tx.v)

# Build and run one bench, and report whether it passed
bench_result() {
    local name=$1
    local bench=$2
    shift 2
    local log="$build/$name.log"
    if ! iverilog -g2012 -o "$build/$name.vvp" "$bench" "$@" > "$log" 2>&1; then
        echo build
        return
    fi
    timeout 600 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    if tail -n 3 "$log" | grep -q "^PASS "; then
        echo pass
    elif grep -q "^FAIL " "$log"; then
        echo fail
    else
        echo crash
    fi
}

# Lint each unit
echo "control: lint"
for top in dpd_clock_reset dpd_clock_gate dpd_stream_rx dpd_registers dpd_scheduler dpd_stream_tx; do
    if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module "$top" "$cells" rtl/dpd_clock_gate.v "${clock_files[@]}" "${control_files[@]}" > "$build/lint_$top.log" 2>&1; then
        pass "lint $top"
    else
        fail "lint $top (see $build/lint_$top.log)"
    fi
done

# Clock and reset bench
echo "control: clock and reset bench"
result=$(bench_result clock_reset tests/control/clock_reset_tb.sv "$cells" "${clock_files[@]}")
if [ "$result" = pass ]; then
    pass "clock_reset ($(grep -o '[0-9]* phases, shortest [0-9.]* ns' "$build/clock_reset.log"))"
else
    fail "clock_reset: $result (see $build/clock_reset.log)"
fi

# Stream, register and scheduler bench
echo "control: stream, register and scheduler bench"
result=$(bench_result control tests/control/control_tb.sv "${control_files[@]}")
if [ "$result" = pass ]; then
    pass "control ($(grep -o '[0-9]* passed, [0-9]* failed' "$build/control.log" | tail -n 1))"
else
    fail "control: $result (see $build/control.log)"
fi

# Plant one fault in a copy of a unit and expect its bench to fail
fault() {
    local name=$1
    local file=$2
    local edit=$3
    local bench=$4
    local copy="$build/fault/$name/$(basename "$file")"
    mkdir -p "$(dirname "$copy")"
    sed "$edit" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        fail "fault $name was not planted"
        return
    fi
    local sources=()
    local source
    if [ "$bench" = clock_reset ]; then
        sources=("$cells" "${clock_files[@]}")
    else
        sources=("${control_files[@]}")
    fi
    local planted=()
    for source in "${sources[@]}"; do
        if [ "$source" = "$file" ]; then
            planted+=("$copy")
        else
            planted+=("$source")
        fi
    done
    local result
    result=$(bench_result "fault_$name" "tests/control/${bench}_tb.sv" "${planted[@]}")
    if [ "$result" = fail ]; then
        pass "fault $name caught: $(grep -m 1 '^FAIL ' "$build/fault_$name.log" | cut -c 6-70)"
    else
        fail "fault $name not caught: $result"
    fi
}

echo "control: planted faults"
fault mux_unguarded rtl/dpd_clock_mux.v "s/if (legs_low) begin/if (1'b1) begin/" clock_reset
fault divider_asynchronous_reset rtl/dpd_clock_divider.v "s/always @(posedge clock) begin/always @(posedge clock or posedge reset) begin/" clock_reset
fault ref_reset_short rtl/dpd_clock_reset.v "s/3'd7/3'd5/g" clock_reset
fault ready_in_reset rtl/dpd_stream_rx.v "s/assign s_axis_tready = ready \& port_enable;/assign s_axis_tready = ready;/" control
fault no_resync rtl/dpd_stream_rx.v "s/resync <= 1'b1;/resync <= 1'b0;/" control
fault no_range_check rtl/dpd_registers.v "s/(command_data\[12:0\] <= SETTLE_LIMIT)/1'b1/" control
fault array_1_first rtl/dpd_scheduler.v "s/wire take_array = ~array_free\[0\];/wire take_array = array_free[1];/" control
fault highest_branch rtl/dpd_scheduler.v "s/for (index = 15; index >= 0; index = index - 1)/for (index = 0; index < 16; index = index + 1)/" control
fault take_at_mode_change rtl/dpd_scheduler.v "s/              & ~mode_change_done//" control
fault status_before_response rtl/dpd_stream_tx.v "s/end else if (response_valid) begin/end else if (response_valid \& ~status_valid) begin/" control

# Elaborate the whole top with every unit
echo "control: top-level elaboration"
models=("$platform/verilog/fakeram_256x128.v" "$platform/verilog/fakeram_256x64.v" models/fakeregfile_128x64.v)
if verilator --lint-only -Wno-SPECIFYIGN --top-module vitreous_dpd "$cells" "${models[@]}" rtl/*.v > "$build/lint_vitreous_dpd.log" 2>&1; then
    pass "verilator elaborates vitreous_dpd"
else
    fail "verilator elaborates vitreous_dpd (see $build/lint_vitreous_dpd.log)"
fi

libraries=(
    "$platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
    "$platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
    "$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
    "$platform/lib/NLDM/fakeram_256x128.lib"
    "$platform/lib/NLDM/fakeram_256x64.lib"
    "$platform/lib/NLDM/fakeregfile_128x64.lib"
)
{
    for library in "${libraries[@]}"; do
        echo "read_liberty -lib $library"
    done
    echo "read_slang --top vitreous_dpd $(echo rtl/*.v)"
    echo "hierarchy -check -top vitreous_dpd"
    echo "stat"
} > "$build/elaborate.ys"
if timeout 600 yosys -q -l "$build/elaborate.log" -s "$build/elaborate.ys" > /dev/null 2>&1 && ! grep -qi "^warning" "$build/elaborate.log"; then
    gates=$(awk '$2 == "ICGx1_ASAP7_75t_L" { print $1 }' "$build/elaborate.log" | tail -n 1)
    muxes=$(awk '$2 == "AO22x2_ASAP7_75t_L" { print $1 }' "$build/elaborate.log" | tail -n 1)
    pass "yosys read_slang elaborates vitreous_dpd ($gates clock gates, $muxes mux gates)"
else
    fail "yosys read_slang elaborates vitreous_dpd (see $build/elaborate.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
