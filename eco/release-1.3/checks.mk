# Own checks of release 1.3

METAL_SELFTEST_DIR = $(BUILD)/metal/selftest
METAL_SPARES_INPUTS = tests/checks
METAL_SPARES_USED = --used $(METAL_SPARES_INPUTS)/spares13_used.tsv --chains 0

# The spare check with the fix's used list must pass a small netlist after a
# metal fix, and fail its broken copy (a used gate wired otherwise than
# listed, a spare left on a functional net) and the same netlist held to the
# whole 1.2 list, in which the used spares are still spare.
.PHONY: metal-check-spares-selftest
metal-check-spares-selftest:
	@mkdir -p $(METAL_SELFTEST_DIR)
	python3 spares/check_spares.py --netlist $(METAL_SPARES_INPUTS)/spares13_good.v \
		--spares $(METAL_SPARES_INPUTS)/spares13_left.tsv $(METAL_SPARES_USED)
	@if python3 spares/check_spares.py --netlist $(METAL_SPARES_INPUTS)/spares13_bad.v \
		--spares $(METAL_SPARES_INPUTS)/spares13_left.tsv $(METAL_SPARES_USED) > $(METAL_SELFTEST_DIR)/spares_bad.log 2>&1; then \
		echo "selftest: the spare check passed its bad 1.3 input"; exit 1; fi
	@grep -q '^FAIL spares used: .*spare_0_0_nand0/B on data, listed on enable' $(METAL_SELFTEST_DIR)/spares_bad.log \
		&& grep -q '^FAIL spares tied: .*spare_1_0_nor0/B on fix_data' $(METAL_SELFTEST_DIR)/spares_bad.log \
		|| { cat $(METAL_SELFTEST_DIR)/spares_bad.log; echo "selftest: the spare check failed otherwise than expected"; exit 1; }
	@grep '^FAIL' $(METAL_SELFTEST_DIR)/spares_bad.log
	@if python3 spares/check_spares.py --netlist $(METAL_SPARES_INPUTS)/spares13_good.v \
		--spares $(METAL_SPARES_INPUTS)/spares13_spares.tsv $(METAL_SPARES_USED) > $(METAL_SELFTEST_DIR)/spares_whole_list.log 2>&1; then \
		echo "selftest: the spare check passed used spares that are still in the list of spares left"; exit 1; fi
	@grep '^FAIL spares used: .*spare_0_0_flop0 is still in the list of spares left' $(METAL_SELFTEST_DIR)/spares_whole_list.log \
		|| { cat $(METAL_SELFTEST_DIR)/spares_whole_list.log; echo "selftest: the spare check failed otherwise than expected"; exit 1; }
