#!/usr/bin/env bash
# Top-level testbench runs on the RTL

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=build/tb
jobs=4

# Check the tools and the platform
for tool in verilator make python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "run.sh: $tool is not installed"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
platform=${FLOW_HOME:-}/platforms/asap7/verilog
if [ ! -d "$platform" ]; then
    echo "run.sh: FLOW_HOME does not lead to the ASAP7 platform"
    echo "0 passed, 1 failed"
    exit 1
fi

# Read the design and bench files, and the runs, from design.json
read_design() {
    python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
if sys.argv[1] == "files":
    print("\n".join(design["files"] + bench["files"]))
elif sys.argv[1] == "runs":
    print("\n".join(bench.get("plusargs") or [""]))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}
mapfile -t files < <(read_design files)
period=$(read_design period)
if [ $# -gt 0 ]; then
    runs=()
    for name in "$@"; do
        runs+=("+test=$name")
    done
else
    mapfile -t runs < <(read_design runs)
fi
if [ ${#files[@]} -eq 0 ] || [ -z "$period" ]; then
    echo "run.sh: design.json cannot be read"
    echo "0 passed, 1 failed"
    exit 1
fi

# Take the macro models as sign-off does, with fakeram's write corrected
mkdir -p "$build/models"
for macro in fakeram_256x128 fakeram_256x64; do
    sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$platform/$macro.v" > "$build/models/$macro.v"
done

# Model the kit cells that the RTL instantiates, from their Liberty functions
cat > "$build/models/kit_cells.v" <<'CELLS'
module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = !A;
endmodule
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS
models=("$build/models/fakeram_256x128.v" "$build/models/fakeram_256x64.v" models/fakeregfile_128x64.v
        "$build/models/kit_cells.v")

# Build the bench unless a build newer than every source is there
stale=1
if [ -x "$build/obj/bench" ] && [ -z "$(find "${files[@]}" models tests/bench/run.sh -newer "$build/obj/bench" 2>/dev/null)" ]; then
    stale=0
    echo "the bench in $build/obj is up to date"
fi
if [ "$stale" -eq 1 ]; then
echo "building the bench in $build/obj"
rm -rf "$build/obj"
if ! verilator --cc --main --exe --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" \
        --prefix Vbench --top-module vitreous_dpd_tb -o bench --x-initial unique --x-assign unique \
        --output-groups "$jobs" --output-split-cfuncs 1000 "${models[@]}" "${files[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/build.log"
    echo "run.sh: Verilator failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
if ! make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1; then
    echo "run.sh: the C++ build failed, see $build/compile.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
fi

# Run each entry, at most four at a time, and judge its last line
passed=0
failed=0
pids=()
names=()
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$build/run.$name.log"
    echo "starting $name"
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/bench" +verilator+seed+1 $entry "+period_ns=$period" > "$log" 2>&1 &
    pids+=($!)
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
done
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    code=$?
    name=${names[$index]}
    log="$build/run.$name.log"
    verdict=$(grep -v -E '^- |^SIGNOFF |^FIGURE |^$' "$log" | tail -n 1)
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
    figures=$(grep '^FIGURE ' "$log" | grep -v ' cycles ' | tr '\n' ' ')
    if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
        passed=$((passed + 1))
        echo "PASS $name (${seconds:-?} s) $figures"
    else
        failed=$((failed + 1))
        echo "FAIL $name (${seconds:-?} s, exit $code): $(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
