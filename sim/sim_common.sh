# Shared steps of the simulation scripts, sourced from the repository root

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

# Print the tally and leave with its status
finish() {
    echo "$passed passed, $failed failed"
    if [ "$failed" -eq 0 ]; then
        exit 0
    fi
    exit 1
}

# Check the tools and the platform, since a check that cannot run fails
check_tools() {
    local tool
    for tool in "$@"; do
        if ! command -v "$tool" > /dev/null; then
            fail "tool $tool is missing"
        fi
    done
    if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
        fail "ASAP7 platform not found under FLOW_HOME"
    fi
    if [ "$failed" -ne 0 ]; then
        finish
    fi
}

# Make the cell wrappers and corrected macro models
make_models() {
    local directory=$1
    if ! python3 sim/make_sim_models.py "$directory" > "$directory.log" 2>&1; then
        fail "kit and macro models (see $directory.log)"
        finish
    fi
    stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
    sequential_models=$directory/asap7_sequential_cells.v
    models=(
        models/fakeregfile_128x64.v
        "$directory/fakeram_256x128.v"
        "$directory/fakeram_256x64.v"
        "$directory/asap7_cell_wrappers.v"
        "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
        "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
        "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
        "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$stdcell/empty.v"
    )
}

# Read the RTL file list of design.json
rtl_files() {
    if ! mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
        fail "design.json has no file list"
        finish
    fi
    local file
    for file in "${rtl[@]}"; do
        if [ ! -f "$file" ]; then
            fail "RTL file $file is missing"
        fi
    done
    if [ "$failed" -ne 0 ]; then
        finish
    fi
}

# Compile with Icarus. Its notes on the kit's timing blocks are dropped,
# because those blocks are ignored without -gspecify.
compile() {
    local log=$1
    shift
    if iverilog -g2012 "$@" > "$log.raw" 2>&1; then
        grep -v "sorry: ifnone with an edge-sensitive path" "$log.raw" > "$log"
        return 0
    fi
    grep -v "sorry: ifnone with an edge-sensitive path" "$log.raw" > "$log"
    return 1
}

# Take the netlist simulator from --simulator: auto runs Verilator when it is
# installed and falls back to Icarus when Verilator cannot build the bench
choose_simulator() {
    local script=$1
    fallback=0
    case $simulator in
        auto)
            if command -v verilator > /dev/null; then
                simulator=verilator
                fallback=1
            else
                echo "$script: Verilator not found, the netlist runs in Icarus"
                simulator=icarus
            fi
            ;;
        verilator)
            check_tools verilator
            ;;
        icarus)
            ;;
        *)
            fail "unknown simulator $simulator (auto, verilator or icarus)"
            finish
            ;;
    esac
}

# Build a netlist bench with Verilator, two-state and with zero delay like
# the Icarus run. The kit's sequential cells are replaced by the models of
# make_sim_models.py, and the C++ is compiled at -O1, which builds this
# netlist faster than the default -Os.
verilate() {
    local directory=$1
    local top=$2
    shift 2
    local jobs=${SIM_BUILD_JOBS:-4}
    local sources
    mapfile -t sources < <(planted_list "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$sequential_models" "$@")
    rm -rf "$directory/verilator"
    timeout "${SIM_BUILD_TIMEOUT:-5400}" verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --top-module "$top" -I"$directory" --Mdir "$directory/verilator" -o sim \
        -j "$jobs" --build-jobs "$jobs" -MAKEFLAGS OPT_FAST=-O1 \
        "${sources[@]}" > "$directory/verilator.log" 2>&1 &&
        [ -x "$directory/verilator/sim" ]
}

# Build a bench with the chosen simulator and set the command that runs it.
# In auto mode a bench that Verilator cannot build is built by Icarus, and
# Verilator's own error lines are shown.
build_bench() {
    local directory=$1
    local top=$2
    shift 2
    rm -f "$directory/simulator" "$directory/sim.vvp"
    if [ "$simulator" = verilator ]; then
        echo "  verilator: building $top in $directory/verilator" >&2
        if verilate "$directory" "$top" "$@"; then
            echo "verilator $(verilator --version | cut -d' ' -f2)" > "$directory/simulator"
            simulate=("$directory/verilator/sim")
            return 0
        fi
        grep -m 10 -E "^%Error|Terminated|error:" "$directory/verilator.log" | sed "s/^/  verilator: /" >&2
        if [ "$fallback" -eq 0 ]; then
            echo "  verilator: no bench built (see $directory/verilator.log)" >&2
            return 1
        fi
        echo "  verilator: no bench built, Icarus follows (see $directory/verilator.log)" >&2
    fi
    if ! compile "$directory/compile.log" -I "$directory" -o "$directory/sim.vvp" -s "$top" "$@"; then
        return 1
    fi
    echo "icarus $(iverilog -V 2>&1 | head -n 1 | cut -d' ' -f4)" > "$directory/simulator"
    simulate=(vvp -n "$directory/sim.vvp")
}

# Swap one file in a source list for its planted copy
planted_list() {
    local original=$1
    local copy=$2
    shift 2
    local source
    for source in "$@"; do
        if [ "$source" = "$original" ]; then
            echo "$copy"
        else
            echo "$source"
        fi
    done
}
