# ============================================================================
# flow.mk : layout reports, picture, checks and outline freeze
# ============================================================================
# Included by the Makefile after tools/tools.mk, which gives run-router.

LAYOUT_DIR    ?= $(BUILD)/layout
LAYOUT_VIEWS  := $(LAYOUT_DIR)/views
LAYOUT_REPORT := $(LAYOUT_DIR)/reports
LAYOUT_IMAGE  := $(LAYOUT_DIR)/layout_placed.png
LIMITS        := signoff/$(DESIGN).limits.toml
CLOCK_PORTS   := clk hclk
# Utilization at the floorplan in percent: revision A's outline was sized for
# 43%; revision B's make passes the specification's figure for it.
FLOORPLAN_UTILIZATION ?= 43

# ---------------------------------------------------------------- reports
.PHONY: layout-report
layout-report: $(LAYOUT_DIR)/placed.def
	STAGE=placed $(call run-router,flow/report.tcl,$(LAYOUT_DIR)/report.log)
	python3 scripts/report_utilization.py $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def \
	  | tee $(LAYOUT_REPORT)/utilization.rpt

# ---------------------------------------------------------------- picture
# The router draws no pictures, so OpenROAD reads the DEF headless.
.PHONY: layout-picture
layout-picture: $(LAYOUT_DIR)/placed.def
	DEF_FILE=$(LAYOUT_DIR)/placed.def IMAGE_FILE=$(LAYOUT_IMAGE) IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $(LAYOUT_IMAGE)

# ---------------------------------------------------------------- checks
.PHONY: layout-checks check-cases
layout-checks: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(LAYOUT_DIR)/placed.def \
	  --views $(LAYOUT_VIEWS) --config flow/config.tcl --limits $(LIMITS) \
	  --utilization $(FLOORPLAN_UTILIZATION)
	python3 scripts/check_separation.py $(LAYOUT_DIR)/placed.def $(LAYOUT_VIEWS) \
	  --clock-ports $(CLOCK_PORTS) --report $(LAYOUT_DIR)/separation.rpt
	python3 scripts/report_utilization.py $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def

check-cases: $(LAYOUT_DIR)/placed.def
	scripts/check_cases.sh $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def $(FLOORPLAN_UTILIZATION)

# ---------------------------------------------------------------- outline freeze
# At RTL freeze the outline sized from the netlist becomes the fixed one.
.PHONY: freeze-outline
freeze-outline: $(LAYOUT_DIR)/floorplan.def
	cp $(LAYOUT_DIR)/outline.tcl flow/outline.tcl

# ---------------------------------------------------------------- clock tree, routing and ECO
# Each stage starts from the database of the one before and writes its own
# database and DEF, so it can be run again alone.
LATER_STAGE_FILES := flow/cts.tcl flow/route.tcl flow/eco.tcl scripts/clock_report.tcl scripts/def_to_gds.py
CTS_FILES   := flow/cts.tcl flow/config.tcl flow/copies.tcl scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk tools/hooks/clock_tree.tcl
ROUTE_FILES := flow/route.tcl flow/config.tcl flow/copies.tcl scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk
ECO_FILES   := flow/eco.tcl flow/config.tcl flow/copies.tcl scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk tools/hooks/eco_repair.tcl
CTS_DEF     := $(LAYOUT_DIR)/cts.def
ROUTED_DEF  := $(LAYOUT_DIR)/routed.def
FINAL_DEF   := $(LAYOUT_DIR)/final.def
FINAL_GDS   := $(LAYOUT_DIR)/final.gds
ROUTED_IMAGE := doc/layout_routed.png

$(STAMPS)/cts: $(LAYOUT_DIR)/placed.def FORCE
	$(call stamp,$(LAYOUT_DIR)/placed.def $(CTS_FILES))

$(CTS_DEF) $(LAYOUT_DIR)/cts.odb &: $(STAMPS)/cts
	$(call run-router,flow/cts.tcl,$(LAYOUT_DIR)/cts.log)

$(STAMPS)/route: $(CTS_DEF) FORCE
	$(call stamp,$(CTS_DEF) $(ROUTE_FILES))

