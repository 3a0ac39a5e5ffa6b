# design and build folders
DESIGN = kobellite_dfu
DESIGN_JSON ?= design.json

# the die: standard, on release 1.2's outline and pins, built for the 1.2 GHz grade and signed off at both grades;
# or compact, the derivative at 65% starting utilization, built and signed off at 1.0 GHz. Both take the standard
# die's synthesized netlist.
DIE ?= standard
ifeq ($(DIE),compact)
BUILD ?= build/$(DESIGN)_compact
SYNTH_BUILD = build/$(DESIGN)
HANDOFF = build/handoff_compact
VIEWS_DIR ?= views/compact
DIE_SETTINGS = flow/die_compact.tcl
LAYOUT_PERIOD_PS = 1000
LAYOUT_GRADE = 1000mhz
GRADES = 1000mhz
# one scan protocol, at the die's only grade
STIL_GRADES = 1000mhz:$(DESIGN).stil
LAYOUT_IDENTITY = tools/layout_1_7_compact.txt
CHECKS_DIR = build/checks_compact
SIGNOFF_CONFIGS ?= signoff/kobellite_dfu_compact.toml
SIGNOFF_REPORTS ?= build/signoff/$(DESIGN)_compact/report.json
PICTURE = doc/layout_compact.png
PIN_TABLE = doc/pins_compact.rst
POWER_SOURCES = flow/power_sources_compact.toml
IDENTITY_LABEL = release 1.7, compact die
else ifeq ($(DIE),standard)
BUILD ?= build/$(DESIGN)
SYNTH_BUILD = $(BUILD)
HANDOFF = build/handoff
VIEWS_DIR ?= views
DIE_SETTINGS =
LAYOUT_PERIOD_PS = 833
LAYOUT_GRADE = 1200mhz
GRADES = 1200mhz 1000mhz
# the 1.2 GHz grade's protocol is the one without a suffix
STIL_GRADES = 1200mhz:$(DESIGN).stil 1000mhz:$(DESIGN)_1000mhz.stil
LAYOUT_IDENTITY = tools/layout_1_7.txt
CHECKS_DIR = build/checks
# the 1.2 GHz grade first, then the 1.0 GHz grade on the same layout, one sign-off run at a time
SIGNOFF_CONFIGS ?= signoff/kobellite_dfu_1200mhz.toml signoff/kobellite_dfu.toml
SIGNOFF_REPORTS ?= build/signoff/$(DESIGN)_1200mhz/report.json build/signoff/$(DESIGN)/report.json
PICTURE = doc/layout.png
PIN_TABLE = doc/pins.rst
POWER_SOURCES = flow/power_sources.toml
IDENTITY_LABEL = release 1.7
else
$(error DIE is standard or compact, not $(DIE))
endif
CPUS ?= 0-5
THREADS ?= 6

# spare cells that a change in the metal layers has taken into use; the checks hold them to the rules of
# ordinary logic and scan flops, and every other spare to the rules of a free one
USED_SPARES ?= flow/no_spares_used.txt
PLACED_USED_SPARES ?= $(USED_SPARES)

# kit views, slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT = L R SL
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

# the standard layout is built for the 1.2 GHz grade, and the 1.0 GHz grade signs the same layout off with its own
# constraints; the period of the checks and hand-off steps that read the constraints follows CLK_PERIOD_PS
CLK_PERIOD_PS ?= $(LAYOUT_PERIOD_PS)
grade_period = $(if $(filter 1000mhz,$(1)),1000,833)

export CLK_PERIOD_PS PLATFORM_DIR CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE THREADS

# content stamps of the sources: a stage is redone when the content of its inputs changes, not their dates
STAMPS = $(BUILD)/stamps
sources = $(patsubst %,$(STAMPS)/%.sha,$(1))
.PHONY: FORCE
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
ifneq ($(BUILD),$(SYNTH_BUILD))
$(SYNTH_BUILD)/stamps/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

include tools/tools.mk

.PHONY: spares_used handoff_layout signoff_layout layout_ready drc_coverage all check synth floorplan place_global place_detail placed clock_tree route_global route_detail eco power_recovery final gds handoff views check_layout picture signoff ci ci_detail equiv check_floorplan power_sources clean_flow routed_simulations project_checks timing_margin timing_margin_grade timing_margin_placed mutant_proofs mutant_proofs_bad status_proofs status_proofs_bad pin_table check_pin_table check_dropin cell_flavours cell_flavours_placed
all: placed

include tools/checks.mk
include tools/mutants.mk

$(sort $(BUILD)/logs $(BUILD)/reports $(SYNTH_BUILD)/logs $(SYNTH_BUILD)/reports):
	mkdir -p $@

# the compact die takes the standard die's netlist as synthesis wrote it; the copy follows the netlist's content, also
# when the standard netlist is held old (make -o), as the release's sign-off does while both layouts run side by side
ifneq ($(BUILD),$(SYNTH_BUILD))
$(BUILD)/synth.v: $(SYNTH_BUILD)/synth.v FORCE | $(BUILD)/logs $(BUILD)/reports
	@cmp -s $< $@ || { cp $< $@; echo "copied $< to $@"; }
endif

# synthesis
synth: $(BUILD)/synth.v

