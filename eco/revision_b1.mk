# ============================================================================
# revision_b1.mk : revision B1, a metal revision of revision B
# ============================================================================
# Revision B1's sources are revision B's with eco/revision_b1.patch applied.
# They are synthesized for the proofs and the bench, and its layout is
# revision B's routed layout changed in metal by flow/metal_eco.tcl.
REV_B1_BUILD := $(BUILD)/b1
REV_B1_SRC   := $(REV_B1_BUILD)/src
REV_B1_PATCH := eco/revision_b1.patch
REV_B1_MAKE   = $(MAKE) --no-print-directory BUILD=$(REV_B1_BUILD) DESIGN_JSON=$(REV_B1_SRC)/design.json \
  SIGNOFF=signoff/$(DESIGN)_b1.toml COMMITTED_VIEWS=views/revision_b1 \
  FLOORPLAN_UTILIZATION=$(REV_B_UTILIZATION) FLOORPLAN_MISS_KEY= SPARE_CELLS=1 METAL_ECO_BASE=$(REV_B_BUILD)/layout

# ---------------------------------------------------------------- sources
$(STAMPS)/rev-b1-src: FORCE
	$(call stamp,$(REV_B_PATCH) $(REV_B_POWER_PATCH) $(REV_B1_PATCH) design.json $(RTL_FILES) $(TB_FILES) scripts/relocate_design.py)

$(REV_B1_SRC)/design.json: $(STAMPS)/rev-b1-src
	rm -rf $(REV_B1_SRC) && mkdir -p $(REV_B1_SRC)
	cp -r rtl tb design.json $(REV_B1_SRC)/
	patch -s -p1 --no-backup-if-mismatch -d $(REV_B1_SRC) < $(REV_B_PATCH)
	patch -s -p1 --no-backup-if-mismatch -d $(REV_B1_SRC) < $(REV_B_POWER_PATCH)
	patch -s -p1 --no-backup-if-mismatch -d $(REV_B1_SRC) < $(REV_B1_PATCH)
	python3 scripts/relocate_design.py $@ $(REV_B1_SRC)

# ---------------------------------------------------------------- any target of revision B1
# make rev-b1-TARGET runs TARGET for revision B1. The layout targets need
# revision B's routed layout first (make rev-b-gds).
.PHONY: rev-b1-src
rev-b1-src: $(REV_B1_SRC)/design.json

rev-b1-%: $(REV_B1_SRC)/design.json
	$(REV_B1_MAKE) $*
