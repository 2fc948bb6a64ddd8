#!/bin/bash
# Flow checks for continuous integration
set -euo pipefail
cd "$(dirname "$0")/.."

placed=build/global_place/vitreous_dpd.odb
checks=build/ci
mkdir -p "$checks"

# Check the tools
for tool in make yosys openroad signoff; do
    command -v "$tool" > /dev/null || { echo "ci: missing tool $tool"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "ci: FLOW_HOME has no asap7 platform"; exit 1; }

# Run synthesis through global placement
echo "ci: synthesis through global placement"
make global_place

# Fail on a constraint that matches nothing in any stage that read one
echo "ci: constraints that match nothing"
if grep -H -E 'STA-(0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0473)|not found' \
        build/floorplan/floorplan.log build/global_place/global_place.log; then
    echo "ci: FAIL, a constraint matches nothing"
    exit 1
fi

# Check endpoints, macros and supplies with the implementation constraints.
# The mode constraints are held to their limits by signoff --early below.
log=$checks/check_stage.log
echo "ci: checking $placed"
if ! CHECK_ODB=$placed CHECK_SDC=constraints/vitreous_dpd_impl.sdc \
        timeout 1200 openroad -no_init -exit flow/check_stage.tcl > "$log" 2>&1; then
    grep -E 'FAIL|Error|ERROR' "$log" || tail -n 20 "$log"
    echo "ci: FAIL, see $log"
    exit 1
fi
if grep -E 'STA-(0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0473)|not found' "$log"; then
    echo "ci: FAIL, the implementation constraints match nothing somewhere"
    exit 1
fi
grep -E '^  (pass|FAIL)' "$log"

# Constraints and taps by the sign-off command
echo "ci: signoff --early"
if ! signoff run signoff/vitreous_dpd.toml --early "$placed" > "$checks/early.log" 2>&1; then
    cat "$checks/early.log"
    echo "ci: FAIL, signoff --early"
    exit 1
fi
cat "$checks/early.log"
grep -q '^SIGNOFF PARTIAL' "$checks/early.log" || { echo "ci: FAIL, signoff --early"; exit 1; }

# Floorplan and scan targets
echo "ci: floorplan targets"
CHECK_ODB=$placed CHECK_STAGE=start timeout 1200 openroad -no_init -exit scripts/check_floorplan.tcl \
    > "$checks/check_floorplan.log" 2>&1 || true
grep -E '^(outline|utilization|keep-outs|pins|macros|scan|layers|  )' "$checks/check_floorplan.log" || true
grep -q '^check_floorplan: PASS' "$checks/check_floorplan.log" || { echo "ci: FAIL, check_floorplan"; exit 1; }

echo "ci: PASS"
