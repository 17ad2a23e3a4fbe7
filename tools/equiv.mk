# Equivalence with eqcheck, against gatesyn's reference of the RTL

EQUIV_DIR = $(BUILD)/equiv
EQUIV_CLOCKS = core_clk fab_clk
EQUIV_INPUTS = rtl/rtl.f $(RTL_FILES) tools/equiv_job.tcl $(LIBS)

# lines of a run's log that give its outcome, for a self-test to show
EQUIV_OUTCOME_PATTERN = Verdict|eqcheck exit

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the resolved folder with everything it reads one level below.
define equivalence
	rm -rf $(1)/in
	mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	@echo gatesyn ref $(1)
	@gatesyn ref --top acamar_cse $(addprefix --lib ,$(LIBS)) $(addprefix --remove-port ,$(4)) \
		--findings $(1)/in/findings.txt -o $(1)/in/reference.v -f rtl/rtl.f > $(1)/ref.log 2>&1 \
		|| { tail -n 30 $(1)/ref.log; exit 1; }
	@tclsh tools/equiv_job.tcl $(1) acamar_cse "$(EQUIV_CLOCKS)" "$(3)" "$(4)" $(LIBS)
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict' eqcheck.out; \
		if [ $$status -ne 0 ]; then tail -n 20 eqcheck.out; echo "eqcheck exit $$status"; exit 1; fi
endef

.PHONY: equiv equiv-placed

$(EQUIV_DIR)/synth/inputs.sha256: content-check
	$(call content_stamp,$(EQUIV_INPUTS) $(SYNTH_DIR)/acamar_cse.v,$$(eqcheck --version))

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.sha256 $(SYNTH_DIR)/acamar_cse.v
	rm -f $@
	$(call equivalence,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/acamar_cse.v,,)
	touch $@

equiv: $(EQUIV_DIR)/synth/passed

# The placed netlist with scan: scan_en is held at 0, and the scan outputs,
# which the RTL ties low, are compared in neither design.
NETLIST ?= $(PLACED_NETLIST)
equiv-placed:
	@test -n "$(NETLIST)" || { echo "equiv-placed needs NETLIST=path"; exit 1; }
	$(call equivalence,$(EQUIV_DIR)/placed,$(NETLIST),scan_en=0,scan_out)
