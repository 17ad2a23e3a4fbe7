# Release 1.2: spare cells in the base layers, as a stage on the release 1.1 layout
# The function is that of 1.1, so every 1.2 check that needs sources runs in
# the 1.1 copy. Patches of a later release go in a folder of their own.

SPARES_DIR = $(BUILD)/spares
SPARES_LAYOUT = $(SPARES_DIR)/layout

# the spare stage on the final 1.1 database, then fill and the final files by
# the release's own finishing script
$(SPARES_LAYOUT)/spares.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) spares/layout.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(SPARES_LAYOUT)/spares.odb: $(SPARES_LAYOUT)/spares.sha256 $(ECO_LAYOUT)/6_final.odb
	@echo layout spares/layout.tcl $(SPARES_LAYOUT)/spares.log
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(SPARES_LAYOUT) FLOW_SDC=$(FLOW_SDC) $(BACK_ENVIRONMENT) \
		FLOW_FROM=$(ECO_LAYOUT)/6_final.odb $(call PNR,spares/layout.tcl) > $(SPARES_LAYOUT)/spares.log 2>&1 \
		|| { tail -n 30 $(SPARES_LAYOUT)/spares.log; exit 1; }
	@grep -E '^(spares|timing): |Design area' $(SPARES_LAYOUT)/spares.log | grep -v -E '^spares: (point|spare_)'

$(SPARES_LAYOUT)/spares.tsv $(SPARES_LAYOUT)/spares_distance.txt $(SPARES_LAYOUT)/scan_chains.tsv: $(SPARES_LAYOUT)/spares.odb

$(SPARES_LAYOUT)/6_final.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) flow/finish.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(SPARES_LAYOUT)/6_final.odb: $(SPARES_LAYOUT)/6_final.sha256 $(SPARES_LAYOUT)/spares.odb
	@echo layout flow/finish.tcl $(SPARES_LAYOUT)/6_final.log
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(SPARES_LAYOUT) FLOW_SDC=$(FLOW_SDC) $(BACK_ENVIRONMENT) \
		FLOW_FROM=$(SPARES_LAYOUT)/spares.odb $(call PNR,flow/finish.tcl) > $(SPARES_LAYOUT)/6_final.log 2>&1 \
		|| { tail -n 30 $(SPARES_LAYOUT)/6_final.log; exit 1; }
	@grep -E '^(final|timing): |Design area' $(SPARES_LAYOUT)/6_final.log

$(SPARES_LAYOUT)/6_final.def $(SPARES_LAYOUT)/6_final.v $(SPARES_LAYOUT)/6_final.spef: $(SPARES_LAYOUT)/6_final.odb

# KLayout finds the LEF files relative to the DEF's folder.
SPARES_KLAYOUT_TECH = $(SPARES_LAYOUT)/klayout.lyt

$(SPARES_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(SPARES_LAYOUT)

$(SPARES_LAYOUT)/6_final.gds: $(SPARES_LAYOUT)/6_final.odb $(SPARES_KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=acamar_cse -rd in_def=$(realpath $(SPARES_LAYOUT)/6_final.def) \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SPARES_KLAYOUT_TECH) \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(SPARES_LAYOUT)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(SPARES_LAYOUT)/6_final_gds.log; exit 1; }
	@test -s $@
	@! grep -q 'creating dummy macro' $(SPARES_LAYOUT)/6_final_gds.log || { echo "the GDS merge missed cell views"; exit 1; }

.PHONY: spares-layout spares-gds
spares-layout: $(SPARES_LAYOUT)/spares.odb
spares-gds: $(SPARES_LAYOUT)/6_final.gds

# hand-off views of release 1.2, made as the release's own views are
SPARES_VIEWS_DIR = $(SPARES_DIR)/views
SPARES_VIEWS_MODEL_DIR = $(SPARES_VIEWS_DIR)/model
SPARES_VIEWS_HEADER = written by make spares-views from the release 1.2 layout and committed by make spares-views-commit; do not edit