# layout stages, each saving a database and a DEF
STAGE_ENV = BUILD=$(BUILD) DESIGN_TOP=$(DESIGN_TOP) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) DIE_SETTINGS=$(DIE_SETTINGS)
FLOW_COMMON = flow/settings.tcl $(DIE_SETTINGS) flow/common.tcl constraints/func.sdc $(LAYOUT_HOOKS)
MODE_SDC = $(foreach mode,func shift capture bist,constraints/$(mode).sdc)
stage = $(STAGE_ENV) $(RUN_STAGE) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v $(call sources,flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON))
	$(call stage,2_1_floorplan,floorplan)

$(BUILD)/2_2_power.odb: $(BUILD)/2_1_floorplan.odb $(call sources,flow/power.tcl flow/bumps.tcl $(FLOW_COMMON))
	$(call stage,2_2_power,power)

$(BUILD)/2_3_scan_swap.odb: $(BUILD)/2_2_power.odb $(call sources,flow/scan_swap.tcl $(FLOW_COMMON))
	$(call stage,2_3_scan_swap,scan_swap)

$(BUILD)/3_1_place_global.odb: $(BUILD)/2_3_scan_swap.odb $(call sources,flow/place_global.tcl $(FLOW_COMMON))
	$(call stage,3_1_place_global,place_global)

$(BUILD)/3_2_scan_chains.odb: $(BUILD)/3_1_place_global.odb $(call sources,flow/scan_chains.tcl flow/checks.tcl $(FLOW_COMMON))
	$(call stage,3_2_scan_chains,scan_chains)

$(BUILD)/3_3_place_detail.odb: $(BUILD)/3_2_scan_chains.odb $(call sources,flow/place_detail.tcl flow/spare_cells.tcl flow/checks.tcl $(FLOW_COMMON))
	$(call stage,3_3_place_detail,place_detail)

$(BUILD)/placed.def: $(BUILD)/3_3_place_detail.odb
	cp $(BUILD)/3_3_place_detail.def $@

$(BUILD)/4_1_clock_tree.odb: $(BUILD)/3_3_place_detail.odb $(call sources,flow/clock_tree.tcl flow/spare_clock.tcl $(FLOW_COMMON) $(MODE_SDC))
	$(call stage,4_1_clock_tree,clock_tree)

$(BUILD)/4_2_clock_repair.odb: $(BUILD)/4_1_clock_tree.odb $(call sources,flow/clock_repair.tcl flow/checks.tcl $(FLOW_COMMON) $(MODE_SDC))
	$(call stage,4_2_clock_repair,clock_repair)

$(BUILD)/5_1_route_global.odb: $(BUILD)/4_2_clock_repair.odb $(call sources,flow/route_global.tcl $(FLOW_COMMON) $(MODE_SDC))
	$(call stage,5_1_route_global,route_global)

$(BUILD)/5_2_route_detail.odb: $(BUILD)/5_1_route_global.odb $(call sources,flow/route_detail.tcl $(FLOW_COMMON))
	$(call stage,5_2_route_detail,route_detail)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route_detail.odb $(call sources,flow/eco.tcl flow/spare_clock.tcl $(FLOW_COMMON) $(MODE_SDC))
	$(call stage,5_3_eco,eco)

$(BUILD)/5_4_power_recovery.odb: $(BUILD)/5_3_eco.odb $(call sources,flow/power_recovery.tcl $(FLOW_COMMON) $(MODE_SDC))
	$(call stage,5_4_power_recovery,power_recovery)

$(BUILD)/6_1_final.odb: $(BUILD)/5_4_power_recovery.odb $(call sources,flow/final.tcl $(FLOW_COMMON) $(MODE_SDC))
	$(call stage,6_1_final,final)

$(BUILD)/final.def: $(BUILD)/6_1_final.odb
	cp $(BUILD)/6_1_final.def $@

# the merge takes the kit's cell layouts; the fakeram macros stay empty, since the kit ships none
$(BUILD)/final.gds: $(BUILD)/final.def $(call sources,scripts/gds_merge.py)
	$(PIN_CPUS) klayout -zz -r scripts/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd top=$(DESIGN) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd out=$@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	tail -1 $(BUILD)/logs/gds.log

