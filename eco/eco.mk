# Release 1.1: the range guard, as a functional ECO on the release 1.0 layout
# The 1.0 sources stay as released. The 1.1 sources are a copy in build/ with
# the patches of eco/ applied, and every 1.1 result is built from that copy.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
# The four patches of 1.1 by name, in the order they have always been
# applied. A later release keeps its own patches in a folder of its own, so
# they never reach the 1.1 copy.
ECO_PATCHES = eco/cases.patch eco/model.patch eco/rtl.patch eco/tb.patch
# what the copy needs to build and run its bench on its own
ECO_COPIED = Makefile design.json constraints flow model rtl scripts signoff sim tb tests tools

.PHONY: eco-src eco-patch-check

# The copy is made again whenever a patch or a copied file changes.
$(ECO_DIR)/src.sha256: content-check
	$(call content_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/.applied: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "apply $$patch"; \
		patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
			|| { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "rejected or fuzzy hunks in the 1.1 copy"; exit 1; fi
	touch $@

eco-src: $(ECO_SRC)/.applied

# synthesis of the 1.1 RTL, by the release's own script
ECO_SYNTH_DIR = $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/inputs.sha256: content-check
	$(call content_stamp,eco/rtl.patch $(SYNTH_INPUTS),$$($(SYNTH_VERSION)))

# The copy is an order-only input: its stamp already holds the patches and
# the released sources, so a new copy alone does not run synthesis again.
$(ECO_SYNTH_DIR)/acamar_cse.v: $(ECO_SYNTH_DIR)/inputs.sha256 | $(ECO_SRC)/.applied
	$(call synthesis_run,$(ECO_SRC),$(ECO_SYNTH_DIR))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/acamar_cse.v

# endpoints whose function differs between the two releases' netlists
$(ECO_DIR)/layout/endpoints.json: $(SYNTH_DIR)/acamar_cse.v $(ECO_SYNTH_DIR)/acamar_cse.v eco/endpoints.py
	@mkdir -p $(@D)
	python3 eco/endpoints.py --old $(SYNTH_DIR)/acamar_cse.v --new $(ECO_SYNTH_DIR)/acamar_cse.v \
		--lib $(LIBS) --timeout-ms 2000 --out $@ --tcl $(@D)/endpoints.tcl > $(@D)/endpoints.log 2>&1 || { tail -n 30 $(@D)/endpoints.log; exit 1; }
	@grep -v '^endpoints: changed' $(@D)/endpoints.log

.PHONY: eco-endpoints
eco-endpoints: $(ECO_DIR)/layout/endpoints.json

# the ECO stage on the final 1.0 database, then fill and the final files of
# the 1.1 layout by the release's own finishing script
ECO_LAYOUT = $(ECO_DIR)/layout

$(ECO_LAYOUT)/eco.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) eco/layout.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.sha256 $(FLOW_DIR)/6_final.odb $(ECO_LAYOUT)/endpoints.json
	@echo layout eco/layout.tcl $(ECO_LAYOUT)/eco.log
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(ECO_LAYOUT) FLOW_SDC=$(FLOW_SDC) $(BACK_ENVIRONMENT) \
		FLOW_FROM=$(FLOW_DIR)/6_final.odb ECO_ENDPOINTS=$(ECO_LAYOUT)/endpoints.tcl \
		$(call PNR,eco/layout.tcl) > $(ECO_LAYOUT)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep -E '^(eco|timing): |Design area' $(ECO_LAYOUT)/eco.log

$(ECO_LAYOUT)/6_final.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) flow/finish.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.sha256 $(ECO_LAYOUT)/eco.odb
	@echo layout flow/finish.tcl $(ECO_LAYOUT)/6_final.log
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(ECO_LAYOUT) FLOW_SDC=$(FLOW_SDC) $(BACK_ENVIRONMENT) \
		FLOW_FROM=$(ECO_LAYOUT)/eco.odb $(call PNR,flow/finish.tcl) > $(ECO_LAYOUT)/6_final.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT)/6_final.log; exit 1; }
	@grep -E '^(final|timing): |Design area' $(ECO_LAYOUT)/6_final.log

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef: $(ECO_LAYOUT)/6_final.odb