$(SPARES_VIEWS_MODEL_DIR)/acamar_cse_%.lib: $(SPARES_LAYOUT)/6_final.odb $(SPARES_LAYOUT)/6_final.spef $(VIEWS_MODEL_SDC) \
		$(FLOW_SDC) $(SHIFT_SDC) flow/views.tcl
	@mkdir -p $(@D)
	@echo views $* of release 1.2
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(SPARES_LAYOUT) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
		VIEWS_OUT=$(SPARES_VIEWS_DIR) VIEWS_MODEL_OUT=$(SPARES_VIEWS_MODEL_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
		$(call PNR,flow/views.tcl) > $(SPARES_VIEWS_DIR)/$*.log 2>&1 \
		|| { tail -n 30 $(SPARES_VIEWS_DIR)/$*.log; exit 1; }
	@test -s $@

$(SPARES_VIEWS_MODEL_DIR)/acamar_cse.lef: $(SPARES_VIEWS_MODEL_DIR)/acamar_cse_slow.lib
	@test -s $@

.SECONDARY: $(SPARES_VIEWS_MODEL_DIR)/acamar_cse_slow.lib $(SPARES_VIEWS_MODEL_DIR)/acamar_cse_fast.lib

$(SPARES_VIEWS_DIR)/acamar_cse_%.lib: $(SPARES_VIEWS_MODEL_DIR)/acamar_cse_%.lib spares/spares.mk
	{ echo '/* $(SPARES_VIEWS_HEADER) */'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

$(SPARES_VIEWS_DIR)/acamar_cse.lef: $(SPARES_VIEWS_MODEL_DIR)/acamar_cse.lef spares/spares.mk
	{ echo '# $(SPARES_VIEWS_HEADER)'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

$(addprefix $(SPARES_VIEWS_DIR)/acamar_cse.,gds v spef): $(SPARES_VIEWS_DIR)/acamar_cse.%: $(SPARES_LAYOUT)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The list of spares goes with the views, since a later fix starts from it.
$(SPARES_VIEWS_DIR)/spares.tsv: $(SPARES_LAYOUT)/spares.tsv
	@mkdir -p $(@D)
	cp $< $@

SPARES_VIEWS_COMMITTED_DIR = views/release-1.2

.PHONY: spares-views spares-views-commit
spares-views: $(addprefix $(SPARES_VIEWS_DIR)/,acamar_cse.gds acamar_cse.lef acamar_cse_slow.lib acamar_cse_fast.lib \
	acamar_cse.v acamar_cse.spef spares.tsv)

spares-views-commit: $(addprefix $(SPARES_VIEWS_DIR)/,$(VIEWS_COMMITTED) spares.tsv)
	@mkdir -p $(SPARES_VIEWS_COMMITTED_DIR)
	cp $^ $(SPARES_VIEWS_COMMITTED_DIR)/

# own checks of release 1.2, in the 1.1 copy on the 1.2 layout
SPARES_CHECK_INPUTS = CHECK_NETLIST=$(abspath $(SPARES_LAYOUT)/6_final.v) CHECK_LAYOUT=$(abspath $(SPARES_LAYOUT)/6_final.odb) \
	CHECK_SPEF=$(abspath $(SPARES_LAYOUT)/6_final.spef) SCAN_CHAINS=$(abspath $(SPARES_LAYOUT)/scan_chains.tsv) \
	CHECK_DEF=$(abspath $(SPARES_LAYOUT)/6_final.def) CHECK_FLOORPLAN_DEF=$(abspath $(FLOW_DIR)/1_floorplan.def)

.PHONY: spares-checks spares-reset-x
# They read the built layout and never rebuild it.
spares-checks: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) checks BUILD=$(abspath $(SPARES_DIR)/build) $(SPARES_CHECK_INPUTS)

spares-reset-x: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) reset-x reset-x-netlist BUILD=$(abspath $(SPARES_DIR)/build) $(SPARES_CHECK_INPUTS)

# whole sign-off of release 1.2, then its own checks
# The release bars allow nothing open, and tb/pending holds a tool row of
# 1.2 (the spare flops that the register check leaves undecided). Until it
# goes, the run has no release bars and ends in SIGNOFF OPEN.
SPARES_RELEASE ?=

.PHONY: spares-signoff spares-signoff-full
spares-signoff-full: $(SPARES_LAYOUT)/6_final.gds $(ECO_DIR)/design.json \
		$(addprefix $(SPARES_VIEWS_DIR)/,$(VIEWS_COMMITTED) spares.tsv)
	signoff run signoff/acamar_cse_spares.toml -j $(SIGNOFF_JOBS) $(SPARES_RELEASE) --out $(SPARES_DIR)/signoff-full

spares-signoff: spares-signoff-full
	$(MAKE) spares-checks spares-reset-x spares-check-spares spares-equiv
	$(MAKE) spares-integration-figures

# picture of the 1.2 layout, drawn as the other releases'
$(SPARES_LAYOUT)/final.png: $(SPARES_LAYOUT)/6_final.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(SPARES_LAYOUT)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
		> $(SPARES_LAYOUT)/final_picture.log 2>&1 || { tail -n 20 $(SPARES_LAYOUT)/final_picture.log; exit 1; }
	@test -s $@

.PHONY: spares-layout-picture
spares-layout-picture: $(SPARES_LAYOUT)/final.png
	cp $< doc/layout-1.2.png

# the spare table of the integration notes, from the stage's list
.PHONY: spares-table
spares-table: $(SPARES_LAYOUT)/spares.tsv $(SPARES_LAYOUT)/spares_distance.txt spares/table.py
	python3 spares/table.py $(SPARES_LAYOUT)/spares.tsv $(SPARES_LAYOUT)/spares_distance.txt doc/spares_1.2.rst

# figures of the integration notes for release 1.2
SPARES_SIGNOFF_REPORT ?= $(SPARES_DIR)/signoff-full/report.json

.PHONY: spares-integration-figures
spares-integration-figures:
	python3 scripts/integration_figures.py --views $(SPARES_VIEWS_DIR) --layout $(SPARES_LAYOUT)/6_final.odb \
		--layout-def $(SPARES_LAYOUT)/6_final.def --netlist $(abspath $(SPARES_LAYOUT)/6_final.v) \
		--limits signoff/acamar_cse.limits.toml --config signoff/acamar_cse_spares.toml \
		--idle-log $(SPARES_DIR)/build/checks/idle_power.log --signoff-report $(SPARES_SIGNOFF_REPORT) \
		--target spares-integration-figures --out doc/integration_figures_1.2.rst

# Release 1.2 against 1.1 at the hand-off: the same pins and outline, and
# timing models of the same arcs, from the committed views. The comparison
# must fail on the 1.0 and 1.1 models, whose arcs differ.
.PHONY: spares-compare-views spares-compare-views-selftest
spares-compare-views:
	python3 spares/compare_views.py --old views/release-1.1 --new views/release-1.2

spares-compare-views-selftest:
	@mkdir -p $(SPARES_DIR)
	@if python3 spares/compare_views.py --old views --new views/release-1.1 > $(SPARES_DIR)/compare_selftest.log 2>&1; then \
		echo "selftest: the view comparison passed 1.0 against 1.1"; exit 1; fi
	@grep '^FAIL timing model' $(SPARES_DIR)/compare_selftest.log

# landing checks of release 1.2: its configuration's lock and design checks
# (the function is 1.1's, which make eco-function checks) and the views
.PHONY: spares-function
spares-function: $(ECO_DIR)/design.json
	signoff run signoff/acamar_cse_spares.toml -j $(THREADS) --only lock,design --out $(SPARES_DIR)/signoff-function
	$(MAKE) spares-compare-views spares-compare-views-selftest spares-check-spares-selftest

# spare cells of the 1.2 netlist against the stage's list: every input tied,
# no spare gate loaded, every spare flop on a gated leaf and the scan enable
# tree with its output on one scan input alone
.PHONY: spares-check-spares spares-check-spares-selftest
spares-check-spares: $(SPARES_LAYOUT)/6_final.v $(SPARES_LAYOUT)/spares.tsv
	@mkdir -p $(SPARES_DIR)/checks
	python3 spares/check_spares.py --netlist $(SPARES_LAYOUT)/6_final.v --spares $(SPARES_LAYOUT)/spares.tsv \
		> $(SPARES_DIR)/checks/spares.log 2>&1; status=$$?; cat $(SPARES_DIR)/checks/spares.log; exit $$status

spares-check-spares-selftest:
	@mkdir -p $(SPARES_DIR)
	python3 spares/check_spares.py --netlist tests/checks/spares_good.v --spares tests/checks/spares.tsv --chains 1
	@if python3 spares/check_spares.py --netlist tests/checks/spares_bad.v --spares tests/checks/spares.tsv --chains 1 \
		> $(SPARES_DIR)/check_spares_selftest.log 2>&1; then echo "selftest: the spare check passed its bad input"; exit 1; fi
	@grep -q '^FAIL spares tied: .*spare_0_0_nand0/B on data' $(SPARES_DIR)/check_spares_selftest.log \
		&& grep -q '^FAIL spares flops: .*spare_0_0_flop0/QN reaches 2 pins' $(SPARES_DIR)/check_spares_selftest.log \
		|| { cat $(SPARES_DIR)/check_spares_selftest.log; echo "selftest: the spare check failed otherwise than expected"; exit 1; }
	@grep '^FAIL' $(SPARES_DIR)/check_spares_selftest.log

# Equivalence of the 1.2 netlist with the 1.1 RTL by the equivalence checker
# of the placed netlist, with scan_en held at 0. It stands in for sign-off's
# register check, which leaves the spare flops undecided.
.PHONY: spares-equiv
spares-equiv: $(ECO_SRC)/.applied $(SPARES_LAYOUT)/6_final.v
	$(MAKE) -C $(ECO_SRC) equiv-placed NETLIST=$(abspath $(SPARES_LAYOUT)/6_final.v) BUILD=$(abspath $(ECO_DIR))

# picture of the spare groups over the layout, for the floorplan document
SPARES_PICTURE = $(or $(PYTHON_EXE),python3) spares/picture.py $(addprefix --lef ,$(KLAYOUT_LEFS))

.PHONY: spares-picture
spares-picture: $(SPARES_LAYOUT)/6_final.def views/release-1.2/spares.tsv spares/picture.py
	$(SPARES_PICTURE) --def $(SPARES_LAYOUT)/6_final.def --spares views/release-1.2/spares.tsv --out doc/spares-1.2.png
