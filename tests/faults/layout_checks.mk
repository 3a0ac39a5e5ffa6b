include Makefile

# the checks of check_layout one at a time, on the routed files as they stand
CLOCK_TREE_CHECKS = $(foreach mode,func shift capture bist,clock_tree_check_$(mode))

.PHONY: $(CLOCK_TREE_CHECKS) scan_check layout_database

$(CLOCK_TREE_CHECKS): clock_tree_check_%:
	DEF=$(BUILD)/final.def SPEF=$(BUILD)/6_1_final.spef SDC=$(HANDOFF)/sdc/$(LAYOUT_GRADE)/$*.sdc MODE=$* CORNER=SS $(PIN_CPUS) openroad -no_init -exit \
	  scripts/clock_tree_check.tcl

scan_check:
	DEF=$(BUILD)/final.def USED_SPARES=$(USED_SPARES) $(PIN_CPUS) openroad -no_init -python -exit scripts/scan_check.py

# the final database written again from the routed DEF, for the hand-off steps that read it after a fault
# was planted in the DEF
layout_database:
	DEF=$(BUILD)/final.def ODB=$(BUILD)/6_1_final.odb $(RUN_STAGE) tests/faults/layout_database.tcl \
	  > $(BUILD)/logs/layout_database.log 2>&1 || { tail -20 $(BUILD)/logs/layout_database.log; exit 1; }