# hand-off views of the routed block, into build/handoff (build/handoff_compact for the compact die): GDS and DEF, netlists, parasitics, the constraints
# of every mode with the clock insertion, abstract, timing models, chain definitions, scan protocol, spare cells and the manifest
CORNERS = SS FF
HANDOFF_ENV = $(STAGE_ENV) HANDOFF=$(HANDOFF)
handoff_stage = $(HANDOFF_ENV) $(3) $(RUN_STAGE) $(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1).log; exit 1; }
MODES = func shift capture bist
HANDOFF_SDC = $(foreach mode,$(MODES),$(HANDOFF)/sdc/$(LAYOUT_GRADE)/$(mode).sdc)
STIL_FILES = $(foreach item,$(STIL_GRADES),$(HANDOFF)/$(word 2,$(subst :, ,$(item))))
HANDOFF_GRADE_SDC = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(HANDOFF)/sdc/$(grade)/$(mode).sdc))
HANDOFF_FILES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef $(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(HANDOFF_GRADE_SDC) $(HANDOFF)/sdc/clock_insertion.txt $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/power_sources.toml \
  $(HANDOFF)/$(DESIGN)_chains.txt $(HANDOFF)/timing/scan_enable.txt $(STIL_FILES) \
  $(HANDOFF)/$(DESIGN)_spares.txt
HANDOFF_CHECKS = $(foreach grade,$(GRADES),$(HANDOFF)/sdc/$(grade)/check.log) $(foreach corner,$(CORNERS),$(HANDOFF)/timing/block_$(corner).txt $(HANDOFF)/timing/arcs_$(corner).txt)

$(HANDOFF)/logs $(HANDOFF)/sdc $(HANDOFF)/timing:
	mkdir -p $@

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/$(DESIGN).def: $(BUILD)/final.def | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: $(BUILD)/6_1_final.odb flow/handoff_netlist.tcl | $(HANDOFF)/logs
	$(call handoff_stage,netlist,flow/handoff_netlist.tcl)

$(HANDOFF)/$(DESIGN)_SS.spef $(HANDOFF)/$(DESIGN)_FF.spef &: $(BUILD)/6_1_final.odb flow/extract.tcl | $(HANDOFF)/logs
	$(call handoff_stage,extract,flow/extract.tcl)

# each mode's constraints at each grade, with the objects written out as this layout names them
define grade_constraints
$(HANDOFF)/sdc/$(1)/%.sdc: constraints/%.sdc $(BUILD)/6_1_final.odb $(HANDOFF)/$(DESIGN)_SS.spef flow/mode_constraints.tcl | $(HANDOFF)/logs
	mkdir -p $$(@D)
	$$(call handoff_stage,sdc_$(1)_$$*,flow/mode_constraints.tcl,MODE=$$* CLK_PERIOD_PS=$(call grade_period,$(1)) SDC_OUT=$$@)

# every mode's constraints read against the routed netlist, with no message, no unclocked register and no
# unconstrained endpoint; the static timer is the one that a chip team is likely to read them with, and the
# one that leaves the registers behind a clock gate untimed when its test enable is held
$(HANDOFF)/sdc/$(1)/check.log: $(foreach mode,$(MODES),$(HANDOFF)/sdc/$(1)/$(mode).sdc) $(HANDOFF)/$(DESIGN).v scripts/check_sdc.tcl $(USED_SPARES)
	status=0; \
	for mode in $(MODES); do \
	  NETLIST=$(HANDOFF)/$(DESIGN).v SDC=$(HANDOFF)/sdc/$(1)/$$$$mode.sdc DESIGN_TOP=$(DESIGN_TOP) USED_SPARES=$(USED_SPARES) \
	    $(PIN_CPUS) sta -no_init -exit \
	    scripts/check_sdc.tcl > $(HANDOFF)/logs/sdc_check_$(1)_$$$$mode.log 2>&1 || status=1; \
	  grep "^$(HANDOFF)/sdc/" $(HANDOFF)/logs/sdc_check_$(1)_$$$$mode.log || { tail -5 $(HANDOFF)/logs/sdc_check_$(1)_$$$$mode.log; status=1; }; \
	done; \
	test $$$$status -eq 0 && cat $(HANDOFF)/logs/sdc_check_$(1)_*.log | grep "^$(HANDOFF)/sdc/" > $$@
endef
$(foreach grade,$(GRADES),$(eval $(call grade_constraints,$(grade))))

# insertion, skew and reference latency of the core clock in every mode at both corners, as the layout
# check measures them with the hand-off constraints
clock_tree_check = DEF=$(BUILD)/final.def SPEF=$(BUILD)/6_1_final.spef SDC=$(HANDOFF)/sdc/$(LAYOUT_GRADE)/$(1).sdc MODE=$(1) CORNER=$(2) \
  $(PIN_CPUS) openroad -no_init -exit scripts/clock_tree_check.tcl > $(3).tmp 2>&1; result=$$?; mv $(3).tmp $(3); test $$result -eq 0
CLOCK_TREE_LOGS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/logs/clock_tree_check_$(mode)_$(corner).log))

$(BUILD)/logs/clock_tree_check_%_SS.log: $(BUILD)/final.def $(BUILD)/6_1_final.spef $(HANDOFF)/sdc/$(LAYOUT_GRADE)/%.sdc scripts/clock_tree_check.tcl
	$(call clock_tree_check,$*,SS,$@)

$(BUILD)/logs/clock_tree_check_%_FF.log: $(BUILD)/final.def $(BUILD)/6_1_final.spef $(HANDOFF)/sdc/$(LAYOUT_GRADE)/%.sdc scripts/clock_tree_check.tcl
	$(call clock_tree_check,$*,FF,$@)

# with the balancing window of clk against the neighbours, from the functional port slacks at the clk pin at
# the 1.2 GHz grade, which holds at 1.0 GHz too, since no port slack shrinks with a longer period
$(HANDOFF)/sdc/clock_insertion.txt: $(CLOCK_TREE_LOGS) $(foreach corner,$(CORNERS),$(HANDOFF)/timing/block_$(corner).txt) scripts/clock_insertion.py | $(HANDOFF)/sdc
	python3 scripts/clock_insertion.py --func-sdc $(HANDOFF)/sdc/$(LAYOUT_GRADE)/func.sdc \
	  --slacks $(foreach corner,$(CORNERS),$(corner)=$(HANDOFF)/timing/block_$(corner).txt) --logs $(CLOCK_TREE_LOGS) > $@.tmp
	mv $@.tmp $@

