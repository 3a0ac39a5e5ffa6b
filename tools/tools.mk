# programs
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

PIN_CPUS = taskset -c $(CPUS)

# sources, as listed for sign-off
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))

# a layout stage is one run of the place and route tool on a Tcl script
LAYOUT_HOOKS = tools/layout_hooks.tcl
RUN_STAGE = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PIN_CPUS) $(LAYPNR) -exit

# synthesis, once for both dies, in the standard die's folder
SYNTH_BUILD ?= $(BUILD)
synth_sources = $(patsubst %,$(SYNTH_BUILD)/stamps/%.sha,$(1))
$(SYNTH_BUILD)/synth.v: $(call synth_sources,$(RTL_FILES) $(DESIGN_JSON) constraints/func.sdc tools/synth.tcl) | $(SYNTH_BUILD)/logs $(SYNTH_BUILD)/reports
	rm -rf $(SYNTH_BUILD)/synth_stages
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	NETLIST=$@ REPORT_DIR=$(SYNTH_BUILD)/reports STAGE_DIR=$(SYNTH_BUILD)/synth_stages \
	$(PIN_CPUS) $(GATESYN) --run-record $(SYNTH_BUILD)/logs/synth.run.json tools/synth.tcl \
	  > $(SYNTH_BUILD)/logs/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/logs/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_BUILD)/logs/synth.log

# the identity of the released layout, as the base of a later metal ECO: the routed DEF and netlist, the tools
# that built them and the thread count; make identity writes it, and identity_check compares a rebuild with it
LAYOUT_IDENTITY ?= tools/layout_1_4.txt
tool_versions = --version "gatesyn=$$($(GATESYN) --version)" --version "laypnr=$$($(LAYPNR) --version)"

identity: $(BUILD)/final.def $(BUILD)/6_1_final.v
	{ echo "# $(IDENTITY_LABEL): the routed layout and netlist that make builds from the release commit, the tools that"; \
	  echo "# built them, and the thread count that they were built with; written by make identity"; \
	  echo "threads $(THREADS)"; \
	  echo "version $$($(GATESYN) --version)"; \
	  echo "version $$($(LAYPNR) --version)"; \
	  echo "sha256 $$(sha256sum < $(BUILD)/final.def | cut -d' ' -f1) final.def"; \
	  echo "sha256 $$(sha256sum < $(BUILD)/6_1_final.v | cut -d' ' -f1) 6_1_final.v"; } > $(LAYOUT_IDENTITY).tmp
	mv $(LAYOUT_IDENTITY).tmp $(LAYOUT_IDENTITY)
	cat $(LAYOUT_IDENTITY)

identity_check: $(BUILD)/final.def $(BUILD)/6_1_final.v
	python3 scripts/check_identity.py --identity $(LAYOUT_IDENTITY) --build $(BUILD) --threads $(THREADS) $(tool_versions)

# equivalence of the last netlist of the placed flow against the RTL, in a folder of real paths
# with the inputs one level down, since eqcheck refuses links and inputs beside its job
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(BUILD)/3_2_scan_chains.v

$(BUILD)/equiv/passed: $(EQUIV_NETLIST) $(BUILD)/synth.v tools/equiv.tcl
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
	tclsh tools/equiv.tcl $(EQUIV_NETLIST) $(EQUIV_DIR) "$(CELL_LIBS) $(MACRO_LIBS)" $(DESIGN_TOP) $(BUILD)/synth_stages
	cd $(EQUIV_DIR) && $(PIN_CPUS) $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; test $$status -eq 0
	touch $@

include tools/equiv_release.mk
