# Checks of the targets that sign-off does not measure
# Each prints its figure and PASS or FAIL, and fails when it cannot run.

CHECKS_DIR = $(BUILD)/checks

# inputs, by default the final layout
CHECK_NETLIST ?= $(BUILD)/flow/6_final.v
CHECK_LAYOUT ?= $(BUILD)/flow/6_final.odb
CHECK_SPEF ?= $(BUILD)/flow/6_final.spef
CHECK_SDC ?= constraints/func.sdc
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.tsv
CHECK_DEF ?= $(BUILD)/flow/6_final.def
CHECK_FLOORPLAN_DEF ?= $(BUILD)/flow/1_floorplan.def

# limits of the specification, and the floorplan's start
SLVT_LIMIT_PCT = 28
GATED_LIMIT_PCT = 90
IDLE_LIMIT_PCT = 15
UTILIZATION_START_PCT = 54
# Floorplan and power grid, Die size, allows the placed design up to 70%.
UTILIZATION_MARGIN_PCT = 16

# gate-level simulation models
KIT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
CHECK_MODELS = $(KIT_CELL_MODELS) $(CHECKS_DIR)/cells/lvt_slvt.v sim/fakeregfile_128x64.v sim/fakeram7_64x28.v

$(CHECKS_DIR)/cells/lvt_slvt.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@

# $(call check_logged,NAME,COMMAND,PREFIX) runs a check into its log, shows
# the check's own lines and keeps its exit status.
define check_logged
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
		grep -E '^($(3)|PASS|FAIL)' $(CHECKS_DIR)/$(1).log; \
		if [ $$status -ne 0 ]; then echo "$(1): exit $$status, log in $(CHECKS_DIR)/$(1).log"; exit 1; fi
endef

.PHONY: checks check-slvt check-clock-gates check-utilization check-clock-skew check-idle-power \
	check-scan-shift check-floorplan-final check-scripts-selftest

checks: check-slvt check-clock-gates check-utilization check-clock-skew check-idle-power check-scan-shift \
	check-floorplan-final

check-slvt:
	$(call check_logged,slvt,tclsh scripts/check_slvt.tcl $(CHECK_NETLIST) $(SLVT_LIMIT_PCT),slvt:)

check-clock-gates:
	$(call check_logged,clock_gates,tclsh scripts/check_clock_gates.tcl $(CHECK_NETLIST) $(GATED_LIMIT_PCT),clock gates:)

check-utilization:
	$(call check_logged,utilization,CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_TARGET_PCT=$(UTILIZATION_START_PCT) \
		CHECK_MARGIN_PCT=$(UTILIZATION_MARGIN_PCT) $(call check_layout_run,scripts/check_utilization.tcl),utilization:)

check-clock-skew:
	$(call check_logged,clock_skew,CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) \
		CHECK_REPORT=$(CHECKS_DIR)/clock_latency.tsv $(call check_layout_run,scripts/check_clock_skew.tcl),clock skew:)

# floorplan and scan targets on the final layout, with its fill left out
check-floorplan-final:
	$(call check_logged,floorplan_final,$(FLOORPLAN_CHECK) --final --floorplan-def $(CHECK_FLOORPLAN_DEF) \
		--def $(CHECK_DEF) --chains $(SCAN_CHAINS),check_floorplan:)

# idle power
# Each run goes twice through the simulator: once whole, which must pass and
# prints its window, and once with activity kept over that window alone.
CHECKS_POWER_DIR = $(CHECKS_DIR)/power
CHECKS_POWER_BENCH = $(CHECK_NETLIST) tb/acamar_cse_tb.sv +period_ns=1.0

define power_run
	@test -r $(CHECK_NETLIST) || { echo "FAIL idle_power: $(CHECK_NETLIST) cannot be read"; exit 1; }
	@rm -f $(CHECKS_POWER_DIR)/$(1).saif $(CHECKS_POWER_DIR)/$(1).window
	@$(call check_gate_run,acamar_cse_tb,$(CHECK_MODELS),$(CHECKS_POWER_BENCH) +test=$(1)) > $(CHECKS_POWER_DIR)/$(1).log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(CHECKS_POWER_DIR)/$(1).log || grep -q 'BENCH FAIL' $(CHECKS_POWER_DIR)/$(1).log; then \
			tail -n 5 $(CHECKS_POWER_DIR)/$(1).log; echo "FAIL idle_power: the $(1) run did not pass"; exit 1; fi
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "$(1)_from_ns" { print $$3 }' $(CHECKS_POWER_DIR)/$(1).log); \
		to=$$(awk '$$1 == "FIGURE" && $$2 == "$(1)_to_ns" { print $$3 }' $(CHECKS_POWER_DIR)/$(1).log); \
		if [ -z "$$from" ] || [ -z "$$to" ]; then echo "FAIL idle_power: the $(1) run printed no window"; exit 1; fi; \
		from_ps=$$(awk "BEGIN { printf \"%d\", $$from * 1000 }"); \
		to_ps=$$(awk "BEGIN { printf \"%d\", $$to * 1000 }"); \
		$(call check_activity_run,$(CHECK_MODELS),$(CHECKS_POWER_BENCH) +test=$(1),$(CHECKS_POWER_DIR)/$(1).saif,$$from_ps,$$to_ps) \
			> $(CHECKS_POWER_DIR)/$(1)_window.log 2>&1; \
		echo "$$from $$to" > $(CHECKS_POWER_DIR)/$(1).window