# scan_en at its sinks, one corner a session, and the time that its edges need before and after clk
$(HANDOFF)/timing/scan_enable_%.txt: $(BUILD)/final.def $(HANDOFF)/$(DESIGN)_%.spef constraints/shift.sdc scripts/scan_enable.tcl $(USED_SPARES) \
  | $(HANDOFF)/timing
	DEF=$(BUILD)/final.def SPEF=$(HANDOFF)/$(DESIGN)_$*.spef SDC=constraints/shift.sdc CORNER=$* OUT=$@ USED_SPARES=$(USED_SPARES) \
	  $(PIN_CPUS) openroad -no_init -exit scripts/scan_enable.tcl > $(HANDOFF)/logs/scan_enable_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/scan_enable_$*.log; exit 1; }

$(HANDOFF)/timing/scan_enable.txt: $(foreach corner,$(CORNERS),$(HANDOFF)/timing/scan_enable_$(corner).txt) scripts/scan_enable.py
	python3 scripts/scan_enable.py $(foreach corner,$(CORNERS),$(HANDOFF)/timing/scan_enable_$(corner).txt) > $@.tmp
	mv $@.tmp $@
	cat $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/power_sources.toml &: $(BUILD)/6_1_final.odb flow/abstract.tcl flow/bumps.tcl | $(HANDOFF)/logs
	$(call handoff_stage,abstract,flow/abstract.tcl)

# one corner a session
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/timing/block_%.txt &: $(BUILD)/6_1_final.odb $(HANDOFF)/$(DESIGN)_%.spef flow/timing_view.tcl scripts/port_slack.tcl constraints/func.sdc | $(HANDOFF)/logs $(HANDOFF)/timing
	$(call handoff_stage,timing_view_$*,flow/timing_view.tcl,VIEW_CORNER=$*)

# the model's arcs against the block's own timing of the same ports
$(HANDOFF)/timing/arcs_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/timing/block_%.txt scripts/check_arcs.tcl scripts/port_slack.tcl
	$(HANDOFF_ENV) VIEW_CORNER=$* $(RUN_STAGE) scripts/check_arcs.tcl > $(HANDOFF)/logs/arcs_$*.log 2>&1; \
	  status=$$?; grep "^arcs" $(HANDOFF)/logs/arcs_$*.log; test $$status -eq 0 || { tail -20 $(HANDOFF)/logs/arcs_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN)_chains.txt: $(BUILD)/6_1_final.odb $(BUILD)/scan_chains.txt flow/chain_definitions.tcl constraints/shift.sdc constraints/capture.sdc \
  $(USED_SPARES) | $(HANDOFF)/logs
	$(call handoff_stage,chains,flow/chain_definitions.tcl,STAGE=6_1_final STITCHED=$(BUILD)/scan_chains.txt USED_SPARES=$(USED_SPARES) CHAINS_OUT=$@)

# scan protocol in STIL, kept only when it matches the chain definitions and meets the scan enable timing
STIL_INPUTS = --chains $(HANDOFF)/$(DESIGN)_chains.txt --lef $(HANDOFF)/$(DESIGN).lef --scan-enable $(HANDOFF)/timing/scan_enable.txt
# one protocol for each grade, which differ in the capture cycle
define grade_stil
$(2): $(HANDOFF)/$(DESIGN)_chains.txt $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/timing/scan_enable.txt \
  scripts/write_stil.py scripts/check_stil.py $(HANDOFF)/sdc/$(1)/shift.sdc $(HANDOFF)/sdc/$(1)/capture.sdc | $(HANDOFF)/logs
	python3 scripts/write_stil.py $(STIL_INPUTS) --shift-sdc $(HANDOFF)/sdc/$(1)/shift.sdc --capture-sdc $(HANDOFF)/sdc/$(1)/capture.sdc \
	  --design $(DESIGN) --out $$@.tmp
	python3 scripts/check_stil.py $(STIL_INPUTS) $$@.tmp > $(HANDOFF)/logs/stil_check_$(1).log || { cat $(HANDOFF)/logs/stil_check_$(1).log; exit 1; }
	cat $(HANDOFF)/logs/stil_check_$(1).log
	mv $$@.tmp $$@
endef
$(foreach item,$(STIL_GRADES),$(eval $(call grade_stil,$(word 1,$(subst :, ,$(item))),$(HANDOFF)/$(word 2,$(subst :, ,$(item))))))

# spare cells as they stand in the routed layout, against those that placement made
$(BUILD)/spare_cells.txt: $(BUILD)/3_3_place_detail.odb ;

$(HANDOFF)/$(DESIGN)_spares.txt: $(BUILD)/6_1_final.odb $(BUILD)/spare_cells.txt flow/spare_list.tcl $(USED_SPARES) | $(HANDOFF)/logs
	$(call handoff_stage,spares,flow/spare_list.tcl,STAGE=6_1_final PLANNED=$(BUILD)/spare_cells.txt USED_SPARES=$(USED_SPARES) SPARES_OUT=$@)

# the count of used spares by kind, with their groups, and the spares left
spares_used: $(BUILD)/spare_cells.txt
	python3 scripts/spares_used.py --used $(USED_SPARES) --planned $(BUILD)/spare_cells.txt

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --grades $(GRADES) $(addprefix --report ,$(SIGNOFF_REPORTS)) \
	  --layout $(BUILD)/final.def $(BUILD)/final.gds $(HANDOFF_FILES) > $@.tmp
	mv $@.tmp $@
	cat $@

handoff_layout: $(HANDOFF)/MANIFEST

