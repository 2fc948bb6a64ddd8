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
.PHONY: report-place check-floorplan ci-flow

synth:
	$(STAGE) synth build/synth/$(DESIGN).v "flow/config.mk flow/synth.sh $(RTL)" flow/synth.sh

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

# Synthesis through global placement with the CI checks
ci-flow:
	flow/ci.sh

# ---------------------------------------------------------------------------
# Simulation, models and sign-off
# ---------------------------------------------------------------------------