endef

check-idle-power: $(CHECKS_DIR)/cells/lvt_slvt.v
	@mkdir -p $(CHECKS_POWER_DIR)
	$(call power_run,workload)
	$(call power_run,idle)
	$(call check_logged,idle_power,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) \
		CHECK_WORKLOAD_SAIF=$(CHECKS_POWER_DIR)/workload.saif CHECK_IDLE_SAIF=$(CHECKS_POWER_DIR)/idle.saif \
		CHECK_WORKLOAD_WINDOW="$$(cat $(CHECKS_POWER_DIR)/workload.window)" CHECK_IDLE_WINDOW="$$(cat $(CHECKS_POWER_DIR)/idle.window)" \
		CHECK_LIMIT_PCT=$(IDLE_LIMIT_PCT) $(call check_layout_run,scripts/check_idle_power.tcl),idle power:)

# scan shift
CHECKS_SCAN_DIR = $(CHECKS_DIR)/scan

check-scan-shift: $(CHECKS_DIR)/cells/lvt_slvt.v
	@mkdir -p $(CHECKS_SCAN_DIR)
	@rm -f $(CHECKS_SCAN_DIR)/chains.hex
	$(call check_logged,scan/chains,tclsh scripts/scan_chain_list.tcl $(SCAN_CHAINS) $(CHECK_NETLIST) $(CHECKS_SCAN_DIR)/chains.hex,scan chains:)
	$(call check_logged,scan/shift,$(call check_gate_run,scan_shift_tb,$(CHECK_MODELS),$(CHECK_NETLIST) \
		scripts/scan_shift_tb.sv +chains=$(CHECKS_SCAN_DIR)/chains.hex),scan:)
	@grep -q '^PASS scan_shift' $(CHECKS_SCAN_DIR)/shift.log || { echo "FAIL scan_shift: the bench did not finish"; exit 1; }

# self-test
# Every check must fail on its bad input in tests/checks, and for the reason
# that input was made for. Where a looser limit is easy to give, the same
# input must then pass, so that a check that always fails is noticed too.
CHECKS_SELFTEST_DIR = $(CHECKS_DIR)/selftest

# $(call expect_failure,NAME,COMMAND,PATTERN)
define expect_failure
	@if $(2) > $(CHECKS_SELFTEST_DIR)/$(1).log 2>&1; then \
		echo "selftest: $(1) passed its bad input"; exit 1; fi; \
	if grep -E '$(3)' $(CHECKS_SELFTEST_DIR)/$(1).log; then :; else \
		echo "selftest: $(1) failed otherwise than expected, log in $(CHECKS_SELFTEST_DIR)/$(1).log"; exit 1; fi
endef

# $(call expect_pass,NAME,COMMAND)
define expect_pass
	@if $(2) > $(CHECKS_SELFTEST_DIR)/$(1).log 2>&1; then grep -E '^PASS' $(CHECKS_SELFTEST_DIR)/$(1).log; else \
		echo "selftest: $(1) failed where it should pass, log in $(CHECKS_SELFTEST_DIR)/$(1).log"; exit 1; fi
endef

CHECK_INPUTS = tests/checks

