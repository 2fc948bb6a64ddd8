#!/bin/bash
# Givens array unit tests
set -u
cd "$(dirname "$0")/../.."

build=build/array
mkdir -p "$build"
passed=0
failed=0

# Count one check
record() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# Lint the array at both sizes
for cells in 3 4; do
    echo "lint: ROTATION_CELLS=$cells"
    if command -v verilator >/dev/null; then
        printf 'module dpd_clock_gate (input wire clock, input wire enable, input wire test_enable, output wire gated_clock);\n    assign gated_clock = clock & (enable | test_enable);\nendmodule\n' > "$build/dpd_clock_gate_lint.v"
        verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
            --top-module dpd_givens_array -GROTATION_CELLS=$cells \
            rtl/dpd_givens_array.v rtl/dpd_array_sequencer.v rtl/dpd_boundary_unit.v \
            rtl/dpd_rotation_cell.v rtl/dpd_inv_sqrt_seed.v rtl/dpd_sram_128x64_2p.v \
            models/fakeregfile_128x64.v "$build/dpd_clock_gate_lint.v" > "$build/lint_p$cells.log" 2>&1
        status=$?
        [ $status -eq 0 ] || cat "$build/lint_p$cells.log"
    else
        echo "verilator not found"
        status=1
    fi
    record $status "lint p$cells"
done

# Check that the seed table matches its generator
echo "seed table: regenerating"
python3 model/make_seed_table.py "$build/dpd_inv_sqrt_seed.v" >/dev/null 2>&1 && cmp -s "$build/dpd_inv_sqrt_seed.v" rtl/dpd_inv_sqrt_seed.v
record $? "seed table matches model/make_seed_table.py"

# Simulate against the reference model at both sizes
for cells in 3 4; do
    echo "simulation: ROTATION_CELLS=$cells"
    log="$build/test_p$cells.log"
    timeout 600 python3 tests/array/test_array.py --cells $cells > "$log" 2>&1
    cat "$log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        record 1 "p$cells driver ended without a summary"
    else
        passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
        failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
