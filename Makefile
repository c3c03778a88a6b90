# ============================================================================
# Makefile : build, check and sign off uplink_decoder
# ============================================================================
SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# ---------------------------------------------------------------- settings
DESIGN      := uplink_decoder
BUILD       ?= build
DESIGN_JSON ?= design.json
SIGNOFF     ?= signoff/$(DESIGN).toml

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

design_list = $(shell test -f $(DESIGN_JSON) && python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
  [d := d[key] for key in sys.argv[1:]]; print(" ".join(d))' $(1))
RTL_FILES  := $(call design_list,files)
TB_FILES   := $(call design_list,bench files)

KIT       := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB  := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO     := sky130_sram_1kbyte_1rw1r_32x256_8

SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
VIEWS_DIR  := $(LAYOUT_DIR)/views
STAMPS     := $(BUILD)/stamps

MACRO_LIB := $(VIEWS_DIR)/$(MACRO)_TT_1p8V_25C.lib
MACRO_LEF := $(VIEWS_DIR)/$(MACRO).lef

# The layout scripts find the synthesized netlist and their folder here.
export NETLIST     = $(SYNTH_NETLIST)
export SDC         = $(SYNTH_SDC)
export RESULTS_DIR = $(LAYOUT_DIR)
# Spare cells at the floorplan: revision B's make sets it (eco/revision_b.mk).
SPARE_CELLS ?= 0
export SPARE_CELLS

include tools/tools.mk
include flow/flow.mk
include eco/revision_b.mk
include eco/revision_b1.mk

# ---------------------------------------------------------------- content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage
# that depends on it is redone for new content and never for a new date.
# The new sums go to a file of the shell's own, since CI's side-by-side makes
# check the same stamps at once.
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(1); { $(TOOL_VERSIONS); } 2>&1 | grep -v '^generated-by'; } > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- macro views
# Run-time copies of the SRAM views, shared by synthesis and layout. The
# Liberty loses the 0.04 ns pin limit, which stops repair at the slow corner,
# and the SDC's limit holds those pins instead.
$(MACRO_LIB) $(MACRO_LEF) &: flow/macro_views.tcl
	tclsh flow/macro_views.tcl $(KIT)/sky130_sram_macros/lef/$(MACRO).lef \
	  $(KIT)/sky130_sram_macros/lib/$(MACRO)_TT_1p8V_25C.lib $(VIEWS_DIR)

.PHONY: macros
macros: $(MACRO_LIB) $(MACRO_LEF)

# ---------------------------------------------------------------- synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC     := $(SYNTH_DIR)/$(DESIGN).sdc

$(STAMPS)/synth: $(MACRO_LIB) $(MACRO_LEF) FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) constraints/func.sdc tools/tools.mk $(SYNTHESIS_INPUTS) $(MACRO_LIB) $(MACRO_LEF))

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call run-synthesis,$(SYNTH_DIR),constraints/func.sdc)
	cp constraints/func.sdc $(SYNTH_SDC)
	python3 checks/unit_counts.py $(SYNTH_NETLIST) $(CELL_LIB) $(MACRO_LIB) | tee $(SYNTH_DIR)/units.txt

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# ---------------------------------------------------------------- model
# Murphi checks of the frame buffer's port ordering, outside CI (Debian's rumur).
include model/model.mk

# ---------------------------------------------------------------- bench
# The testbench runs in Verilator, as the sign-off runs it.
.PHONY: bench
bench: $(BUILD)/bench.passed

