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
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS))
MACROS = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# no scan twin for DFFHQx4 and DFFLQx4, and scan flops come in by the layout's own swap
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

export PLATFORM_DIR CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE THREADS

include tools/tools.mk

.PHONY: mutant_proofs mutant_proofs_bad all check synth floorplan place_global place_detail placed clock_tree route_global route_detail eco final gds views check_layout picture signoff ci ci_detail equiv check_floorplan power_sources clean_flow routed_simulations
all: placed

include tools/checks.mk
include tools/mutants.mk

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# synthesis
synth: $(BUILD)/synth.v

# layout stages, each saving a database and a DEF
STAGE_ENV = BUILD=$(BUILD) DESIGN_TOP=$(DESIGN_TOP)
FLOW_COMMON = flow/settings.tcl flow/common.tcl constraints/func.sdc $(LAYOUT_HOOKS)
MODE_SDC = $(foreach mode,func shift capture bist,constraints/$(mode).sdc)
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

$(BUILD)/4_1_clock_tree.odb: $(BUILD)/3_3_place_detail.odb flow/clock_tree.tcl $(FLOW_COMMON) $(MODE_SDC)
	$(call stage,4_1_clock_tree,clock_tree)

$(BUILD)/4_2_clock_repair.odb: $(BUILD)/4_1_clock_tree.odb flow/clock_repair.tcl flow/checks.tcl $(FLOW_COMMON) $(MODE_SDC)
	$(call stage,4_2_clock_repair,clock_repair)

$(BUILD)/5_1_route_global.odb: $(BUILD)/4_2_clock_repair.odb flow/route_global.tcl $(FLOW_COMMON) $(MODE_SDC)
	$(call stage,5_1_route_global,route_global)

$(BUILD)/5_2_route_detail.odb: $(BUILD)/5_1_route_global.odb flow/route_detail.tcl $(FLOW_COMMON)
	$(call stage,5_2_route_detail,route_detail)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route_detail.odb flow/eco.tcl $(FLOW_COMMON) $(MODE_SDC)
	$(call stage,5_3_eco,eco)

$(BUILD)/6_1_final.odb: $(BUILD)/5_3_eco.odb flow/final.tcl $(FLOW_COMMON) $(MODE_SDC)
	$(call stage,6_1_final,final)

$(BUILD)/6_1_final.v $(BUILD)/6_1_final.spef: $(BUILD)/6_1_final.odb ;

$(BUILD)/final.def: $(BUILD)/6_1_final.odb
	cp $(BUILD)/6_1_final.def $@

# the merge takes the kit's cell layouts; the fakeram macros stay empty, since the kit ships none
$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py
	$(PIN_CPUS) klayout -zz -r scripts/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd top=$(DESIGN) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd out=$@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	tail -1 $(BUILD)/logs/gds.log

# hand-off views: abstract, timing per corner, netlist, parasitics, GDS and the constraints of every mode
VIEWS = $(BUILD)/views
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN).v \
  $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds $(foreach mode,func shift capture bist,$(VIEWS)/$(mode).sdc)

$(VIEWS):
	mkdir -p $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/6_1_final.odb flow/abstract.tcl | $(VIEWS)
	$(call stage,view_lef,abstract)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/6_1_final.odb flow/timing_view.tcl constraints/func.sdc | $(VIEWS)
	VIEW_CORNER=$* $(call stage,view_$*,timing_view)

$(VIEWS)/$(DESIGN).v: $(BUILD)/6_1_final.odb | $(VIEWS)
	cp $(BUILD)/6_1_final.v $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/6_1_final.odb | $(VIEWS)
	cp $(BUILD)/6_1_final.spef $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc | $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)

# the project's own checks of the routed layout: clock insertion and skew in every mode, scan chains and
# their wire, and the SLVT share
check_layout: $(BUILD)/final.def $(BUILD)/6_1_final.spef
	status=0; \
	for mode in func shift capture bist; do \
	  DEF=$(BUILD)/final.def SPEF=$(BUILD)/6_1_final.spef MODE=$$mode $(PIN_CPUS) openroad -no_init -exit \
	    scripts/clock_tree_check.tcl > $(BUILD)/logs/clock_tree_check_$$mode.log 2>&1 || status=1; \
	  sed -n '/^mode /,$$p' $(BUILD)/logs/clock_tree_check_$$mode.log; \
	done; \
	DEF=$(BUILD)/final.def $(PIN_CPUS) openroad -no_init -python -exit scripts/scan_check.py > $(BUILD)/logs/scan_check.log 2>&1 || status=1; \
	grep -A20 "^chain lengths" $(BUILD)/logs/scan_check.log; \
	exit $$status

# picture of the routed block, committed with the documents
picture: $(BUILD)/final.def
	DEF=$(BUILD)/final.def PNG=doc/layout.png QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_init -exit \
	  scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -5 $(BUILD)/logs/picture.log; exit 1; }

# full sign-off from a clean checkout: the layout to GDS, the sign-off command and the project's own checks,
# among them the floorplan and scan targets of the placed design and the scan shift and four-state simulations of the routed netlist
SIGNOFF_ARGS ?=
ROUTED_NETLIST = $(BUILD)/6_1_final.v
signoff: $(BUILD)/final.gds
	status=0; \
	$(PIN_CPUS) signoff run signoff/kobellite_dfu.toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check_layout || status=1; \
	$(MAKE) check_floorplan || status=1; \
	$(MAKE) routed_simulations || status=1; \
	exit $$status

# the project's simulations of the routed netlist: every scan chain shifted, no control output unknown after reset
routed_simulations: $(BUILD)/6_1_final.odb
	status=0; \
	$(MAKE) scan_shift NETLIST=$(ROUTED_NETLIST) SCAN_DIR=$(CHECKS)/scan_routed || status=1; \
	$(MAKE) four_state_gates GATE_NETLIST=$(ROUTED_NETLIST) FOUR_STATE_DIR=$(CHECKS)/four_state_routed || status=1; \
	exit $$status

floorplan: $(BUILD)/2_3_scan_swap.odb
place_global: $(BUILD)/3_2_scan_chains.odb
place_detail placed: $(BUILD)/placed.def
clock_tree: $(BUILD)/4_2_clock_repair.odb
route_global: $(BUILD)/5_1_route_global.odb
route_detail: $(BUILD)/5_2_route_detail.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# bump feed points for sign-off's drop analysis, committed beside their generator
power_sources: $(BUILD)/2_2_power.odb
	cp $(BUILD)/power_sources.toml flow/power_sources.toml

# checks of the placed design
check_floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/placed.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS)

equiv: $(BUILD)/equiv/passed

# proofs of the mutants that no run catches, and each proof's refusal of a change that is not equivalent
mutant_proofs:
	@status=0; $(MAKE) --no-print-directory mutant_equivalence || status=1; \
	$(PIN_CPUS) python3 tests/mutants/prove.py || status=1; exit $$status

mutant_proofs_bad:
	@status=0; $(MAKE) --no-print-directory mutant_equivalence_bad || status=1; \
	$(PIN_CPUS) python3 tests/mutants/prove.py --bad || status=1; exit $$status

# landing checks, as continuous integration runs them
check:
	scripts/run_checks.sh

# continuous integration: through global placement, then through detailed placement
ci: place_global equiv
ci_detail: ci placed check_floorplan

clean_flow:
	rm -rf $(BUILD)
