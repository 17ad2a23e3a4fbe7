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

.PHONY: floorplan place picture check-floorplan check-floorplan-selftest early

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

# The check must fail on a copy of the placed design's macros and pins with
# one macro turned, and on one with a grid pin moved to the north edge.
SELFTEST_DIR = $(FLOW_DIR)/selftest
check-floorplan-selftest: $(PLACED_DEF)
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

# early sign-off on the placed DEF
early: $(PLACED_DEF)
	signoff run signoff/acamar_cse.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early-place