# ---------------------------------------------------------------- layout
# The layout scripts take the synthesized netlist and constraints above.
FLOORPLAN_DEF := $(LAYOUT_DIR)/floorplan.def
PLACED_DEF    := $(LAYOUT_DIR)/placed.def
PLACED_NET    := $(LAYOUT_DIR)/placed.v
# The later stages' own scripts (flow.mk) feed only those stages.
LAYOUT_FILES   = $(sort $(filter-out $(LATER_STAGE_FILES),$(wildcard flow/* scripts/*)) tools/tools.mk)

# A metal revision (METAL_ECO_BASE set) keeps its base's floorplan and
# placement, which the own checks read.
ifeq ($(METAL_ECO_BASE),)
$(STAMPS)/floorplan: $(SYNTH_NETLIST) $(SYNTH_SDC) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) $(MACRO_LEF) $(MACRO_LIB) $(LAYOUT_FILES))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan
	@mkdir -p $(LAYOUT_DIR)
	$(call run-router,flow/floorplan.tcl,$(LAYOUT_DIR)/floorplan.log)

$(STAMPS)/place: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(FLOORPLAN_DEF) $(LAYOUT_FILES))

$(PLACED_DEF) $(PLACED_NET) &: $(STAMPS)/place
	$(call run-router,flow/place.tcl,$(LAYOUT_DIR)/place.log)

else
$(FLOORPLAN_DEF) $(PLACED_DEF) &: $(METAL_ECO_BASE)/floorplan.def $(METAL_ECO_BASE)/placed.def
	@mkdir -p $(LAYOUT_DIR)
	cp $(METAL_ECO_BASE)/floorplan.def $(METAL_ECO_BASE)/placed.def $(METAL_ECO_BASE)/place.log $(LAYOUT_DIR)/
endif

.PHONY: floorplan place
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_NET)

# ---------------------------------------------------------------- checks on the placed layout
# Unmatched constraints, unconstrained endpoints, illegal macros and open
# supply pins, in each mode. A check that prints no verdict fails too.
CHECK_DIR := $(BUILD)/checks
MODES     := func shift

$(STAMPS)/placed-checks: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_DEF) $(MODES:%=constraints/%.sdc) checks/placed.tcl flow/config.tcl)

$(CHECK_DIR)/placed.passed: $(STAMPS)/placed-checks
	@mkdir -p $(CHECK_DIR)
	for mode in $(MODES); do \
	  CHECK_SDC=constraints/$$mode.sdc CHECK_DEF=$(PLACED_DEF) \
	    $(call run-router,checks/placed.tcl,$(CHECK_DIR)/placed_$$mode.log); \
	done
	grep -h '^CHECK' $(MODES:%=$(CHECK_DIR)/placed_%.log)
	test "$$(cat $(MODES:%=$(CHECK_DIR)/placed_%.log) | grep -c '^CHECK PASS')" -eq $$((6 * $(words $(MODES))))
	touch $@

.PHONY: placed-checks
placed-checks: $(CHECK_DIR)/placed.passed

# ---------------------------------------------------------------- equivalence
PROOF_DIR := $(BUILD)/equivalence

$(STAMPS)/equivalence: $(PLACED_NET) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(RTL_FILES) $(PLACED_NET) $(SYNTH_NETLIST) $(MACRO_LIB) tools/tools.mk $(EQUIVALENCE_INPUTS))

$(PROOF_DIR)/passed: $(STAMPS)/equivalence
	$(call run-equivalence,$(PLACED_NET),$(PROOF_DIR))
	touch $@

.PHONY: equivalence
equivalence: $(PROOF_DIR)/passed

# ---------------------------------------------------------------- sign-off
SIGNOFF_FILES  = $(SIGNOFF) signoff/$(DESIGN).limits.toml $(DESIGN_JSON) $(MODES:%=constraints/%.sdc)
BENCH_FILES    = $(RTL_FILES) $(TB_FILES) tb/$(MACRO).sv $(SIGNOFF_FILES) signoff/pending

$(STAMPS)/bench: FORCE
	$(call stamp,$(BENCH_FILES))

$(BUILD)/bench.passed: $(STAMPS)/bench
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench
	touch $@

# The design and bench checks alone, as CI runs them for revisions B and B1.
$(BUILD)/design-bench.passed: $(STAMPS)/bench
	signoff run $(SIGNOFF) --only design,bench --out $(BUILD)/signoff-design-bench
	touch $@

.PHONY: design-bench
design-bench: $(BUILD)/design-bench.passed

$(STAMPS)/early: $(PLACED_DEF) $(MACRO_LEF) FORCE
	$(call stamp,$(PLACED_DEF) $(MACRO_LEF) $(SIGNOFF_FILES))

$(BUILD)/early.passed: $(STAMPS)/early
	signoff run $(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff-early
	touch $@

.PHONY: early signoff
early: $(BUILD)/early.passed

# The three levels from a clean checkout: revision A (its release 1.0
# layout), revision B and revision B1 on B's routed layout. A and B are
# built side by side with their hand-off views, B1 is built while A is
# signed off, and B and B1 are signed off after it, one at a time. A
# sign-off process took 34 GB at its peak and a layout build 9 GB, so only
# B1's metal-only build (6 GB) runs beside a sign-off, and two sign-offs
# never run together (integration datasheet, section 14). Each level's own checks run whatever
# its verdict, and any failure fails the target. Every step's time and peak
# memory go to $(MEMORY_LOG). SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS   ?=
BUILD_LOGS       = $(BUILD)/build-logs
MEMORY_LOG       = $(BUILD)/memory.tsv
MEASURE          = python3 scripts/peak_memory.py --log $(MEMORY_LOG) --label

# $(1) what runs after the builds: revision-signoff or revision-release
define three-levels
@mkdir -p $(BUILD_LOGS) && rm -f $(MEMORY_LOG)
status=0; \
$(MEASURE) "A build" -- $(MAKE) --no-print-directory gds synth handoff > $(BUILD_LOGS)/a.log 2>&1 & build_a=$$!; \
$(MEASURE) "B build" -- $(MAKE) --no-print-directory rev-b-gds rev-b-synth rev-b-handoff > $(BUILD_LOGS)/b.log 2>&1 & build_b=$$!; \
wait $$build_a || { tail -40 $(BUILD_LOGS)/a.log; status=1; }; \
wait $$build_b || { tail -40 $(BUILD_LOGS)/b.log; status=1; }; \
test $$status -eq 0 || exit 1; \
$(MEASURE) "B1 build" -- $(MAKE) --no-print-directory rev-b1-gds rev-b1-synth rev-b1-handoff > $(BUILD_LOGS)/b1.log 2>&1 & build_b1=$$!; \
$(MEASURE) "A $(1)" -- $(MAKE) --no-print-directory $(1) || status=1; \
wait $$build_b1 || { tail -40 $(BUILD_LOGS)/b1.log; exit 1; }; \
$(MEASURE) "B $(1)" -- $(MAKE) --no-print-directory rev-b-$(1) || status=1; \
$(MEASURE) "B1 $(1)" -- $(MAKE) --no-print-directory rev-b1-$(1) || status=1; \
cat $(MEMORY_LOG); \
exit $$status
endef

signoff:
	$(call three-levels,revision-signoff)

# The three levels built as for make signoff, then the sign-off command's
# release bars on each, one after the other. Each run has its own folder
# (signoff-release under each level's build folder).
.PHONY: release revision-release
release:
	$(call three-levels,revision-release)

revision-release: $(FINAL_GDS) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF) --release --out $(BUILD)/signoff-release

# One revision: the sign-off command, then the own checks of its layout.
.PHONY: revision-signoff
revision-signoff: $(FINAL_GDS) $(SYNTH_NETLIST)
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory layout-checks routed-checks clock-report scan-check reset-check || status=1; \
	exit $$status

# ---------------------------------------------------------------- power breakdown
# Workload power of a finished sign-off run by unit, class and register group
# (run power-01). The split runs in OpenROAD, since the router's timer lacks
# the command that sets a pin's activity.
POWER_RUN ?= build/signoff/$(basename $(notdir $(SIGNOFF)))
POWER_DIR := $(BUILD)/power

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	POWER_RUN=$(POWER_RUN) POWER_SPLIT=$(POWER_DIR)/clock_only.tsv openroad -no_splash -no_init -threads 1 \
	  -exit scripts/power_split.tcl > $(POWER_DIR)/split.log 2>&1 || { tail -20 $(POWER_DIR)/split.log; exit 1; }
	grep -q '^REGISTERS [1-9]' $(POWER_DIR)/split.log
	python3 scripts/power_breakdown.py $(POWER_RUN) --clock-only $(POWER_DIR)/clock_only.tsv \
	  --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib | tee $(POWER_DIR)/breakdown.txt

# ---------------------------------------------------------------- checks of the netlists
# Shift through every scan chain, and a four-state reset run. They read the
# netlists as they stand and never rebuild them. CHECK_NETLIST is the routed
# one when it exists. Icarus runs the same testbenches (ICARUS_SIMULATION), about
# 75 times slower on the scan flush.
CHECK_NETLIST      ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(PLACED_NET))
SCAN_WORK          := $(BUILD)/scan_check
RESET_WORK         := $(BUILD)/reset_check
SCAN_SIMULATION    ?= $(NETLIST_SIMULATION)
RESET_SIMULATION   ?= $(NETLIST_SIMULATION)
ICARUS_SIMULATION  := iverilog -g2012 -s {top} -o {work}/netlist.vvp -f {files} && vvp -n {work}/netlist.vvp {plusargs}

.PHONY: scan-check reset-check netlist-check-cases
scan-check:
	python3 scripts/scan_check.py $(CHECK_NETLIST) --report $(LAYOUT_DIR)/place.log \
	  --work $(SCAN_WORK)/netlist --simulator '$(SCAN_SIMULATION)'

reset-check:
	python3 scripts/reset_check.py $(SYNTH_NETLIST) $(CHECK_NETLIST) --work $(RESET_WORK) \
	  --simulator '$(RESET_SIMULATION)'

# Each check must fail on a broken copy of the netlist.
netlist-check-cases:
	python3 tests/break_scan_chain.py $(CHECK_NETLIST) $(SCAN_WORK)/swapped.v --swap 0 2
	python3 scripts/scan_check.py $(SCAN_WORK)/swapped.v --report $(LAYOUT_DIR)/place.log \
	  --work $(SCAN_WORK)/swapped --simulator '$(SCAN_SIMULATION)' > $(SCAN_WORK)/swapped.log || true
	tail -1 $(SCAN_WORK)/swapped.log
	grep -q '^CHECK FAIL' $(SCAN_WORK)/swapped.log
	grep -q '^scan check: chain 0 [0-9]* wrong' $(SCAN_WORK)/swapped.log
	python3 tests/break_scan_chain.py $(CHECK_NETLIST) $(SCAN_WORK)/cut.v --cut 5
	python3 scripts/scan_check.py $(SCAN_WORK)/cut.v --report $(LAYOUT_DIR)/place.log \
	  --work $(SCAN_WORK)/cut --simulator '$(SCAN_SIMULATION)' > $(SCAN_WORK)/cut.log || true
	tail -1 $(SCAN_WORK)/cut.log
	grep -q '^CHECK FAIL' $(SCAN_WORK)/cut.log
	grep -q '^scan check: chain 5 .* [1-9][0-9]* unknown' $(SCAN_WORK)/cut.log
	python3 tests/break_reset.py $(SYNTH_NETLIST) $(RESET_WORK)/unreset.v
	python3 scripts/reset_check.py $(RESET_WORK)/unreset.v --work $(RESET_WORK)/unreset \
	  --simulator '$(RESET_SIMULATION)' > $(RESET_WORK)/unreset.log || true
	tail -1 $(RESET_WORK)/unreset.log
	grep -q '^CHECK FAIL reset: .*agg_valid' $(RESET_WORK)/unreset.log

# ---------------------------------------------------------------- single-copy upsets
# The RTL-only run that forces named copies (specification, section 17).
.PHONY: copy-upsets
copy-upsets:
	scripts/copy_upsets.sh $(DESIGN_JSON) $(BUILD)/copy_upsets

# ---------------------------------------------------------------- continuous integration
.PHONY: ci ci-bench ci-flow ci-checks ci-checks-serial
ci-bench: $(BUILD)/bench.passed

ci-checks: placed-checks layout-checks check-cases scan-check reset-check netlist-check-cases

# The bench checks need only the sources, so they run beside the layout. Once
# it is placed, the proof, the early sign-off and the own checks run side by
# side, the own checks one after another since some share a work folder.
ci-flow: $(PLACED_DEF) $(PLACED_NET)
	$(MAKE) --no-print-directory -j 3 --output-sync=target equivalence early ci-checks-serial

ci-checks-serial:
	$(MAKE) --no-print-directory -j 1 ci-checks

ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-bench ci-flow rev-b-design-bench rev-b1-design-bench

# ---------------------------------------------------------------- housekeeping
.PHONY: clean
clean:
	find -L $(BUILD) -mindepth 1 -maxdepth 1 -exec rm -rf {} +
