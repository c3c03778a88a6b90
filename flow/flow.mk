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
# Placement buffers the reset ports like any other net, and the clock tree
# stage gives each copy its own driver, so only its layouts and later ones
# are checked for reset cells shared by the copies.
RESET_PORTS   := rst_n hresetn
# Utilization at the floorplan in percent (specification, section 14.1):
# 43% for revision A, which sized the outline; revision B's make passes the
# specification's figure for it. A miss of the target stands only as the row
# FLOORPLAN_MISS_KEY of the pending list; revision B's make leaves it empty.
FLOORPLAN_UTILIZATION ?= 43
FLOORPLAN_MISS_KEY    ?= base_utilization
FLOORPLAN_MISS_ARGS    = $(if $(FLOORPLAN_MISS_KEY),--pending signoff/pending --utilization-miss $(FLOORPLAN_MISS_KEY))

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
	  --utilization $(FLOORPLAN_UTILIZATION) $(FLOORPLAN_MISS_ARGS) $(if $(filter 1,$(SPARE_CELLS)),--spares)
	python3 scripts/check_separation.py $(LAYOUT_DIR)/placed.def $(LAYOUT_VIEWS) \
	  --clock-ports $(CLOCK_PORTS) --report $(LAYOUT_DIR)/separation.rpt
	python3 scripts/report_utilization.py $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def

check-cases: $(LAYOUT_DIR)/placed.def
	scripts/check_cases.sh $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def $(FLOORPLAN_UTILIZATION) \
	  $(if $(filter 1,$(SPARE_CELLS)),--spares) $(FLOORPLAN_MISS_ARGS)

# ---------------------------------------------------------------- outline freeze
# At RTL freeze the outline sized from the netlist becomes the fixed one.
.PHONY: freeze-outline
freeze-outline: $(LAYOUT_DIR)/floorplan.def
	cp $(LAYOUT_DIR)/outline.tcl flow/outline.tcl

# ---------------------------------------------------------------- clock tree, routing and ECO
# Each stage starts from the database of the one before and writes its own
# database and DEF, so it can be run again alone.
LATER_STAGE_FILES := flow/cts.tcl flow/route.tcl flow/eco.tcl flow/metal_eco.tcl scripts/clock_report.tcl scripts/def_to_gds.py \
  flow/handoff_spef.tcl flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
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

# A metal revision's final layout comes from its base's, by the metal-only
# stage, in place of the ECO stage below.
METAL_ECO_FILES := flow/metal_eco.tcl flow/config.tcl flow/copies.tcl scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk

ifeq ($(METAL_ECO_BASE),)
# The ECO stage edits the routed database and routes only the nets it touched.
$(STAMPS)/eco: $(ROUTED_DEF) FORCE
	$(call stamp,$(ROUTED_DEF) $(ECO_FILES))

$(FINAL_DEF) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v &: $(STAMPS)/eco
	$(call run-router,flow/eco.tcl,$(LAYOUT_DIR)/eco.log)

else
# The stage reads the revision's synthesized constraints and the run-time
# SRAM views, so its synthesis comes first.
$(STAMPS)/metal-eco: $(MACRO_LIB) $(MACRO_LEF) $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).sdc FORCE
	$(call stamp,$(METAL_ECO_BASE)/final.def $(MACRO_LEF) $(METAL_ECO_FILES))

$(FINAL_DEF) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v &: $(STAMPS)/metal-eco
	@mkdir -p $(LAYOUT_DIR)
	$(call run-router,flow/metal_eco.tcl,$(LAYOUT_DIR)/metal_eco.log)
endif

.PHONY: cts route eco cts-checks
cts: $(CTS_DEF)
route: $(ROUTED_DEF)
eco: $(FINAL_DEF)

cts-checks: $(CTS_DEF)
	python3 scripts/check_separation.py $(CTS_DEF) $(LAYOUT_VIEWS) \
	  --clock-ports $(CLOCK_PORTS) --reset-ports $(RESET_PORTS) --report $(LAYOUT_DIR)/separation_cts.rpt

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
	  --clock-ports $(CLOCK_PORTS) --reset-ports $(RESET_PORTS) --report $(LAYOUT_DIR)/separation_routed.rpt
	python3 scripts/report_utilization.py $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(FINAL_DEF)

# The reset check must fail on a copy of the latest layout in which copy a's
# driver of hresetn resets copy b as well. The unchanged layout must pass
# first, so that the moved loads alone make the failure.
SEPARATION_CASE_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(CTS_DEF))
SEPARATION_CASE_DIR := $(BUILD)/checks/separation_case

.PHONY: separation-check-case
separation-check-case:
	rm -rf $(SEPARATION_CASE_DIR) && mkdir -p $(SEPARATION_CASE_DIR)
	python3 scripts/check_separation.py $(SEPARATION_CASE_DEF) $(LAYOUT_VIEWS) --reset-ports $(RESET_PORTS) \
	  > $(SEPARATION_CASE_DIR)/unchanged.log || true
	tail -1 $(SEPARATION_CASE_DIR)/unchanged.log
	grep -q '^CHECK PASS reset ownership' $(SEPARATION_CASE_DIR)/unchanged.log
	python3 tests/share_reset_driver.py $(SEPARATION_CASE_DEF) $(SEPARATION_CASE_DIR)/shared.def --port hresetn
	python3 scripts/check_separation.py $(SEPARATION_CASE_DIR)/shared.def $(LAYOUT_VIEWS) --reset-ports $(RESET_PORTS) \
	  > $(SEPARATION_CASE_DIR)/shared.log || true
	grep '^reset cell\|^CHECK' $(SEPARATION_CASE_DIR)/shared.log
	grep -q '^CHECK FAIL reset ownership' $(SEPARATION_CASE_DIR)/shared.log
	grep -q '^reset cell hresetn_driver_a[0-9]* (sky130_fd_sc_hd__buf_4) serves a, b$$' $(SEPARATION_CASE_DIR)/shared.log

