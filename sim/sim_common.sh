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
