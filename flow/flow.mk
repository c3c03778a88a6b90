# ============================================================================
# flow.mk : layout reports, picture, checks and outline freeze
# ============================================================================
# Included by the Makefile after tools/tools.mk, which gives run-router.

LAYOUT_DIR    ?= $(BUILD)/layout
LAYOUT_VIEWS  := $(LAYOUT_DIR)/views
LAYOUT_REPORT := $(LAYOUT_DIR)/reports
LAYOUT_IMAGE  := $(LAYOUT_DIR)/layout_placed.png
LIMITS        := signoff/$(DESIGN).limits.toml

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
	  --views $(LAYOUT_VIEWS) --config flow/config.tcl --limits $(LIMITS)
	python3 scripts/check_separation.py $(LAYOUT_DIR)/placed.def $(LAYOUT_VIEWS) \
	  --report $(LAYOUT_DIR)/separation.rpt
	python3 scripts/report_utilization.py $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def

check-cases: $(LAYOUT_DIR)/placed.def
	scripts/check_cases.sh $(LAYOUT_VIEWS) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def

# ---------------------------------------------------------------- outline freeze
# At RTL freeze the outline sized from the netlist becomes the fixed one.
.PHONY: freeze-outline
freeze-outline: $(LAYOUT_DIR)/floorplan.def
	cp $(LAYOUT_DIR)/outline.tcl flow/outline.tcl
