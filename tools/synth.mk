# Synthesis with gatesyn at the slow corner

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
# The SRAM views are in ns and pF, so they follow the cells, which set ps and fF.
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x28.lib
LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' rtl/rtl.f | grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*[-+]')
SYNTH_DIR = $(BUILD)/synth
SYNTH_INPUTS = rtl/rtl.f $(RTL_FILES) constraints/func.sdc /opt/signoff/sdc.tcl tools/synth.tcl $(LIBS)
SYNTH_VERSION = gatesyn --version

.PHONY: synth

$(SYNTH_DIR)/inputs.sha256: content-check
	$(call content_stamp,$(SYNTH_INPUTS),$$($(SYNTH_VERSION)))

$(SYNTH_DIR)/acamar_cse.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/hints $(SYNTH_DIR)/stages
	@echo gatesyn tools/synth.tcl $(SYNTH_DIR)
	@gatesyn tools/synth.tcl acamar_cse rtl/rtl.f constraints/func.sdc $(SYNTH_DIR) $(THREADS) $(LIBS) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|SEQ-011|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_DIR)/acamar_cse.v

# $(call synthesis_run,SOURCE_FOLDER,OUT_DIR) runs the same script on another
# source tree with its own rtl/rtl.f (the release 1.1 copy).
define synthesis_run
	@mkdir -p $(2)
	rm -rf $(2)/hints $(2)/stages
	@echo gatesyn tools/synth.tcl $(2)
	@cd $(1) && gatesyn $(abspath tools/synth.tcl) acamar_cse rtl/rtl.f constraints/func.sdc $(abspath $(2)) $(THREADS) $(LIBS) \
		> $(abspath $(2))/synth.log 2>&1 || { rm -f $(2)/acamar_cse.v; tail -n 30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|SEQ-011|PROOF-001' $(2)/synth.log
	cat $(2)/cells.txt
endef