# both dies' views, each into its own folder
handoff:
	$(MAKE) --no-print-directory DIE=standard handoff_layout
	$(MAKE) --no-print-directory DIE=compact handoff_layout

# the small views are committed, and sign-off compares them with the ones just built, so make signoff
# writes them ahead of its run; the manifest waits for that run's report
REBUILT_VIEWS = $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) $(HANDOFF)/$(DESIGN)_chains.txt \
  $(STIL_FILES) $(HANDOFF)/$(DESIGN)_spares.txt
views: $(REBUILT_VIEWS)
	mkdir -p $(VIEWS_DIR)
	cp $(REBUILT_VIEWS) $(VIEWS_DIR)/
	$(MAKE) pin_table

# the hand-off document's pin table, written from the committed abstract
pin_table:
	python3 scripts/pin_table.py $(VIEWS_DIR)/$(DESIGN).lef > $(PIN_TABLE).tmp
	mv $(PIN_TABLE).tmp $(PIN_TABLE)

check_pin_table:
	python3 scripts/pin_table.py $(VIEWS_DIR)/$(DESIGN).lef --check $(PIN_TABLE)

# the standard die takes the place of release 1.2 on the chip, so it keeps 1.2's outline, signal pins and pin
# order; its bumps stand on the 50 um array, so the supply pins and bump feed points are held to the committed
# abstract and to the feed points that sign-off reads. The check reads the files as they stand and builds
# neither, so a missing one fails it
DROPIN_LEF ?= $(HANDOFF)/$(DESIGN).lef
DROPIN_SOURCES ?= $(HANDOFF)/power_sources.toml
DROPIN_REFERENCE = views/release_1_2
check_dropin:
	python3 scripts/check_dropin.py --lef $(DROPIN_LEF) --sources $(DROPIN_SOURCES) \
	  --reference-lef $(DROPIN_REFERENCE)/$(DESIGN).lef --reference-sources $(POWER_SOURCES) --supply-lef $(VIEWS_DIR)/$(DESIGN).lef

# the project's own checks of the routed layout: clock insertion and skew in every mode at SS and FF, scan
# chains and their wire, and the SLVT share
check_layout: $(BUILD)/final.def $(BUILD)/6_1_final.spef $(HANDOFF_SDC)
	status=0; \
	for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    log=$(BUILD)/logs/clock_tree_check_$${mode}_$$corner.log; \
	    $(call clock_tree_check,$$mode,$$corner,$$log) || status=1; \
	    sed -n '/^mode /,$$p' $$log; \
	  done; \
	done; \
	DEF=$(BUILD)/final.def USED_SPARES=$(USED_SPARES) $(PIN_CPUS) openroad -no_init -python -exit scripts/scan_check.py \
	  > $(BUILD)/logs/scan_check.log 2>&1 || status=1; \
	grep -A20 "^chain lengths" $(BUILD)/logs/scan_check.log; \
	exit $$status

# cells, area and leakage at SS by threshold-voltage flavour, with the SLVT share against its limit
count_flavours = $(PIN_CPUS) python3 scripts/cell_flavours.py --def $(1) --cell-libs $(CELL_LIBS) --macro-libs $(MACRO_LIBS) \
  --lefs $(CELL_LEFS) $(MACRO_LEFS)

cell_flavours: $(BUILD)/final.def
	$(call count_flavours,$<)

cell_flavours_placed: $(BUILD)/placed.def
	$(call count_flavours,$<)

# timing margin by path class in every mode at both corners, on the routed layout with parasitics extracted
# as sign-off extracts them; the worst slacks are compared with a sign-off report of the same layout
# at the grade that MARGIN_GRADE names; make timing_margin runs both
MARGIN_GRADE ?= $(LAYOUT_GRADE)
MARGIN_LAYOUT ?= $(BUILD)/final.def
MARGIN_EXTRACTED = $(BUILD)/timing_margin
MARGIN_DIR ?= $(MARGIN_EXTRACTED)/$(MARGIN_GRADE)
MARGIN_SPEF ?= $(MARGIN_EXTRACTED)/extracted.spef
MARGIN_SIGNOFF ?= build/signoff/$(DESIGN)$(if $(filter compact,$(DIE)),_compact,$(if $(filter 1200mhz,$(MARGIN_GRADE)),_1200mhz))/report.json
MARGIN_RUNS = $(foreach mode,func shift capture bist,$(foreach corner,SS FF,$(MARGIN_DIR)/$(mode)_$(corner).tsv))
MARGIN_LIB_DIR = $(MARGIN_EXTRACTED)/liberty
MARGIN_SEQ_LIBS = $(foreach lib,$(CELL_LIBS) $(FAST_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(MARGIN_LIB_DIR)/$(notdir $(lib))))
margin_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(MARGIN_LIB_DIR)/$(notdir $(lib)),$(lib))) $(MACRO_LIBS)
margin_corner = $(word 2,$(subst _, ,$(1)))

