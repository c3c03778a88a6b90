# ============================================================================
# revision_b.mk : revision B built from revision A and its patch
# ============================================================================
# Revision B is a copy of revision A's rtl/, tb/ and design.json with the
# patch applied. It is synthesized, laid out and signed off in a build folder
# of its own, through the same targets, in revision A's floorplan.
REV_B_BUILD := $(BUILD)/b
REV_B_SRC   := $(REV_B_BUILD)/src
REV_B_PATCH := eco/revision_b.patch
# Power recovery of release 1.1 (specification, section 16.8), applied after
# the sequence-checking patch.
REV_B_POWER_PATCH := eco/revision_b_power.patch
REV_B_MAKE   = $(MAKE) --no-print-directory BUILD=$(REV_B_BUILD) DESIGN_JSON=$(REV_B_SRC)/design.json \
  SIGNOFF=signoff/$(DESIGN)_b.toml COMMITTED_VIEWS=views/revision_b \
  FLOORPLAN_UTILIZATION=$(REV_B_UTILIZATION) FLOORPLAN_MISS_KEY= SPARE_CELLS=1
# Revision B's utilization at the floorplan in revision A's frozen outline
# (specification, section 16.6: 46.0%). The spare cells come with placement.
REV_B_UTILIZATION := 46.0

# ---------------------------------------------------------------- sources
$(STAMPS)/rev-b-src: FORCE
	$(call stamp,$(REV_B_PATCH) $(REV_B_POWER_PATCH) design.json $(RTL_FILES) $(TB_FILES) scripts/relocate_design.py)

$(REV_B_SRC)/design.json: $(STAMPS)/rev-b-src
	rm -rf $(REV_B_SRC) && mkdir -p $(REV_B_SRC)
	cp -r rtl tb design.json $(REV_B_SRC)/
	patch -s -p1 --no-backup-if-mismatch -d $(REV_B_SRC) < $(REV_B_PATCH)
	patch -s -p1 --no-backup-if-mismatch -d $(REV_B_SRC) < $(REV_B_POWER_PATCH)
	python3 scripts/relocate_design.py $@ $(REV_B_SRC)

# ---------------------------------------------------------------- any target of revision B
# make rev-b-TARGET runs TARGET for revision B, for example rev-b-bench.
.PHONY: rev-b-src
rev-b-src: $(REV_B_SRC)/design.json

rev-b-%: $(REV_B_SRC)/design.json
	$(REV_B_MAKE) $*
