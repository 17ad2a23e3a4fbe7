# Clock tree, routing, finishing and GDS

.PHONY: cts route eco final gds signoff-full

# stages
# As in the placement flow, a stage is redone when the content of its scripts
# or constraints changes, or when the stage before it is rebuilt.
# Both modes are timed from the clock tree on.
SHIFT_SDC = constraints/shift.sdc
BACK_SCRIPTS = flow/setup.tcl flow/scenes.tcl $(FLOW_SDC) $(SHIFT_SDC)
BACK_ENVIRONMENT = FLOW_SHIFT_SDC=$(SHIFT_SDC)

$(FLOW_DIR)/5_cts.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) flow/cts.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sha256 $(FLOW_DIR)/4_place.odb
	$(call flow_stage,flow/cts.tcl,5_cts.log,$(FLOW_DIR)/4_place.odb,$(BACK_ENVIRONMENT))
	@grep -E '^(cts|timing): |Design area' $(FLOW_DIR)/5_cts.log

$(FLOW_DIR)/6_route.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) flow/route.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.sha256 $(FLOW_DIR)/5_cts.odb
	$(call flow_stage,flow/route.tcl,6_route.log,$(FLOW_DIR)/5_cts.odb,$(BACK_ENVIRONMENT))
	@grep -E '^timing: |Design area' $(FLOW_DIR)/6_route.log

$(FLOW_DIR)/6_eco.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) flow/eco.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_eco.sha256 $(FLOW_DIR)/6_route.odb
	$(call flow_stage,flow/eco.tcl,6_eco.log,$(FLOW_DIR)/6_route.odb,$(BACK_ENVIRONMENT))
	@grep -E '^eco: ' $(FLOW_DIR)/6_eco.log

$(FLOW_DIR)/6_final.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) flow/finish.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sha256 $(FLOW_DIR)/6_eco.odb
	$(call flow_stage,flow/finish.tcl,6_final.log,$(FLOW_DIR)/6_eco.odb,$(BACK_ENVIRONMENT))
	@grep -E '^(final|timing): |Design area' $(FLOW_DIR)/6_final.log

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb

cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
final: $(FLOW_DIR)/6_final.odb

# GDS
# KLayout reads the DEF with the kit's LEF, and merges the kit's cell layouts.
# The SRAMs have an abstract only, so their cells stay empty in the GDS.
KLAYOUT_TECH = $(FLOW_DIR)/klayout.lyt
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_DIR)

# The DEF is written with the final database, so the GDS follows that.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=acamar_cse -rd in_def=$(realpath $(FLOW_DIR)/6_final.def) \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(KLAYOUT_TECH) \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/6_final_gds.log; exit 1; }
	@test -s $@

gds: $(FLOW_DIR)/6_final.gds

# whole sign-off
# It runs every check (about 20 minutes and up to 36 GB at this size), so it
# is started by hand and never beside another heavy job. It runs with the
# release bars, so nothing may be pending.
signoff-full: $(FLOW_DIR)/6_final.gds
	signoff run signoff/acamar_cse.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff-full

# picture of the routed layout for the README
# doc/layout.png is committed; this target draws it again from the final DEF.
$(FLOW_DIR)/final.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
		> $(FLOW_DIR)/final_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final_picture.log; exit 1; }
	@test -s $@

.PHONY: layout-picture
layout-picture: $(FLOW_DIR)/final.png
	cp $< doc/layout.png
