# Floorplan, power grid, scan and placement

FLOW_DIR = $(BUILD)/flow
FLOW_NETLIST = $(BUILD)/synth/acamar_cse.v
FLOW_SDC = constraints/func.sdc
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PLACED_DEF = $(FLOW_DIR)/4_place.def
PLACED_NETLIST = $(FLOW_DIR)/4_place.v

# $(call flow_stage,SCRIPT,LOG,INPUT_DB,MORE_ENVIRONMENT)
define flow_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the layout tool's make include is missing"; exit 1; }
	@echo layout $(1) $(2)
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) \
		FLOW_NETLIST=$(FLOW_NETLIST) $(if $(3),FLOW_FROM=$(3)) $(4) \
		$(call PNR,$(1)) > $(FLOW_DIR)/$(2) 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/$(2); exit 1; }
endef

.PHONY: floorplan place picture check-floorplan check-floorplan-selftest check-floorplan-final-selftest early

# stages
# Each stage is redone when the content of its scripts or inputs changes.
$(FLOW_DIR)/1_floorplan.sha256: content-check $(FLOW_NETLIST)
	$(call content_stamp,flow/setup.tcl flow/floorplan.tcl $(FLOW_SDC) $(FLOW_NETLIST),$$($(PNR_VERSION)) threads $(THREADS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha256
	$(call flow_stage,flow/floorplan.tcl,1_floorplan.log)

$(FLOW_DIR)/2_pdn.sha256: content-check
	$(call content_stamp,flow/setup.tcl flow/pdn.tcl,$$($(PNR_VERSION)))

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.sha256 $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stage,flow/pdn.tcl,2_pdn.log,$(FLOW_DIR)/1_floorplan.odb)

$(FLOW_DIR)/3_scan.sha256: content-check
	$(call content_stamp,flow/setup.tcl flow/scan.tcl,$$($(PNR_VERSION)))

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.sha256 $(FLOW_DIR)/2_pdn.odb
	$(call flow_stage,flow/scan.tcl,3_scan.log,$(FLOW_DIR)/2_pdn.odb,SCAN_STEP=swap)

$(FLOW_DIR)/4_place.sha256: content-check
	$(call content_stamp,flow/setup.tcl flow/scan.tcl flow/place.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sha256 $(FLOW_DIR)/3_scan.odb
	$(call flow_stage,flow/place.tcl,4_place.log,$(FLOW_DIR)/3_scan.odb)
	@grep -E '^(timing|scan): |Design area|GPL-1019' $(FLOW_DIR)/4_place.log

$(PLACED_DEF) $(PLACED_NETLIST) $(FLOW_DIR)/scan_chains.tsv: $(FLOW_DIR)/4_place.odb

floorplan: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# picture
# The layout tool draws no pictures, so OpenROAD draws it from the DEF.
$(FLOW_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	@test -s $@

picture: $(FLOW_DIR)/place.png

# floorplan and scan targets
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) \
	--limits signoff/acamar_cse.limits.toml --flow flow

check-floorplan: $(PLACED_DEF) $(FLOW_DIR)/scan_chains.tsv
	$(FLOORPLAN_CHECK) --floorplan-def $(FLOW_DIR)/1_floorplan.def --def $(PLACED_DEF) \
		--chains $(FLOW_DIR)/scan_chains.tsv

# $(call floorplan_fault,DIR,NAME,FAULT,PATTERN,MODE) cuts DIR/NAME.def with
# one fault from DIR/layout.def. The check must then fail with PATTERN and
# on nothing else, or pass where PATTERN is empty.
FLOORPLAN_CUT = $(FLOORPLAN_CHECK) --cut --keep chains --keep fences --keep wires
FLOORPLAN_FAULT_GROUPS = keepouts,chains,layers

define floorplan_fault
	@$(FLOORPLAN_CUT) --def $(1)/layout.def --chains $(1)/layout_chains.tsv $(3) \
		--out $(1)/$(2).def --chains-out $(1)/$(2)_chains.tsv
	@$(FLOORPLAN_CHECK) $(5) --only $(FLOORPLAN_FAULT_GROUPS) --def $(1)/$(2).def --chains $(1)/$(2)_chains.tsv \
		> $(1)/$(2).log 2>&1; status=$$?; \
	if [ -z '$(4)' ]; then \
		if [ $$status -ne 0 ]; then grep '^FAIL' $(1)/$(2).log; echo "check_floorplan failed the good input $(2).def"; exit 1; fi; \
		echo "check_floorplan passed $(2).def"; \
	else \
		if [ $$status -eq 0 ]; then echo "check_floorplan passed the bad input $(2).def"; exit 1; fi; \
		grep -E '$(4)' $(1)/$(2).log || { grep '^FAIL' $(1)/$(2).log; echo "check_floorplan failed $(2).def otherwise than expected"; exit 1; }; \
		if grep '^FAIL' $(1)/$(2).log | grep -v -E '$(4)'; then echo "check_floorplan failed $(2).def on more than its fault"; exit 1; fi; \
	fi
endef

# Scan chains, fences and port nets are cut from a layout, as they are and
# with a fab flop moved behind its chain's lockup latch, with a cell from
# outside the fences moved into a bank channel, and with a spare cell in a
# channel, in the fence's group and outside it.
# $(call floorplan_faults,DEF,CHAINS,DIR,MODE)
define floorplan_faults
	@mkdir -p $(3)
	$(FLOORPLAN_CUT) --def $(1) --chains $(2) --out $(3)/layout.def --chains-out $(3)/layout_chains.tsv
	$(call floorplan_fault,$(3),as_cut,,,$(4))
	$(call floorplan_fault,$(3),spare_in_group,--spare-in-fence member,,$(4))
	$(call floorplan_fault,$(3),fab_after_lockup,--fab-after-lockup,^FAIL  chains .* after its lockup latch,$(4))
	$(call floorplan_fault,$(3),stranger_in_fence,--stranger-in-fence,^FAIL  keepouts +bank_channel_0: .* 1 other cells inside,$(4))
	$(call floorplan_fault,$(3),spare_off_group,--spare-in-fence stranger,^FAIL  keepouts .* spare cells that are not in the fence.s group,$(4))
endef

# The check must fail on a copy of the placed design's macros and pins with
# one macro turned, and on one with a grid pin moved to the north edge, and
# on the faults above.
SELFTEST_DIR = $(FLOW_DIR)/selftest
check-floorplan-selftest: $(PLACED_DEF) $(FLOW_DIR)/scan_chains.tsv
	@mkdir -p $(SELFTEST_DIR)
	python3 scripts/check_floorplan.py --cut --def $(PLACED_DEF) --out $(SELFTEST_DIR)/good.def
	python3 scripts/check_floorplan.py --cut --def $(PLACED_DEF) --turn-macro --out $(SELFTEST_DIR)/turned_macro.def
	python3 scripts/check_floorplan.py --cut --def $(PLACED_DEF) --move-pin grid_data[5] --out $(SELFTEST_DIR)/moved_pin.def
	$(FLOORPLAN_CHECK) --only macros,pins --def $(SELFTEST_DIR)/good.def
	@for bad in turned_macro moved_pin; do \
		if $(FLOORPLAN_CHECK) --only macros,pins --def $(SELFTEST_DIR)/$$bad.def > $(SELFTEST_DIR)/$$bad.log 2>&1; then \
			echo "check_floorplan passed the bad input $$bad.def"; exit 1; \
		fi; \
		grep '^FAIL' $(SELFTEST_DIR)/$$bad.log; \
	done
	$(call floorplan_faults,$(PLACED_DEF),$(FLOW_DIR)/scan_chains.tsv,$(SELFTEST_DIR)/placed,)

# The same faults cut from a final layout, which has fill in the channels
# and routed wires, and one more with a port net's wire moved above the top
# routing layer.
# CHECK_DEF and SCAN_CHAINS are those of check-floorplan-final, so the
# layout is never rebuilt here.
check-floorplan-final-selftest:
	$(call floorplan_faults,$(CHECK_DEF),$(SCAN_CHAINS),$(SELFTEST_DIR)/final,--final)
	$(call floorplan_fault,$(SELFTEST_DIR)/final,wire_above_top,--wire-on M8,^FAIL  layers .* nets have wires on M8,--final)

# early sign-off on the placed DEF
early: $(PLACED_DEF)
	signoff run signoff/acamar_cse.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early-place
