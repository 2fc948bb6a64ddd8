# Vitreous-DPD

SHELL := /bin/bash

# ---------------------------------------------------------------------------
# Implementation flow
# ---------------------------------------------------------------------------

STAGE    := flow/stage.sh
OPENROAD := openroad -no_init -exit
RTL      := $(sort $(wildcard rtl/*.v))
COMMON   := flow/common.tcl
IMPL_SDC := constraints/vitreous_dpd_impl.sdc /opt/signoff/sdc.tcl
DESIGN   := vitreous_dpd

.PHONY: synth floorplan pdn scan global_place repair detail_place place
.PHONY: report-place check-floorplan check-floorplan-bad ci-flow

synth:
	$(STAGE) synth build/synth/$(DESIGN).v "flow/config.mk flow/synth.sh flow/synth_keep.tcl $(RTL)" flow/synth.sh

floorplan: synth
	$(STAGE) floorplan build/floorplan/$(DESIGN).odb \
	    "flow/floorplan.tcl $(COMMON) $(IMPL_SDC) build/synth/$(DESIGN).v" \
	    $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn build/pdn/$(DESIGN).odb \
	    "flow/pdn.tcl $(COMMON) build/floorplan/$(DESIGN).odb" \
	    $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(STAGE) scan build/scan/$(DESIGN).odb \
	    "flow/scan_swap.tcl $(COMMON) build/pdn/$(DESIGN).odb" \
	    $(OPENROAD) flow/scan_swap.tcl

global_place: scan
	$(STAGE) global_place build/global_place/$(DESIGN).odb \
	    "flow/global_place.tcl $(COMMON) $(IMPL_SDC) build/scan/$(DESIGN).odb" \
	    $(OPENROAD) flow/global_place.tcl

repair: global_place
	$(STAGE) repair build/repair/$(DESIGN).odb \
	    "flow/repair.tcl $(COMMON) $(IMPL_SDC) build/global_place/$(DESIGN).odb" \
	    $(OPENROAD) flow/repair.tcl

detail_place: repair
	$(STAGE) detail_place build/detail_place/$(DESIGN).odb \
	    "flow/detail_place.tcl $(COMMON) build/repair/$(DESIGN).odb" \
	    $(OPENROAD) flow/detail_place.tcl

place: detail_place

# Timing by mode, density by zone and a picture of the placed design
report-place: place
	mkdir -p build/report_place
	for mode in f1 f2 shift; do \
	    REPORT_MODE=$$mode $(OPENROAD) flow/report_timing.tcl > build/report_place/report_$$mode.log 2>&1 \
	        || { tail -n 20 build/report_place/report_$$mode.log; exit 1; }; \
	    cat build/report_place/summary_$$mode.txt; \
	done
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_density.tcl > build/report_place/density.log 2>&1 \
	    || { tail -n 20 build/report_place/density.log; exit 1; }
	cat build/report_place/density.txt

check-floorplan:
	CHECK_ODB=$(or $(ODB),build/global_place/$(DESIGN).odb) CHECK_STAGE=$(or $(CHECK_STAGE),start) \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy of the final database (or ODB=...) with one scan
# flop's SI back on its own D net. It must fail on the chains and nothing
# else. Not in CI, which has no stitched database.
check-floorplan-bad:
	@mkdir -p build/check_floorplan_bad
	CASE_ODB=$(or $(ODB),build/final/$(DESIGN).odb) CASE_OUT=build/check_floorplan_bad/si_on_own_d.odb \
	    $(OPENROAD) tests/cases/check_floorplan/si_on_own_d.tcl
	@output=$$(CHECK_ODB=build/check_floorplan_bad/si_on_own_d.odb CHECK_STAGE=final \
	        $(OPENROAD) scripts/check_floorplan.tcl 2>&1); \
	    echo "$$output" | grep -E '^  (FAIL|info)'; \
	    if ! echo "$$output" | grep -q '^check_floorplan: FAIL (1)$$'; then \
	        echo "check-floorplan-bad: FAIL, the check did not fail exactly once"; exit 1; \
	    fi; \
	    if ! echo "$$output" | grep -q '^  FAIL  chains stitched'; then \
	        echo "check-floorplan-bad: FAIL, the check failed on something other than the chains"; exit 1; \
	    fi; \
	    echo "check-floorplan-bad: PASS, the check failed on the chains"

# Synthesis through global placement with the CI checks
ci-flow:
	flow/ci.sh

# Scan stitching, clock tree, routing and the final views
include flow/backend.mk

# ---------------------------------------------------------------------------
# Simulation, models and sign-off
# ---------------------------------------------------------------------------

PYTHON  ?= python3
SIGNOFF := signoff run signoff/vitreous_dpd.toml
UNITS   := array basis back_substitution capture control

.PHONY: model-test unit-tests bench function sim-rtl ci signoff model compare-eco compare-netlists-cases
.PHONY: mux-gating mux-gating-bad

# Reference model and committed cases
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# Unit tests, one folder a unit
unit-tests:
	@failed=0; for unit in $(UNITS); do \
	    echo "unit-tests: $$unit"; \
	    bash tests/$$unit/run.sh || failed=1; \
	done; exit $$failed

# Top-level testbench on RTL, as the sign-off command builds it
bench:
	bash tests/bench/run.sh

# Function checks of the sign-off command
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Four-state reset and mode-switch simulations on RTL
sim-rtl:
	bash sim/run_reset_xcheck.sh
	bash sim/run_mode_switch.sh

# Gating checks of the ref_clk mux at SS and FF, on the final database and
# the sign-off SPEFs or on ODB=... with SPEF_SS=... and SPEF_FF=...
mux-gating:
	GATING_ODB=$(or $(ODB),build/final/$(DESIGN).odb) \
	    GATING_SPEF_SS=$(or $(SPEF_SS),build/signoff/$(DESIGN)/parasitics/SS.spef) \
	    GATING_SPEF_FF=$(or $(SPEF_FF),build/signoff/$(DESIGN)/parasitics/FF.spef) \
	    $(OPENROAD) scripts/check_mux_gating.tcl

# The same check on a mux whose select moves on the rising edge. It must
# fail on negative slack and on nothing else.
MUX_CASE := tests/cases/mux_gating/rising_select
mux-gating-bad:
	@echo "mux-gating-bad: checking $(MUX_CASE).v, which must fail"
	@output=$$(GATING_NETLIST=$(MUX_CASE).v GATING_SDC=$(MUX_CASE).sdc \
	        $(OPENROAD) scripts/check_mux_gating.tcl 2>&1); status=$$?; \
	    echo "$$output" | grep '^check_mux_gating:'; \
	    if [ $$status -eq 0 ]; then \
	        echo "mux-gating-bad: FAIL, the check passed the rising-edge select"; exit 1; \
	    fi; \
	    if ! echo "$$output" | grep -q -E '^check_mux_gating: FAIL, [1-9][0-9]* of [0-9]+ gating checks negative, 0 other faults$$'; then \
	        echo "mux-gating-bad: FAIL, the check failed for another reason than slack"; exit 1; \
	    fi; \
	    echo "mux-gating-bad: PASS, the check failed on negative slack"

# The final netlist against the global route's, the last one before the
# post-route ECO: only threshold-flavor swaps, resizes of the same function
# and inserted buffers may differ
compare-eco:
	python3 scripts/compare_netlists.py build/global_route/$(DESIGN).v build/final/$(DESIGN).v

# The same comparison on hand-written netlists: one that it must pass and
# three that it must fail
NETLIST_CASES := tests/cases/compare_netlists
compare-netlists-cases:
	python3 scripts/compare_netlists.py $(NETLIST_CASES)/before.v $(NETLIST_CASES)/after_good.v
	@for case in after_function after_moved after_edge; do \
	    if python3 scripts/compare_netlists.py $(NETLIST_CASES)/before.v $(NETLIST_CASES)/$$case.v; then \
	        echo "compare-netlists-cases: FAIL, $$case.v passed"; exit 1; \
	    fi; \
	done; echo "compare-netlists-cases: PASS, the good case passed and the three bad ones failed"

# Every stage to GDS and the hand-off views, which the sign-off command's
# rebuilt check compares with views/, then the sign-off command and the
# block's own checks
signoff: final views
	bash scripts/signoff.sh

# Everything that CI runs
ci: model-test unit-tests function sim-rtl mux-gating-bad compare-netlists-cases ci-flow
