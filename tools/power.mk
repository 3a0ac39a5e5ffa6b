# load counts of the root-clock register groups: the locked testbench on the RTL of POWER_SOURCE, with the
# generated probe bound in, run at the test, seed, clock period and window of the sign-off run
POWER_SIM_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
POWER_SIM_JOBS ?= 2
window_value = $$(awk '$$1 == "$(1)" {print $$2}' $(POWER_OUT_PATH)/window.txt)

$(POWER_OUT)/counts.txt $(POWER_OUT)/sim.log &: $(POWER_OUT)/probe.sv $(POWER_OUT)/window.txt
	rm -rf $(POWER_OUT)/sim
	cd $(POWER_SOURCE) && $(PIN_CPUS) $(POPPY) verilate $(POWER_SIM_OPTIONS) -j $(POWER_SIM_JOBS) --Mdir $(POWER_OUT_PATH)/sim \
	  --top-module $(POWER_BENCH) -o bench $(POWER_SIM_FILES) $(POWER_OUT_PATH)/probe.sv \
	  > $(POWER_OUT_PATH)/build.log 2>&1 || { tail -20 $(POWER_OUT_PATH)/build.log; exit 1; }
	cd $(POWER_SOURCE) && $(PIN_CPUS) $(POWER_OUT_PATH)/sim/bench +verilator+seed+$(call window_value,seed) +test=$(call window_value,test) \
	  +period_ns=$(call window_value,period_ns) +power_from_ns=$(call window_value,from_ns) +power_to_ns=$(call window_value,to_ns) \
	  +power_counts=$(POWER_OUT_PATH)/counts.txt.tmp > $(POWER_OUT_PATH)/sim.log 2>&1 || { tail -20 $(POWER_OUT_PATH)/sim.log; exit 1; }
	grep "^FIGURE\|^BENCH" $(POWER_OUT)/sim.log
	mv $(POWER_OUT)/counts.txt.tmp $(POWER_OUT)/counts.txt