check-scripts-selftest: $(CHECKS_DIR)/cells/lvt_slvt.v
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	$(call expect_failure,slvt,tclsh scripts/check_slvt.tcl $(CHECK_INPUTS)/slvt_heavy.v $(SLVT_LIMIT_PCT),^FAIL slvt_share 40.0%)
	$(call expect_pass,slvt_loose,tclsh scripts/check_slvt.tcl $(CHECK_INPUTS)/slvt_heavy.v 40)
	$(call expect_failure,clock_gates,tclsh scripts/check_clock_gates.tcl $(CHECK_INPUTS)/ungated.v $(GATED_LIMIT_PCT),^FAIL gated_flops 50.0%)
	$(call expect_pass,clock_gates_loose,tclsh scripts/check_clock_gates.tcl $(CHECK_INPUTS)/ungated.v 50)
	$(call expect_failure,utilization,CHECK_LAYOUT=$(CHECK_INPUTS)/overfull.def CHECK_TARGET_PCT=$(UTILIZATION_START_PCT) \
		CHECK_MARGIN_PCT=$(UTILIZATION_MARGIN_PCT) $(call check_layout_run,scripts/check_utilization.tcl),^FAIL utilization 81.3%)
	$(call expect_pass,utilization_loose,CHECK_LAYOUT=$(CHECK_INPUTS)/overfull.def CHECK_TARGET_PCT=80 \
		CHECK_MARGIN_PCT=2 $(call check_layout_run,scripts/check_utilization.tcl))
	$(call expect_failure,clock_skew,CHECK_LAYOUT=$(CHECK_INPUTS)/late_port_register.def \
		CHECK_SDC=$(CHECK_INPUTS)/late_port_register.sdc $(call check_layout_run,scripts/check_clock_skew.tcl),^clock skew: clk slow: port register port_flop/CLK)
	$(call expect_failure,idle_power,CHECK_NETLIST=$(CHECK_INPUTS)/busy_idle.v CHECK_SDC=$(CHECK_INPUTS)/late_port_register.sdc \
		CHECK_WORKLOAD_SAIF=$(CHECK_INPUTS)/busy_idle_workload.saif CHECK_IDLE_SAIF=$(CHECK_INPUTS)/busy_idle_idle.saif \
		CHECK_WORKLOAD_WINDOW="0 1000" CHECK_IDLE_WINDOW="0 1000" CHECK_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
		$(call check_layout_run,scripts/check_idle_power.tcl),^FAIL idle_power [0-9.]+%)
	$(call expect_pass,idle_power_loose,CHECK_NETLIST=$(CHECK_INPUTS)/busy_idle.v CHECK_SDC=$(CHECK_INPUTS)/late_port_register.sdc \
		CHECK_WORKLOAD_SAIF=$(CHECK_INPUTS)/busy_idle_workload.saif CHECK_IDLE_SAIF=$(CHECK_INPUTS)/busy_idle_idle.saif \
		CHECK_WORKLOAD_WINDOW="0 1000" CHECK_IDLE_WINDOW="0 1000" CHECK_LIMIT_PCT=80 \
		$(call check_layout_run,scripts/check_idle_power.tcl))
	$(call expect_pass,floorplan_hold,$(FLOORPLAN_CHECK) --only chains --def $(CHECK_INPUTS)/hold_good.def \
		--chains $(CHECK_INPUTS)/hold_chains.tsv)
	$(call expect_failure,floorplan_hold_cut,$(FLOORPLAN_CHECK) --only chains --def $(CHECK_INPUTS)/hold_bad.def \
		--chains $(CHECK_INPUTS)/hold_chains.tsv,^FAIL  chains +every chain is stitched as listed.*; chain 0 at chain0_second$$)
	$(call expect_failure,scan_chains,tclsh scripts/scan_chain_list.tcl $(CHECK_INPUTS)/broken_chains.tsv \
		$(CHECK_INPUTS)/slvt_heavy.v $(CHECKS_SELFTEST_DIR)/wrong_chains.hex,^FAIL scan_chain_list: .* is not in)
	@tclsh scripts/scan_chain_list.tcl $(CHECK_INPUTS)/broken_chains.tsv $(CHECK_INPUTS)/broken_chains.v \
		$(CHECKS_SELFTEST_DIR)/broken_chains.hex > $(CHECKS_SELFTEST_DIR)/broken_chains.log 2>&1 \
		|| { echo "selftest: the chain list of broken_chains.v was not read"; exit 1; }
	$(call expect_failure,scan_shift,$(call check_gate_run,scan_shift_tb,$(CHECK_MODELS),$(CHECK_INPUTS)/broken_chains.v \
		scripts/scan_shift_tb.sv +chains=$(CHECKS_SELFTEST_DIR)/broken_chains.hex),^FAIL scan_shift: 2 of 16 chains)
	$(call expect_failure,reset_x_netlist,{ sh $(CHECK_INPUTS)/reset_sync_cut.sh $(SYNTH_DIR)/acamar_cse.v $(CHECKS_SELFTEST_DIR)/reset_sync_cut.v \
		&& $(MAKE) --no-print-directory reset-x-netlist CHECK_NETLIST=$(CHECKS_SELFTEST_DIR)/reset_sync_cut.v \
		RESET_X_NETLIST_DIR=$(CHECKS_SELFTEST_DIR)/reset_x_netlist; },^BENCH FAIL: core control output unknown)
	@echo "selftest: every check failed on its bad input"

# figures of the integration notes
# Read from the hand-off views, the idle check's log and the report of the
# whole sign-off run. A missing or stale input fails the target, and the
# section that needed it says so in place of its figures.
SIGNOFF_REPORT ?= $(BUILD)/signoff-full/report.json

.PHONY: integration-figures
integration-figures:
	python3 scripts/integration_figures.py --views $(VIEWS_DIR) --layout $(FLOW_DIR)/6_final.odb \
		--layout-def $(FLOW_DIR)/6_final.def --netlist $(CHECK_NETLIST) \
		--limits signoff/acamar_cse.limits.toml --config signoff/acamar_cse.toml \
		--idle-log $(CHECKS_DIR)/idle_power.log --signoff-report $(SIGNOFF_REPORT) \
		--out doc/integration_figures.rst