$(ROUTED_DEF) $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.v &: $(STAMPS)/route
	$(call run-router,flow/route.tcl,$(LAYOUT_DIR)/route.log)

# The ECO stage edits the routed database and routes only the nets it touched.
$(STAMPS)/eco: $(ROUTED_DEF) FORCE
	$(call stamp,$(ROUTED_DEF) $(ECO_FILES))

$(FINAL_DEF) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v &: $(STAMPS)/eco
	$(call run-router,flow/eco.tcl,$(LAYOUT_DIR)/eco.log)

.PHONY: cts route eco
cts: $(CTS_DEF)
route: $(ROUTED_DEF)
eco: $(FINAL_DEF)

# ---------------------------------------------------------------- GDS
# The routed DEF takes the kit's cell layouts and the SRAM's in KLayout.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS      := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS     := $(KIT)/sky130_sram_macros/gds/$(MACRO).gds

$(STAMPS)/gds: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) $(MACRO_LEF) scripts/def_to_gds.py)

$(FINAL_GDS): $(STAMPS)/gds
	$(LAYOUT_PYTHON) scripts/def_to_gds.py $(FINAL_DEF) $@ --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(MACRO_LEF) --gds $(CELL_GDS) --gds $(MACRO_GDS)

.PHONY: gds
gds: $(FINAL_GDS)

# ---------------------------------------------------------------- routed reports and checks
.PHONY: clock-report routed-picture routed-checks slack-signoff
clock-report: $(FINAL_DEF)
	CLOCK_REPORT_STAGE=final $(call run-router,scripts/clock_report.tcl,$(LAYOUT_DIR)/clock_report.log)
	grep '^clock report\|^port tree' $(LAYOUT_DIR)/clock_report.log

routed-picture: $(FINAL_DEF)
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(ROUTED_IMAGE) IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1
	test -s $(ROUTED_IMAGE)

routed-checks: $(FINAL_DEF)
	python3 scripts/check_separation.py $(FINAL_DEF) $(LAYOUT_VIEWS) \
	  --clock-ports $(CLOCK_PORTS) --report $(LAYOUT_DIR)/separation_routed.rpt
	python3 scripts/report_utilization.py $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(FINAL_DEF)

# Slack and electrical checks alone, in a folder of their own, between layouts.
slack-signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF) --only slack,electrical --out $(BUILD)/signoff-slack

# ---------------------------------------------------------------- hand-off views
# GDS, abstract LEF, a Liberty view for each corner (one session each),
# netlist, parasitics and the constraints of both modes.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff
handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_DIR)/view.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(call run-router,flow/handoff.tcl,$(HANDOFF_DIR)/handoff_$$corner.log); \
	done
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(FINAL_DEF:.def=.v) $(HANDOFF_DIR)/$(DESIGN).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(FINAL_DEF:.def=)_$$corner.spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; \
	done
	cp constraints/func.sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
	rm $(HANDOFF_DIR)/view.sdc
	for corner in $(HANDOFF_CORNERS); do test -s $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; done
	test -s $(HANDOFF_DIR)/$(DESIGN).lef
	sed -i -e '1i /* $(VIEW_NOTE) */' -e '/generated-by:/d' $(HANDOFF_DIR)/$(DESIGN)_*.lib
	sed -i -e '1i # $(VIEW_NOTE)' -e '/generated-by:/d' $(HANDOFF_DIR)/$(DESIGN).lef
	ls -l $(HANDOFF_DIR)

# The abstract and the timing views are committed under $(COMMITTED_VIEWS),
# and sign-off compares them with the ones just built ([[rebuilt]]).
COMMITTED_VIEWS ?= views/revision_a
VIEW_NOTE        = Generated by make handoff (flow/handoff.tcl) from $(FINAL_DEF); do not edit.

.PHONY: views
views: handoff
	mkdir -p $(COMMITTED_VIEWS)
	rm -f $(COMMITTED_VIEWS)/$(DESIGN).lef $(COMMITTED_VIEWS)/$(DESIGN)_*.lib
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_*.lib $(COMMITTED_VIEWS)/

