# ============================================================================
# tools.mk : commands of the synthesis, layout and proof tools
# ============================================================================

# ---------------------------------------------------------------- programs
SYNTHESIS   := gatesyn
ROUTER      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

# ---------------------------------------------------------------- threads
# Every stage runs on this many threads whatever make is given, and the count
# stands in every stage's stamp, so that two builds of one commit match.
override THREADS := 8

TOOL_VERSIONS = echo threads $(THREADS); $(SYNTHESIS) --version; $(ROUTER) -version; $(EQUIVALENCE) --version

# ---------------------------------------------------------------- synthesis
# $(1) output folder, $(2) constraints
SYNTHESIS_INPUTS := tools/synth.tcl

define run-synthesis
$(SYNTHESIS) tools/synth.tcl $(1) $(THREADS) $(2) $(MACRO_LIB) $(MACRO_LEF) $(RTL_FILES) \
  > $(1)/synthesis.log 2>&1 || { tail -40 $(1)/synthesis.log; exit 1; }
! grep -n '^ERROR' $(1)/synthesis.log
grep -h '^Warning\|^Note: \[FLOW-04\|^Note: \[PROOF' $(1)/synthesis.log > $(1)/warnings.txt || true
endef

# ---------------------------------------------------------------- layout
# A layout step is a script of OpenROAD commands; $(1) script, $(2) log.
ROUTER_RUN = $(ROUTER) -exit -no_splash -threads $(THREADS)

define run-router
$(ROUTER_RUN) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef

# ---------------------------------------------------------------- equivalence
# The prover refuses links and inputs in its own folder, so it runs in the
# real folder with everything one level below. $(1) netlist, $(2) folder.
EQUIVALENCE_INPUTS := tools/equivalence.yaml tools/remove_ports.py

.PHONY: eqcheck
eqcheck: equivalence

define run-equivalence
rm -rf $(2) && mkdir -p $(2)/in
python3 tools/remove_ports.py $(1) $(2)/in/netlist.v uplink_decoder scan_out
$(SYNTHESIS) ref --top uplink_decoder --lib $(CELL_LIB) --lib $(MACRO_LIB) --remove-port scan_out \
  --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
  || { tail -20 $(2)/reference.log; exit 1; }
cp $(CELL_LIB) $(2)/in/cells.lib
cp $(MACRO_LIB) $(2)/in/macro.lib
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
sed 's/^threads: .*/threads: $(THREADS)/' tools/equivalence.yaml > $(2)/job.yaml
cd "$$(readlink -f $(2))"; status=0; $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
  tail -8 run.log; test $$status -eq 0 || { echo "equivalence not proved: exit $$status"; exit 1; }
endef

# ---------------------------------------------------------------- netlist simulation
# Four-state runs of a gate-level netlist with the kit's cell models. The
# scan and reset checks fill in the argument file, top and plusargs.
NETLIST_SIMULATION := $(SIMULATOR) sim -nospecify -f {files} --top {top} {plusargs}
