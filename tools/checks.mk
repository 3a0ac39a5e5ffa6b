# scan shift and four-state simulations, on netlists of the build and on the RTL
CHECKS_DIR ?= build/checks
CHECKS = $(CHECKS_DIR)
NETLIST_STAGE ?= 3_3_place_detail
CHAINS ?= $(CHECKS)/$(NETLIST_STAGE)_chains.txt
NETLIST ?= $(CHECKS)/$(NETLIST_STAGE).v
GATE_NETLIST ?= $(BUILD)/synth.v
SCAN_DIR ?= $(CHECKS)/scan
FOUR_STATE_DIR ?= $(CHECKS)/four_state
FOUR_STATE_RTL ?= $(RTL_FILES)
SIM_THREADS ?= 3
SIM_CLK_PERIOD_NS ?= 1.0

# kit cell models of the RVT flavour, with renamed copies for the LVT and SLVT cells
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS = $(wildcard sim/*.v)

$(CHECKS)/cells.v: $(CELL_MODELS)
	mkdir -p $(@D)
	test -n "$(filter %SEQ_RVT_TT_220101.v,$(CELL_MODELS))"
	cat $(CELL_MODELS) > $@.tmp
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS) >> $@.tmp
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODELS) >> $@.tmp
	mv $@.tmp $@

# the placed netlist, written from the layout database
$(CHECKS)/$(NETLIST_STAGE).v: $(BUILD)/$(NETLIST_STAGE).odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) STAGE=$(NETLIST_STAGE) NETLIST_OUT=$@ $(RUN_STAGE) tests/scan/write_netlist.tcl > $(CHECKS)/$(NETLIST_STAGE).log 2>&1 \
	  || { tail -20 $(CHECKS)/$(NETLIST_STAGE).log; exit 1; }

# the chain definitions of the same database, in the hand-off's form
$(CHECKS)/$(NETLIST_STAGE)_chains.txt: $(BUILD)/$(NETLIST_STAGE).odb $(BUILD)/scan_chains.txt flow/chain_definitions.tcl \
  constraints/shift.sdc constraints/capture.sdc $(USED_SPARES)
	mkdir -p $(@D)
	$(STAGE_ENV) STAGE=$(NETLIST_STAGE) STITCHED=$(BUILD)/scan_chains.txt USED_SPARES=$(USED_SPARES) CHAINS_OUT=$@ $(RUN_STAGE) \
	  flow/chain_definitions.tcl \
	  > $(CHECKS)/$(NETLIST_STAGE)_chains.log 2>&1 || { tail -20 $(CHECKS)/$(NETLIST_STAGE)_chains.log; exit 1; }

# simulation: four states, cells without timing, a pass line required
SIMULATE = $(PIN_CPUS) $(POPPY) sim -nospecify --threads $(SIM_THREADS)
simulate = $(SIMULATE) --top $(1) $(2) > $(3) 2>&1; status=$$?; tail -25 $(3); test $$status -eq 0 && grep -q "^$(4)" $(3)

.PHONY: scan_shift four_state four_state_rtl four_state_gates

scan_shift: $(CHECKS)/cells.v $(NETLIST) $(CHAINS) $(USED_SPARES)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	tclsh tests/scan/scan_chains.tcl $(CHAINS) $(NETLIST) $(USED_SPARES) $(SCAN_DIR)/chains.svh
	$(call simulate,scan_shift_tb,+incdir+$(SCAN_DIR) $(CHECKS)/cells.v $(SRAM_MODELS) $(NETLIST) tests/scan/scan_shift_tb.sv,$(SCAN_DIR)/sim.log,SCAN SHIFT PASS)

# the STIL protocol replayed on a netlist: test setup, then three loads of every chain with a capture
# between them, each unload compared with the bits loaded before
STIL_VIEW ?= views/$(DESIGN).stil
STIL_REPLAY_DIR ?= $(CHECKS)/stil_replay

.PHONY: stil_replay

stil_replay: $(CHECKS)/cells.v $(NETLIST) $(STIL_VIEW) tests/stil/replay.py tests/stil/stil_replay_tb.sv scripts/stil_reader.py
	rm -rf $(STIL_REPLAY_DIR) && mkdir -p $(STIL_REPLAY_DIR)
	python3 tests/stil/replay.py --stil $(STIL_VIEW) --out $(STIL_REPLAY_DIR)
	$(call simulate,stil_replay_tb,+incdir+$(STIL_REPLAY_DIR) $(CHECKS)/cells.v $(SRAM_MODELS) $(NETLIST) tests/stil/stil_replay_tb.sv,$(STIL_REPLAY_DIR)/sim.log,STIL REPLAY PASS)

four_state: four_state_rtl four_state_gates

four_state_rtl: $(CHECKS)/cells.v
	mkdir -p $(FOUR_STATE_DIR)
	$(call simulate,four_state_tb,$(CHECKS)/cells.v $(SRAM_MODELS) $(FOUR_STATE_RTL) tests/four_state/four_state_tb.sv,$(FOUR_STATE_DIR)/rtl.log,FOUR STATE PASS)

four_state_gates: $(CHECKS)/cells.v $(GATE_NETLIST)
	mkdir -p $(FOUR_STATE_DIR)
	$(call simulate,four_state_tb,-G CLK_PERIOD=$(SIM_CLK_PERIOD_NS) $(CHECKS)/cells.v $(SRAM_MODELS) $(GATE_NETLIST) tests/four_state/four_state_tb.sv,$(FOUR_STATE_DIR)/gates.log,FOUR STATE PASS)

# memory BIST through the TAP, one simulation for each line of the runs file, all from one build
BIST_TAP_DIR ?= $(CHECKS)/bist_tap
BIST_TAP_RUNS = tests/bist/bist_tap.runs
BIST_TAP_BENCH = tests/bist/bist_tap_tb.sv
SIM_JOBS ?= 2

# every line of the runs file must end in its pass line, and the row count must match
simulate_runs = rm -rf $(3) && mkdir -p $(3); \
  $(PIN_CPUS) $(POPPY) batch --plain -nospecify --threads 1 -j $(SIM_JOBS) --top $(1) $(2) \
    --lanes $(BIST_TAP_RUNS) --out $(3) > $(3)/batch.log 2>&1; status=$$?; \
  tail -2 $(3)/batch.log; runs=0; passed=0; \
  for run in $(3)/rows/*; do \
    runs=$$((runs + 1)); tail -2 $$run/stdout | head -1; \
    tail -1 $$run/stdout | grep -qx "$(4)" && passed=$$((passed + 1)); \
  done; \
  expected=$$(grep -c '^+' $(BIST_TAP_RUNS)); \
  echo "$$passed of $$expected runs passed"; \
  test $$status -eq 0 && test $$expected -gt 0 && test $$runs -eq $$expected && test $$passed -eq $$expected

.PHONY: bist_tap bist_tap_gates

bist_tap: $(CHECKS)/cells.v
	$(call simulate_runs,bist_tap_tb,$(CHECKS)/cells.v $(SRAM_MODELS) $(RTL_FILES) $(BIST_TAP_BENCH),$(BIST_TAP_DIR)/rtl,BIST TAP PASS)

bist_tap_gates: $(CHECKS)/cells.v $(GATE_NETLIST)
	$(call simulate_runs,bist_tap_tb,-G CLK_PERIOD=$(SIM_CLK_PERIOD_NS) $(CHECKS)/cells.v $(SRAM_MODELS) $(GATE_NETLIST) $(BIST_TAP_BENCH),$(BIST_TAP_DIR)/gates,BIST TAP PASS)

# one whole frame at the reset geometry, beat for beat against the model, with the bench's arrays raised to hold it
FULL_FRAME_DIR ?= $(CHECKS)/full_frame
FULL_FRAME_BEATS = 393216
FULL_FRAME_BENCH ?= tb/kobellite_dfu_tb.sv
FULL_FRAME_PERIOD_NS ?= 1.0

.PHONY: full_frame

full_frame: $(CHECKS)/cells.v $(FULL_FRAME_DIR)/full_frame.out
	$(call simulate,kobellite_dfu_tb,-G BEATS_MAX=$(FULL_FRAME_BEATS) $(CHECKS)/cells.v $(SRAM_MODELS) $(RTL_FILES) $(FULL_FRAME_BENCH) +test=full_frame +case_dir=$(FULL_FRAME_DIR) +period_ns=$(FULL_FRAME_PERIOD_NS),$(FULL_FRAME_DIR)/sim.log,BENCH PASS)

# release 1.4's RTL beside release 1.3's, both from their commits, every output port compared at every clock
# edge, in the two directed runs of the power recovery review; the bad copies patch release 1.4's RTL with a
# gate opened by the wrong reset, and each must fail its run on a port difference. Later releases change
# s_axis_tready at a load request on purpose, so the comparison stays with the release that it was made for.
PORT_DIR ?= $(CHECKS)/ports
PORT_CANDIDATE = 8a657f6
PORT_RTL ?= $(PORT_DIR)/release_1_4/rtl
PORT_RTL_FILES ?= $(addprefix $(PORT_RTL)/,$(notdir $(RTL_FILES)))
PORT_RELEASE = cb8acdb
PORT_RUNS = register_reset bist_entry
PORT_BAD = register_reset:response_gate bist_entry:marker_gate
PORT_BENCH = tests/ports/port_compare_tb.sv
PORT_REFERENCE = $(PORT_DIR)/release_1_3/files.f

$(PORT_REFERENCE): tests/ports/release_copy.py
	python3 tests/ports/release_copy.py --commit $(PORT_RELEASE) --suffix _r13 --out $(@D)

$(PORT_DIR)/release_1_4/rtl:
	rm -rf $@.tmp && mkdir -p $@.tmp
	git archive $(PORT_CANDIDATE) rtl | tar -x -C $@.tmp
	mv $@.tmp/rtl $@ && rmdir $@.tmp

port_run = $(SIMULATE) --top port_compare_tb $(CHECKS)/cells.v $(SRAM_MODELS) $(2) -f $(PORT_REFERENCE) $(PORT_BENCH) \
  +run=$(1) > $(3) 2>&1

.PHONY: port_compare port_compare_bad

port_compare: $(CHECKS)/cells.v $(PORT_REFERENCE) $(PORT_BENCH) $(PORT_RTL)
	@status=0; \
	for run in $(PORT_RUNS); do \
	  $(call port_run,$$run,$(PORT_RTL_FILES),$(PORT_DIR)/$$run.log); result=$$?; \
	  tail -7 $(PORT_DIR)/$$run.log; \
	  test $$result -eq 0 && grep -q "^PORT COMPARE PASS" $(PORT_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

port_compare_bad: $(CHECKS)/cells.v $(PORT_REFERENCE) $(PORT_BENCH) $(PORT_RTL)
	@status=0; \
	for pair in $(PORT_BAD); do \
	  run=$${pair%%:*}; fault=tests/ports/$${run}_$${pair#*:}.patch; copy=$(PORT_DIR)/bad_$$run; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(PORT_RTL) $$copy/rtl; \
	  if ! patch -s -p1 -d $$copy < $$fault; then echo "$$fault does not apply to $(PORT_RTL)"; status=1; continue; fi; \
	  $(call port_run,$$run,$(addprefix $$copy/rtl/,$(notdir $(PORT_RTL_FILES))),$$copy/sim.log); result=$$?; \
	  sed -n '/first difference/,/PORT COMPARE/p' $$copy/sim.log; \
	  if test $$result -ne 0 && grep -q "first difference" $$copy/sim.log && grep -q "PORT COMPARE FAIL" $$copy/sim.log; then \
	    echo "$$fault: run $$run failed, as it must"; \
	  else \
	    echo "$$fault: run $$run did not fail on a port difference"; status=1; \
	  fi; \
	done; \
	exit $$status