# the kit's clock gates pass no rising edge while ENA or SE is held at 1 (a condition on the clock arc); no mode
# holds either now, and the analysis reads copies without that condition, as sign-off reads the libraries
$(MARGIN_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '/^ *pin *\(/ {pin = $$0} /^ *(timing|internal_power) *\(/ {group = $$1} \
	  !(pin ~ /\(GCLK\)/ && group == "timing" && /when : "\(ENA\) \+ \(!ENA \* SE\)"/)' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^<')" -gt 0
	mv $@.tmp $@

$(MARGIN_EXTRACTED)/extracted.odb $(MARGIN_EXTRACTED)/extracted.spef &: $(MARGIN_LAYOUT) scripts/extract_parasitics.tcl
	mkdir -p $(MARGIN_EXTRACTED)
	LAYOUT=$(MARGIN_LAYOUT) ODB=$(MARGIN_EXTRACTED)/extracted.odb SPEF=$(MARGIN_EXTRACTED)/extracted.spef $(PIN_CPUS) openroad -no_init -exit \
	  scripts/extract_parasitics.tcl > $(MARGIN_EXTRACTED)/extract.log 2>&1 || { tail -20 $(MARGIN_EXTRACTED)/extract.log; exit 1; }

$(MARGIN_DIR)/%.tsv: $(MARGIN_EXTRACTED)/extracted.odb $(MARGIN_SPEF) $(MARGIN_SEQ_LIBS) scripts/timing_margin.tcl $(MODE_SDC)
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call margin_corner,$*) LAYOUT=$(MARGIN_EXTRACTED)/extracted.odb SPEF=$(MARGIN_SPEF) OUT=$@.tmp \
	CLK_PERIOD_PS=$(call grade_period,$(MARGIN_GRADE)) GROUPS=1 \
	LIBS="$(call margin_libs,$(if $(filter FF,$(call margin_corner,$*)),$(FAST_CELL_LIBS),$(CELL_LIBS)))" \
	  $(PIN_CPUS) openroad -no_init -exit scripts/timing_margin.tcl > $(MARGIN_DIR)/$*.log 2>&1 || { tail -20 $(MARGIN_DIR)/$*.log; exit 1; }
	mv $@.tmp $@

# the same on the placed design, with wires estimated from the placement and ideal clocks, in the core clock's
# fast modes at SS, with classes split by the register groups at either end; only classes under 100 ps are listed
PLACED_MARGIN_DIR = $(BUILD)/timing_margin_placed
PLACED_MARGIN_RUNS = $(foreach mode,func capture bist,$(PLACED_MARGIN_DIR)/$(mode)_SS.tsv)
$(PLACED_MARGIN_DIR)/%.tsv: $(BUILD)/placed.def $(MARGIN_SEQ_LIBS) scripts/timing_margin.tcl $(MODE_SDC)
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=SS LAYOUT=$(BUILD)/placed.def SPEF= GROUPS=1 CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) OUT=$@.tmp LIBS="$(call margin_libs,$(CELL_LIBS))" \
	  $(PIN_CPUS) openroad -no_init -exit scripts/timing_margin.tcl > $(PLACED_MARGIN_DIR)/$*.log 2>&1 || { tail -20 $(PLACED_MARGIN_DIR)/$*.log; exit 1; }
	mv $@.tmp $@

timing_margin_placed: $(PLACED_MARGIN_RUNS)
	python3 scripts/timing_margin_report.py --some --below 100 --layout $(BUILD)/placed.def $(PLACED_MARGIN_RUNS) \
	  > $(PLACED_MARGIN_DIR)/timing_margin.rst || status=1; \
	cat $(PLACED_MARGIN_DIR)/timing_margin.rst; exit $${status:-0}

timing_margin:
	status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory timing_margin_grade MARGIN_GRADE=$$grade || status=1; done; exit $$status

timing_margin_grade: $(MARGIN_RUNS)
	python3 scripts/timing_margin_report.py --below 100 --layout $(MARGIN_LAYOUT) --signoff "$(MARGIN_SIGNOFF)" $(MARGIN_RUNS) \
	  > $(MARGIN_DIR)/timing_margin.rst || status=1; \
	cat $(MARGIN_DIR)/timing_margin.rst; exit $${status:-0}

# the windows that the DRC deck has checked on this layout: sign-off's own draw and one further draw for each
# seed of DRC_SEEDS, each run in a folder of its own, and draws on earlier layouts (DRC_EARLIER, folders of
# sign-off runs), which count only where their layout equals this one
PYTHON_EXE ?= python3
DRC_NAME = $(DESIGN)$(if $(filter compact,$(DIE)),_compact)
DRC_CONFIG ?= signoff/$(DRC_NAME).toml
DRC_FIRST ?= build/signoff/$(DRC_NAME)
DRC_SEED_DIR ?= build/signoff/drc_seeds$(if $(filter compact,$(DIE)),_compact)
DRC_SEEDS ?=
DRC_EARLIER ?=
DRC_JOBS ?= 4
DRC_RUNS = $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_DIR)/seed_$(seed))
$(DRC_SEED_DIR)/seed_%/report.json: $(BUILD)/final.gds
	mkdir -p $(DRC_SEED_DIR)
	$(PIN_CPUS) signoff run $(DRC_CONFIG) --only drc --seed $* --out $(@D) -j $(DRC_JOBS) > $(@D).log 2>&1; \
	  tail -3 $(@D).log; test -f $@

drc_coverage: $(foreach run,$(DRC_RUNS),$(run)/report.json)
	$(PYTHON_EXE) scripts/drc_coverage.py --label sign-off $(foreach seed,$(DRC_SEEDS),--label seed_$(seed)) \
	  $(foreach run,$(DRC_EARLIER),--label $(notdir $(run))) $(DRC_FIRST) $(DRC_RUNS) $(DRC_EARLIER)