# Slack and electrical checks alone, in a folder of their own, between layouts.
slack-signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF) --only slack,electrical --out $(BUILD)/signoff-slack

# ---------------------------------------------------------------- hand-off views
# GDS, abstract LEF, a Liberty view for each corner (one session each),
# netlist, and for each corner its parasitics and each mode's constraints as
# plain SDC.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift

# The parasitics and the constraints are made in OpenROAD from the DEF, as
# sign-off makes them. The router's extraction held 6.5% more capacitance than
# sign-off's, and on sign-off's parasitics the router took other registers as
# nearest the mean clock arrival than sign-off's timer. $(1) script, $(2) log.
define run-openroad
openroad -exit -no_splash -threads 4 -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef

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
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(call run-openroad,flow/handoff_spef.tcl,$(HANDOFF_DIR)/handoff_spef_$$corner.log); \
	  for mode in $(HANDOFF_MODES); do \
	    MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	      $(call run-openroad,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/handoff_sdc_$${mode}_$$corner.log); \
	  done; \
	done
	rm $(HANDOFF_DIR)/view.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; \
	  test -s $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; \
	  for mode in $(HANDOFF_MODES); do test -s $(HANDOFF_DIR)/$(DESIGN)_$${mode}_$$corner.sdc; done; \
	done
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

# ---------------------------------------------------------------- hand-off constraints check
# OpenSTA (sta), an open tool, stands for the chip integrator's timer.
# Each session reads the hand-off netlist, one corner's SPEF and that
# corner's SDC of one mode with the kit's Liberty alone, and compares the port
# slacks with sign-off's own for that mode and corner.
SIGNOFF_TIMING_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF)))/timing
HANDOFF_CHECK_DIR  := $(BUILD)/checks/handoff_sdc

# $(1) mode, $(2) corner, $(3) sign-off's timing folder, $(4) log, $(5) the
# session's own figures; CHECK_SDC in the environment stands in for the
# hand-off SDC.
define run-sdc-check
HANDOFF_DIR=$(HANDOFF_DIR) MODE=$(1) CORNER=$(2) SIGNOFF_TIMING_DIR=$(3) CHECK_FIGURES=$(5) \
  sta -no_splash -exit scripts/check_handoff_sdc.tcl > $(4) 2>&1
endef

.PHONY: handoff-sdc-check handoff-sdc-check-case
handoff-sdc-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  run=$(HANDOFF_CHECK_DIR)/$${mode}_$$corner; \
	  $(call run-sdc-check,$$mode,$$corner,$(SIGNOFF_TIMING_DIR),$$run.log,$$run.tsv) || status=1; \
	  grep '^CHECK' $$run.log || { tail -5 $$run.log; status=1; }; \
	  grep -q '^CHECK PASS' $$run.log || status=1; \
	done; done; \
	exit $$status

# The check must fail on a copy of the slow corner's func SDC whose agg_ready
# budget is 5 ps longer, timed against sign-off's figures. The unchanged file
# must pass first, so that the shift alone makes the failure.
HANDOFF_CASE_DIR := $(HANDOFF_CHECK_DIR)/case

handoff-sdc-check-case:
	rm -rf $(HANDOFF_CASE_DIR) && mkdir -p $(HANDOFF_CASE_DIR)
	$(call run-sdc-check,func,ss_100C_1v60,$(SIGNOFF_TIMING_DIR),$(HANDOFF_CASE_DIR)/unchanged.log,$(HANDOFF_CASE_DIR)/unchanged.tsv) || true
	tail -1 $(HANDOFF_CASE_DIR)/unchanged.log
	grep -q '^CHECK PASS' $(HANDOFF_CASE_DIR)/unchanged.log
	awk '/^set_input_delay .* -max .*\{agg_ready\}\]$$/ { $$2 = sprintf("%.6f", $$2 + 0.005); shifted++ } { print } \
	  END { exit shifted != 1 }' $(HANDOFF_DIR)/$(DESIGN)_func_ss_100C_1v60.sdc > $(HANDOFF_CASE_DIR)/shifted.sdc
	CHECK_SDC=$(HANDOFF_CASE_DIR)/shifted.sdc $(call run-sdc-check,func,ss_100C_1v60,$(SIGNOFF_TIMING_DIR),$(HANDOFF_CASE_DIR)/shifted.log,$(HANDOFF_CASE_DIR)/shifted.tsv) || true
	grep '^differs:\|^CHECK' $(HANDOFF_CASE_DIR)/shifted.log
	grep -q '^CHECK FAIL' $(HANDOFF_CASE_DIR)/shifted.log
	grep -q '^differs: setup agg_ready: \(4\.99\|5\.00\)[0-9] ps apart' $(HANDOFF_CASE_DIR)/shifted.log
