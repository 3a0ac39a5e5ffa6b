# release 1.4's gated RTL against the RTL of release 1.3, unit by unit, with scan_en held at 0; then the whole
# design, and a planted difference that must be refused. Both sides come from their commits, since later
# releases change the function on purpose
EQUIV_RELEASE_COMMIT = cb8acdb
EQUIV_RELEASE_CANDIDATE = 8a657f6
EQUIV_RELEASE_UNITS = dfu_mbist_collar dfu_line_buffer dfu_regs dfu_regport dfu_out_stream dfu_sequencer \
                      dfu_unpack dfu_operand_select kobellite_dfu
EQUIV_RELEASE_DIR = $(realpath $(BUILD))/equiv_release
EQUIV_RELEASE_RUN = GOLDEN_COMMIT=$(EQUIV_RELEASE_COMMIT) CANDIDATE_COMMIT=$(EQUIV_RELEASE_CANDIDATE) RTL_FILES="$(RTL_FILES)" GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
                    THREADS=$(THREADS) $(PIN_CPUS) tools/equiv_release.sh $(EQUIV_RELEASE_DIR)

.PHONY: equiv_release equiv_release_bad

equiv_release: | $(BUILD)/logs
	@mkdir -p $(EQUIV_RELEASE_DIR); failed=0; \
	for unit in $(EQUIV_RELEASE_UNITS); do \
	  $(EQUIV_RELEASE_RUN) $$unit || failed=1; \
	done; \
	test $$failed -eq 0

equiv_release_bad: | $(BUILD)/logs
	@mkdir -p $(EQUIV_RELEASE_DIR)
	$(EQUIV_RELEASE_RUN) dfu_regport bad
