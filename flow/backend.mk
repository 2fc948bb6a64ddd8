# Back-end stages, included by the Makefile after its stage settings

# Scan hops, read from the clock tree on
SCAN_SDC := constraints/vitreous_dpd_scan_hops.sdc

.PHONY: scan_stitch clock_tree global_route detail_route eco_repair eco final views backend
.PHONY: clock-report vt-share hop-exceptions hold-buffers report-layout

scan_stitch: detail_place
	$(STAGE) scan_stitch build/scan_stitch/$(DESIGN).odb \
	    "flow/scan_stitch.tcl $(COMMON) build/detail_place/$(DESIGN).odb" \
	    $(OPENROAD) flow/scan_stitch.tcl

clock_tree: scan_stitch
	$(STAGE) clock_tree build/clock_tree/$(DESIGN).odb \
	    "flow/clock_tree.tcl flow/hold_repair.tcl flow/size_flops.tcl $(COMMON) $(IMPL_SDC) $(SCAN_SDC) build/scan_stitch/$(DESIGN).odb" \
	    $(OPENROAD) flow/clock_tree.tcl

global_route: clock_tree
	$(STAGE) global_route build/global_route/$(DESIGN).odb \
	    "flow/global_route.tcl flow/hold_repair.tcl $(COMMON) $(IMPL_SDC) $(SCAN_SDC) build/clock_tree/$(DESIGN).odb" \
	    $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	$(STAGE) detail_route build/detail_route/$(DESIGN).odb \
	    "flow/detail_route.tcl $(COMMON) $(IMPL_SDC) $(SCAN_SDC) build/global_route/$(DESIGN).odb" \
	    $(OPENROAD) flow/detail_route.tcl

# Repair on extracted parasitics, then route the touched nets again in a
# session of its own. Not yet ahead of final: no run has finished routing
# (runs/eco_route.rst)
eco_repair: detail_route
	$(STAGE) eco_repair build/eco_repair/$(DESIGN).odb \
	    "flow/eco.tcl $(COMMON) $(IMPL_SDC) $(SCAN_SDC) build/detail_route/$(DESIGN).odb" \
	    $(OPENROAD) flow/eco.tcl

eco: eco_repair
	$(STAGE) eco build/eco/$(DESIGN).odb \
	    "flow/eco_route.tcl $(COMMON) $(IMPL_SDC) $(SCAN_SDC) build/eco_repair/$(DESIGN).odb" \
	    $(OPENROAD) flow/eco_route.tcl

# Fill, the final database, GDS and netlist
final: detail_route
	$(STAGE) final build/final/$(DESIGN).gds \
	    "flow/finish.tcl $(COMMON) build/detail_route/$(DESIGN).odb build/scan/chains.txt" \
	    $(OPENROAD) flow/finish.tcl

backend: views

# Clock insertion and skew by mode and corner, and the SLVT share, of the
# final database or of ODB=...
clock-report:
	CLOCK_ODB=$(or $(ODB),build/final/$(DESIGN).odb) $(OPENROAD) scripts/clock_report.tcl

vt-share:
	VT_ODB=$(or $(ODB),build/final/$(DESIGN).odb) $(OPENROAD) scripts/vt_share.tcl

# Whether each clock pair of the scan-hop exceptions covers paths in F1 or
# F2 (stands in for the sign-off command's count), or of HOP_SDC=...
hop-exceptions:
	HOP_ODB=$(or $(ODB),build/final/$(DESIGN).odb) $(if $(HOP_SDC),HOP_SDC=$(HOP_SDC)) $(OPENROAD) scripts/check_hop_exceptions.tcl

# Hold buffers by the pin that each chain of them ends on, of the global
# route database or of ODB=...
hold-buffers:
	HOLD_ODB=$(or $(ODB),build/global_route/$(DESIGN).odb) $(OPENROAD) scripts/hold_buffers.tcl

# Picture of the routed layout
report-layout:
	QT_QPA_PLATFORM=offscreen LAYOUT_STAGE=$(or $(STAGE_NAME),final) $(OPENROAD) flow/report_layout.tcl

# Hand-off views of the final database: GDS, LEF, netlists with and without
# supplies, SPEF and Liberty of f1 and f2 at each corner, SDC of every mode.
# The checksum list is written last.
views: final
	$(STAGE) views build/views/$(DESIGN).sha256 \
	    "flow/views.tcl $(COMMON) constraints/vitreous_dpd_f1.sdc constraints/vitreous_dpd_f2.sdc constraints/vitreous_dpd_shift.sdc $(SCAN_SDC) /opt/signoff/sdc.tcl build/final/$(DESIGN).odb build/final/$(DESIGN).gds" \
	    $(OPENROAD) flow/views.tcl

# Read every view back against its source, of build/views or VIEWS_DIR=...
.PHONY: check-views
check-views:
	VIEWS_ODB=$(or $(ODB),build/final/$(DESIGN).odb) $(OPENROAD) scripts/check_views.tcl