# power of a sign-off run by kind, by unit and by root-clock register group with its load duty; POWER_SOURCE is the
# checkout whose RTL and testbench the run signed off, and POWER_CONFIG its sign-off configuration
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_SOURCE ?= .
POWER_CONFIG ?= $(POWER_SOURCE)/signoff/$(notdir $(POWER_RUN)).toml
POWER_OUT = $(BUILD)/power_breakdown/$(notdir $(POWER_RUN))
POWER_OUT_PATH = $(abspath $(POWER_OUT))
POWER_DESIGN = $(POWER_SOURCE)/design.json
POWER_BENCH = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(POWER_DESIGN))
POWER_SIM_FILES = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' \
  $(POWER_DESIGN)) $(patsubst $(POWER_SOURCE)/%,%,$(wildcard $(POWER_SOURCE)/sim/*.v)) $(abspath tests/power/cells.v)
POWER_ARGUMENTS = --config $(POWER_CONFIG) --design $(POWER_DESIGN) --libs $(CELL_LIBS) $(MACRO_LIBS) --lefs $(CELL_LEFS) $(MACRO_LEFS)
POWER_BREAKDOWN = $(PIN_CPUS) python3 scripts/power_breakdown.py $(POWER_RUN) --out $(POWER_OUT) $(POWER_ARGUMENTS)

.PHONY: power_breakdown power_breakdown_tests
power_breakdown: $(POWER_OUT)/counts.txt $(POWER_OUT)/sim.log
	$(POWER_BREAKDOWN) --counts $(POWER_OUT)/counts.txt --sim-log $(POWER_OUT)/sim.log

$(POWER_OUT)/groups.tsv $(POWER_OUT)/window.txt &: $(POWER_RUN)/report.json scripts/power_breakdown.py
	$(POWER_BREAKDOWN) --groups-only

$(POWER_OUT)/probe.sv: $(POWER_OUT)/groups.tsv scripts/power_probe.py
	python3 scripts/power_probe.py $< --out $@

include tools/power.mk

# the breakdown stops on a cut power table and on an activity line that it cannot read, and passes on the run itself
power_breakdown_tests: $(POWER_OUT)/counts.txt $(POWER_OUT)/sim.log
	$(PIN_CPUS) tests/power/run_tests.sh $(POWER_RUN) $(POWER_OUT) $(POWER_ARGUMENTS)

# picture of the routed block, committed with the documents
picture: $(BUILD)/final.def
	DEF=$(BUILD)/final.def PNG=$(PICTURE) QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_init -exit \
	  scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -5 $(BUILD)/logs/picture.log; exit 1; }

# one die's sign-off: the layout to GDS with the committed views' fresh copies, then the sign-off command for each
# of its configurations and, beside it on other cores, the project's own checks; the hand-off constraints come
# first, because the clock check and its planted fault read their reference pins
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
CHECK_CPUS ?= 6-9
ROUTED_NETLIST = $(BUILD)/6_1_final.v
layout_ready: $(BUILD)/final.gds $(REBUILT_VIEWS) $(BUILD)/placed.def $(CHECKS)/cells.v $(HANDOFF_SDC)

signoff_runs = for config in $(1); do \
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u CLK_PERIOD_PS -u DIE $(PIN_CPUS) signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done

signoff_layout: layout_ready
	status=0; \
	$(MAKE) project_checks CPUS=$(CHECK_CPUS) > $(BUILD)/logs/project_checks.log 2>&1 & checks=$$!; \
	$(call signoff_runs,$(SIGNOFF_CONFIGS)); \
	wait $$checks || status=1; \
	cat $(BUILD)/logs/project_checks.log; \
	exit $$status

# the release's sign-off: the netlist, then both layouts side by side, each on its own cores at its pinned thread
# count, then the three configurations one after another, with both dies' project checks beside them; the time
# of each part goes to build/signoff/times.txt
STANDARD_CPUS ?= 0-5
COMPACT_CPUS ?= 6-11
ALL_SIGNOFF_CONFIGS = signoff/kobellite_dfu_1200mhz.toml signoff/kobellite_dfu.toml signoff/kobellite_dfu_compact.toml
SIGNOFF_TIMES = build/signoff/times.txt
part_time = echo "$(1) $$(( $$(date +%s) - $$started )) s" >> $(SIGNOFF_TIMES); started=$$(date +%s)

signoff:
	mkdir -p build/signoff; : > $(SIGNOFF_TIMES); started=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory DIE=standard $(SYNTH_BUILD)/synth.v CPUS=$(STANDARD_CPUS) || exit 1; \
	$(call part_time,synthesis); \
	$(MAKE) --no-print-directory DIE=standard layout_ready CPUS=$(STANDARD_CPUS) THREADS=6 > build/signoff/layout_standard.log 2>&1 & standard=$$!; \
	$(MAKE) --no-print-directory DIE=compact -o $(SYNTH_BUILD)/synth.v layout_ready CPUS=$(COMPACT_CPUS) THREADS=6 > build/signoff/layout_compact.log 2>&1 & compact=$$!; \
	wait $$standard || { tail -30 build/signoff/layout_standard.log; status=1; }; \
	wait $$compact || { tail -30 build/signoff/layout_compact.log; status=1; }; \
	$(call part_time,both layouts and their views); \
	test $$status -eq 0 || exit 1; \
	{ $(MAKE) --no-print-directory DIE=standard project_checks CPUS=$(CHECK_CPUS) > build/signoff/project_checks_standard.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory DIE=compact project_checks CPUS=$(CHECK_CPUS) > build/signoff/project_checks_compact.log 2>&1 || status=1; \
	  exit $$status; } & checks=$$!; \
	for config in $(ALL_SIGNOFF_CONFIGS); do \
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u CLK_PERIOD_PS -u DIE $(PIN_CPUS) signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(call part_time,sign-off $$(basename $$config .toml)); \
	done; \
	wait $$checks || status=1; \
	$(call part_time,project checks after the last sign-off run); \
	tail -n 3 build/signoff/project_checks_standard.log build/signoff/project_checks_compact.log; \
	cat $(SIGNOFF_TIMES); \
	exit $$status

