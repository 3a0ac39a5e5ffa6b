# design and build folders
DESIGN = kobellite_dfu
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
CPUS ?= 0-5
THREADS ?= 6

# kit views, slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT = L R
CELL_LIBS = $(foreach vt,$(VT),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACROS = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# no scan twin for DFFHQx4 and DFFLQx4, and scan flops come in by the layout's own swap
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

export PLATFORM_DIR CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE THREADS

include tools/tools.mk

.PHONY: all check synth floorplan place_global place_detail placed ci ci_detail equiv check_floorplan power_sources clean_flow
all: placed

include tools/checks.mk

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# synthesis
synth: $(BUILD)/synth.v

# layout stages, each saving a database and a DEF
STAGE_ENV = BUILD=$(BUILD) DESIGN_TOP=$(DESIGN_TOP)
FLOW_COMMON = flow/settings.tcl flow/common.tcl constraints/func.sdc
stage = $(STAGE_ENV) $(RUN_STAGE) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)
	$(call stage,2_1_floorplan,floorplan)

$(BUILD)/2_2_power.odb: $(BUILD)/2_1_floorplan.odb flow/power.tcl flow/bumps.tcl $(FLOW_COMMON)
	$(call stage,2_2_power,power)

$(BUILD)/2_3_scan_swap.odb: $(BUILD)/2_2_power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call stage,2_3_scan_swap,scan_swap)

$(BUILD)/3_1_place_global.odb: $(BUILD)/2_3_scan_swap.odb flow/place_global.tcl flow/pins.tcl $(FLOW_COMMON)
	$(call stage,3_1_place_global,place_global)

$(BUILD)/3_2_scan_chains.odb: $(BUILD)/3_1_place_global.odb flow/scan_chains.tcl flow/checks.tcl $(FLOW_COMMON)
	$(call stage,3_2_scan_chains,scan_chains)

$(BUILD)/3_3_place_detail.odb: $(BUILD)/3_2_scan_chains.odb flow/place_detail.tcl flow/checks.tcl $(FLOW_COMMON)
	$(call stage,3_3_place_detail,place_detail)

$(BUILD)/placed.def: $(BUILD)/3_3_place_detail.odb
	cp $(BUILD)/3_3_place_detail.def $@

floorplan: $(BUILD)/2_3_scan_swap.odb
place_global: $(BUILD)/3_2_scan_chains.odb
place_detail placed: $(BUILD)/placed.def

# bump feed points for sign-off's drop analysis, committed beside their generator
power_sources: $(BUILD)/2_2_power.odb
	cp $(BUILD)/power_sources.toml flow/power_sources.toml

# checks of the placed design
check_floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/placed.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS)

equiv: $(BUILD)/equiv/passed

# landing checks, as continuous integration runs them
check:
	scripts/run_checks.sh

# continuous integration: through global placement, then through detailed placement
ci: place_global equiv
ci_detail: ci placed check_floorplan

clean_flow:
	rm -rf $(BUILD)