# KLayout finds the LEF files relative to the DEF's folder, so the 1.1
# layout has a technology file of its own.
ECO_KLAYOUT_TECH = $(ECO_LAYOUT)/klayout.lyt

$(ECO_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_LAYOUT)

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb $(ECO_KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=acamar_cse -rd in_def=$(realpath $(ECO_LAYOUT)/6_final.def) \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_KLAYOUT_TECH) \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT)/6_final_gds.log; exit 1; }
	@test -s $@
	@! grep -q 'creating dummy macro' $(ECO_LAYOUT)/6_final_gds.log || { echo "the GDS merge missed cell views"; exit 1; }

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_LAYOUT)/eco.odb
eco-gds: $(ECO_LAYOUT)/6_final.gds

# hand-off views of release 1.1, made as the release's own views are
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_VIEWS_MODEL_DIR = $(ECO_VIEWS_DIR)/model
ECO_VIEWS_HEADER = written by make eco-views from the release 1.1 layout and committed by make eco-views-commit; do not edit

$(ECO_VIEWS_MODEL_DIR)/acamar_cse_%.lib: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.spef $(VIEWS_MODEL_SDC) \
		$(FLOW_SDC) $(SHIFT_SDC) flow/views.tcl
	@mkdir -p $(@D)
	@echo views $* of release 1.1
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(ECO_LAYOUT) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
		VIEWS_OUT=$(ECO_VIEWS_DIR) VIEWS_MODEL_OUT=$(ECO_VIEWS_MODEL_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
		$(call PNR,flow/views.tcl) > $(ECO_VIEWS_DIR)/$*.log 2>&1 \
		|| { tail -n 30 $(ECO_VIEWS_DIR)/$*.log; exit 1; }
	@test -s $@

$(ECO_VIEWS_MODEL_DIR)/acamar_cse.lef: $(ECO_VIEWS_MODEL_DIR)/acamar_cse_slow.lib
	@test -s $@

.SECONDARY: $(ECO_VIEWS_MODEL_DIR)/acamar_cse_slow.lib $(ECO_VIEWS_MODEL_DIR)/acamar_cse_fast.lib

$(ECO_VIEWS_DIR)/acamar_cse_%.lib: $(ECO_VIEWS_MODEL_DIR)/acamar_cse_%.lib eco/eco.mk
	{ echo '/* $(ECO_VIEWS_HEADER) */'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

$(ECO_VIEWS_DIR)/acamar_cse.lef: $(ECO_VIEWS_MODEL_DIR)/acamar_cse.lef eco/eco.mk
	{ echo '# $(ECO_VIEWS_HEADER)'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

$(addprefix $(ECO_VIEWS_DIR)/acamar_cse.,gds v spef): $(ECO_VIEWS_DIR)/acamar_cse.%: $(ECO_LAYOUT)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

ECO_VIEWS_COMMITTED_DIR = views/release-1.1

.PHONY: eco-views eco-views-commit
eco-views: $(addprefix $(ECO_VIEWS_DIR)/acamar_cse,.gds .lef _slow.lib _fast.lib .v .spef)

eco-views-commit: $(addprefix $(ECO_VIEWS_DIR)/,$(VIEWS_COMMITTED))
	@mkdir -p $(ECO_VIEWS_COMMITTED_DIR)
	cp $^ $(ECO_VIEWS_COMMITTED_DIR)/

# the removed cells, as the sign-off configuration lists them
$(ECO_LAYOUT)/frozen.toml: $(ECO_LAYOUT)/eco.odb eco/frozen.py
	python3 eco/frozen.py $(ECO_LAYOUT)/eco_removed.tsv $(ECO_LAYOUT)/eco_renamed.tsv $(ECO_LAYOUT)/eco_clock_gates.tsv \
		$(ECO_LAYOUT)/endpoints.json $@

# the design description of release 1.1, with its paths in the copy
$(ECO_DIR)/design.json: $(ECO_SRC)/.applied eco/design.py
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# own checks of release 1.1
# They run in the copy, so that the idle power runs and the four-state reset
# run use the 1.1 testbench, RTL and cases, on the 1.1 layout.
ECO_CHECK_INPUTS = CHECK_NETLIST=$(abspath $(ECO_LAYOUT)/6_final.v) CHECK_LAYOUT=$(abspath $(ECO_LAYOUT)/6_final.odb) \
	CHECK_SPEF=$(abspath $(ECO_LAYOUT)/6_final.spef) SCAN_CHAINS=$(abspath $(ECO_LAYOUT)/scan_chains.tsv) \
	CHECK_DEF=$(abspath $(ECO_LAYOUT)/6_final.def) CHECK_FLOORPLAN_DEF=$(abspath $(FLOW_DIR)/1_floorplan.def)

.PHONY: eco-checks eco-reset-x
# They read the built layout and never rebuild it, since a stage's stamp
# holds the thread count and another count would redo the layout.
eco-checks:
	$(MAKE) -C $(ECO_SRC) checks BUILD=$(abspath $(ECO_DIR)/build) $(ECO_CHECK_INPUTS)

eco-reset-x: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) reset-x reset-x-netlist BUILD=$(abspath $(ECO_DIR)/build) $(ECO_CHECK_INPUTS)

# whole sign-off of release 1.1, then its own checks
# Like the 1.0 run it is started alone, with the release bars.
.PHONY: eco-signoff eco-signoff-full
eco-signoff-full: $(ECO_LAYOUT)/6_final.gds $(ECO_DIR)/design.json $(ECO_LAYOUT)/frozen.toml \
		$(addprefix $(ECO_VIEWS_DIR)/,$(VIEWS_COMMITTED))
	signoff run signoff/acamar_cse_eco.toml -j $(SIGNOFF_JOBS) --release --out $(ECO_DIR)/signoff-full

eco-signoff: eco-signoff-full
	$(MAKE) eco-checks eco-reset-x
	$(MAKE) eco-integration-figures

# function checks of release 1.1
# The whole sign-off of 1.1 runs its bench, coverage and mutants, so make
# signoff adds only the model and case checks of the copy (eco-model).
.PHONY: eco-function eco-model
eco-model: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) check-model check-cases BUILD=$(abspath $(ECO_DIR)/build)

eco-function: $(ECO_DIR)/design.json eco-model
	signoff run signoff/acamar_cse_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out $(ECO_DIR)/signoff-function

# the project's bench on the 1.1 RTL, with its white-box checks and late
# synchronizers, at 12 lanes and at 6 to 11, and the long run
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) bench bench-lanes bench-long BUILD=$(abspath $(ECO_DIR)/build)

# picture of the 1.1 layout for the README, drawn as the release's own
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/6_final.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_LAYOUT)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
		> $(ECO_LAYOUT)/final_picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/final_picture.log; exit 1; }
	@test -s $@

.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_LAYOUT)/final.png
	cp $< doc/layout-1.1.png

# figures of the integration notes for release 1.1, from its views, its idle
# check and its whole sign-off run
ECO_SIGNOFF_REPORT ?= $(ECO_DIR)/signoff-full/report.json

.PHONY: eco-integration-figures
eco-integration-figures:
	python3 scripts/integration_figures.py --views $(ECO_VIEWS_DIR) --layout $(ECO_LAYOUT)/6_final.odb \
		--layout-def $(ECO_LAYOUT)/6_final.def --netlist $(abspath $(ECO_LAYOUT)/6_final.v) \
		--limits signoff/acamar_cse.limits.toml --config signoff/acamar_cse_eco.toml \
		--idle-log $(ECO_DIR)/build/checks/idle_power.log --signoff-report $(ECO_SIGNOFF_REPORT) \
		--target eco-integration-figures --out doc/integration_figures_1.1.rst
