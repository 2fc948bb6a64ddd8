# Back-end stages, included by the Makefile after its stage settings

# Scan hops, read from the clock tree on
SCAN_SDC := constraints/vitreous_dpd_scan_hops.sdc

.PHONY: scan_stitch clock_tree global_route detail_route eco_size eco_hold eco_route eco_vt final views backend
.PHONY: clock-report vt-share hop-exceptions hold-buffers report-layout report-floorplan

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
	    "flow/global_route.tcl flow/hold_repair.tcl flow/port_hold.tcl $(COMMON) $(IMPL_SDC) $(SCAN_SDC) build/clock_tree/$(DESIGN).odb" \
	    $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	$(STAGE) detail_route build/detail_route/$(DESIGN).odb \
	    "flow/detail_route.tcl $(COMMON) $(IMPL_SDC) $(SCAN_SDC) build/global_route/$(DESIGN).odb" \
	    $(OPENROAD) flow/detail_route.tcl

# Post-route ECO in four sessions: setup repair by cell sizing at SS on the
# extracted routed wires (eco_size), hold buffers on the same extraction
# and new guides for the changed nets (eco_hold), a detailed route of the
# block again from the guides (eco_route), which copies the detailed route
# where neither stage changed anything, then threshold-flavor swaps for
# setup and slew on that route's own extraction, which keep every wire
# (eco_vt). runs/eco_route.rst gives the reasons.
eco_size: detail_route
	$(STAGE) eco_size build/eco_size/$(DESIGN).odb \
	    "flow/eco_size.tcl flow/eco_common.tcl $(COMMON) constraints/vitreous_dpd_f1.sdc $(SCAN_SDC) build/detail_route/$(DESIGN).odb" \
	    $(OPENROAD) flow/eco_size.tcl

eco_hold: eco_size
	$(STAGE) eco_hold build/eco_hold/$(DESIGN).odb \
	    "flow/eco.tcl flow/eco_common.tcl $(COMMON) constraints/vitreous_dpd_shift.sdc build/eco_size/$(DESIGN).odb build/eco_size/resized.txt" \
	    $(OPENROAD) flow/eco.tcl

eco_route: eco_hold
	$(STAGE) eco_route build/eco_route/$(DESIGN).odb \
	    "flow/eco_route.tcl $(COMMON) build/eco_hold/$(DESIGN).odb build/eco_hold/edits.txt build/eco_hold/before.spef" \
	    $(OPENROAD) flow/eco_route.tcl

eco_vt: eco_route
	$(STAGE) eco_vt build/eco_vt/$(DESIGN).odb \
	    "flow/eco_vt.tcl flow/eco_common.tcl $(COMMON) constraints/vitreous_dpd_f1.sdc $(SCAN_SDC) build/eco_route/$(DESIGN).odb build/eco_route/$(DESIGN).spef" \
	    $(OPENROAD) flow/eco_vt.tcl

# Fill, the final database, GDS and netlist
final: eco_vt
	$(STAGE) final build/final/$(DESIGN).gds \
	    "flow/finish.tcl $(COMMON) build/eco_vt/$(DESIGN).odb build/scan/chains.txt" \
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

# Picture of the floorplan: cells by zone, macros and pin groups, of
# FLOORPLAN_STAGE (final) or FLOORPLAN_ODB=path
report-floorplan:
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/report_floorplan.tcl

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