# the floorplan, drop-in and scan targets of the placed design, the clock and scan checks of the layout, the
# routed netlist's simulations, and one whole frame at the reset geometry on the RTL at the 1.2 GHz grade's clock
# the compact die is no drop-in, and the whole frame on the RTL runs once, with the standard die
project_checks:
	status=0; \
	$(MAKE) check_layout || status=1; \
	$(MAKE) check_floorplan || status=1; \
	$(if $(filter standard,$(DIE)),$(MAKE) check_dropin || status=1;) \
	$(MAKE) cell_flavours || status=1; \
	$(MAKE) identity_check || status=1; \
	$(MAKE) routed_simulations || status=1; \
	$(if $(filter standard,$(DIE)),$(MAKE) full_frame FULL_FRAME_PERIOD_NS=0.833 || status=1;) \
	echo "project checks: $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# the project's simulations of the routed netlist: every scan chain shifted, as the hand-off's chain definitions
# give them, the hand-off's STIL protocol replayed, and at each grade's core clock no control output unknown
# after reset and the memory BIST through the TAP with each planted fault
routed_simulations: $(BUILD)/6_1_final.odb
	status=0; \
	$(MAKE) scan_shift NETLIST=$(ROUTED_NETLIST) CHAINS=$(HANDOFF)/$(DESIGN)_chains.txt SCAN_DIR=$(CHECKS)/scan_routed || status=1; \
	$(MAKE) stil_replay NETLIST=$(ROUTED_NETLIST) STIL_VIEW=$(HANDOFF)/$(DESIGN).stil STIL_REPLAY_DIR=$(CHECKS)/stil_routed || status=1; \
	for grade in $(GRADES); do \
	  period=$$( [ $$grade = 1000mhz ] && echo 1.0 || echo 0.833 ); \
	  $(MAKE) four_state_gates GATE_NETLIST=$(ROUTED_NETLIST) SIM_CLK_PERIOD_NS=$$period FOUR_STATE_DIR=$(CHECKS)/four_state_routed_$$grade || status=1; \
	  $(MAKE) bist_tap_gates GATE_NETLIST=$(ROUTED_NETLIST) SIM_CLK_PERIOD_NS=$$period BIST_TAP_DIR=$(CHECKS)/bist_tap_routed_$$grade || status=1; \
	done; \
	exit $$status

# input and expected output of the full-frame run, too large to commit
$(FULL_FRAME_DIR)/full_frame.out: model/make_cases.py model/dfu_model.py
	mkdir -p $(@D)
	$(PIN_CPUS) python3 model/make_cases.py --full-frame --out $(@D)

floorplan: $(BUILD)/2_3_scan_swap.odb
place_global: $(BUILD)/3_2_scan_chains.odb
place_detail placed: $(BUILD)/placed.def
clock_tree: $(BUILD)/4_2_clock_repair.odb
route_global: $(BUILD)/5_1_route_global.odb
route_detail: $(BUILD)/5_2_route_detail.odb
eco: $(BUILD)/5_3_eco.odb
power_recovery: $(BUILD)/5_4_power_recovery.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# bump feed points for sign-off's drop analysis, committed beside their generator
power_sources: $(BUILD)/2_2_power.odb
	cp $(BUILD)/power_sources.toml $(POWER_SOURCES)

# checks of the placed design
check_floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/placed.def \
	  --die-settings "$(DIE_SETTINGS)" --used-spares $(PLACED_USED_SPARES) --lef $(CELL_LEFS) $(MACRO_LEFS)

equiv: $(BUILD)/equiv/passed

# proofs of the mutants that no run catches, and each proof's refusal of a change that is not equivalent
mutant_proofs:
	@status=0; $(MAKE) --no-print-directory mutant_equivalence || status=1; \
	$(PIN_CPUS) python3 tests/mutants/prove.py || status=1; exit $$status

mutant_proofs_bad:
	@status=0; $(MAKE) --no-print-directory mutant_equivalence_bad || status=1; \
	$(PIN_CPUS) python3 tests/mutants/prove.py --bad || status=1; exit $$status

# proofs of the stall status rules that no run reaches from the ports, and their failure on broken copies
status_proofs:
	$(PIN_CPUS) python3 tests/status/prove.py

status_proofs_bad:
	$(PIN_CPUS) python3 tests/status/prove.py --bad

# landing checks, as continuous integration runs them
check:
	scripts/run_checks.sh

# continuous integration: through global placement, then through detailed placement
ci: place_global equiv
ci_detail: ci placed check_floorplan

clean_flow:
	rm -rf $(BUILD)
