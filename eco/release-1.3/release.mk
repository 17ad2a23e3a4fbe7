# Release 1.3: the range interrupt enable, in metal alone on the release 1.2 layout
# The 1.3 sources are a copy of the 1.1 copy with this folder's patches
# applied in name order, so 1.0, 1.1 and 1.2 build as before.

METAL_DIR = $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/release-1.3/*.patch))

$(METAL_DIR)/src.sha256: content-check $(ECO_DIR)/src.sha256
	$(call content_stamp,$(METAL_PATCHES) $(ECO_DIR)/src.sha256,)

$(METAL_SRC)/.applied: $(METAL_DIR)/src.sha256 $(ECO_SRC)/.applied
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cd $(ECO_SRC) && cp -r $(ECO_COPIED) $(abspath $(METAL_SRC))/
	@for patch in $(METAL_PATCHES); do \
		echo "apply $$patch"; \
		patch -p1 --batch --no-backup-if-mismatch -d $(METAL_SRC) < $$patch > $(METAL_DIR)/patch.log 2>&1 \
			|| { cat $(METAL_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(METAL_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "rejected or fuzzy hunks in the 1.3 copy"; exit 1; fi
	touch $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/.applied

# synthesis of the 1.3 RTL by the release's own script: the equivalence
# reference and the gates that the metal fix must match
METAL_SYNTH_DIR = $(METAL_DIR)/synth

$(METAL_SYNTH_DIR)/inputs.sha256: content-check
	$(call content_stamp,eco/rtl.patch eco/release-1.3/rtl.patch $(SYNTH_INPUTS),$$($(SYNTH_VERSION)))

$(METAL_SYNTH_DIR)/acamar_cse.v: $(METAL_SYNTH_DIR)/inputs.sha256 | $(METAL_SRC)/.applied
	$(call synthesis_run,$(METAL_SRC),$(METAL_SYNTH_DIR))

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_DIR)/acamar_cse.v

# the design description of release 1.3, with its paths in the copy
$(METAL_DIR)/design.json: $(METAL_SRC)/.applied eco/design.py
	python3 eco/design.py $(METAL_SRC)/design.json $(METAL_SRC) $@

# the metal stage on the final 1.2 database
# connect.tcl takes the spares and joins them, wiring.py trims the nets that
# only lost pins, reroute.tcl routes the nets that gained pins in a scratch
# design where every other net is held, and wiring.py splices their wiring
# back. The stage ends with the list of layers that differ from 1.2.
METAL_LAYOUT = $(METAL_DIR)/layout
METAL_SCRIPTS = eco/release-1.3/connect.tcl eco/release-1.3/wiring.py eco/release-1.3/reroute.tcl eco/release-1.3/load.tcl

$(METAL_LAYOUT)/metal.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) $(METAL_SCRIPTS),$$($(PNR_VERSION)) threads $(THREADS))

$(METAL_LAYOUT)/metal_routed.odb: $(METAL_LAYOUT)/metal.sha256 $(SPARES_LAYOUT)/6_final.odb $(SPARES_LAYOUT)/6_final.def \
		$(SPARES_LAYOUT)/spares.tsv
	@echo layout eco/release-1.3/connect.tcl $(METAL_LAYOUT)/connect.log
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(METAL_LAYOUT) FLOW_SDC=$(FLOW_SDC) $(BACK_ENVIRONMENT) \
		FLOW_FROM=$(SPARES_LAYOUT)/6_final.odb METAL_START_DEF=$(SPARES_LAYOUT)/6_final.def \
		SPARES_LIST=$(SPARES_LAYOUT)/spares.tsv $(call PNR,eco/release-1.3/connect.tcl) > $(METAL_LAYOUT)/connect.log 2>&1 \
		|| { tail -n 30 $(METAL_LAYOUT)/connect.log; exit 1; }
	@grep -E '^metal: ' $(METAL_LAYOUT)/connect.log
	python3 eco/release-1.3/wiring.py trim --connected $(METAL_LAYOUT)/metal_connected.def \
		--touched $(METAL_LAYOUT)/touched_nets.txt --pins $(METAL_LAYOUT)/trim_pins.tsv --out $(METAL_LAYOUT)/metal_trimmed.def
	@echo layout eco/release-1.3/reroute.tcl $(METAL_LAYOUT)/reroute.log
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(METAL_LAYOUT) $(call PNR,eco/release-1.3/reroute.tcl) \
		> $(METAL_LAYOUT)/reroute.log 2>&1 || { tail -n 30 $(METAL_LAYOUT)/reroute.log; exit 1; }
	@grep -E '^metal: |Number of violations' $(METAL_LAYOUT)/reroute.log
	python3 eco/release-1.3/wiring.py splice --base $(METAL_LAYOUT)/metal_trimmed.def \
		--touched $(METAL_LAYOUT)/touched_nets.txt --routed $(METAL_LAYOUT)/metal_clock.def $(METAL_LAYOUT)/metal_signal.def \
		--out $(METAL_LAYOUT)/metal_routed.def
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(METAL_LAYOUT) $(call PNR,eco/release-1.3/load.tcl) \
		> $(METAL_LAYOUT)/load.log 2>&1 || { tail -n 30 $(METAL_LAYOUT)/load.log; exit 1; }
	python3 eco/release-1.3/wiring.py layers --old $(SPARES_LAYOUT)/6_final.def --new $(METAL_LAYOUT)/metal_routed.def \
		| tee $(METAL_LAYOUT)/layers.txt

$(METAL_LAYOUT)/spares_used.tsv $(METAL_LAYOUT)/spares_left.tsv $(METAL_LAYOUT)/touched_nets.txt: $(METAL_LAYOUT)/metal_routed.odb

# The fix keeps every scan link, so the chains are those of 1.2.
$(METAL_LAYOUT)/scan_chains.tsv: $(SPARES_LAYOUT)/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

$(METAL_LAYOUT)/6_final.sha256: content-check
	$(call content_stamp,$(BACK_SCRIPTS) eco/release-1.3/finish.tcl,$$($(PNR_VERSION)) threads $(THREADS))

$(METAL_LAYOUT)/6_final.odb: $(METAL_LAYOUT)/6_final.sha256 $(METAL_LAYOUT)/metal_routed.odb
	@echo layout eco/release-1.3/finish.tcl $(METAL_LAYOUT)/6_final.log
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(METAL_LAYOUT) FLOW_SDC=$(FLOW_SDC) $(BACK_ENVIRONMENT) \
		FLOW_FROM=$(METAL_LAYOUT)/metal_routed.odb $(call PNR,eco/release-1.3/finish.tcl) > $(METAL_LAYOUT)/6_final.log 2>&1 \
		|| { tail -n 30 $(METAL_LAYOUT)/6_final.log; exit 1; }
	@grep -E '^(final|timing): |Design area' $(METAL_LAYOUT)/6_final.log

$(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.v $(METAL_LAYOUT)/6_final.spef: $(METAL_LAYOUT)/6_final.odb

METAL_KLAYOUT_TECH = $(METAL_LAYOUT)/klayout.lyt

$(METAL_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(METAL_LAYOUT)

$(METAL_LAYOUT)/6_final.gds: $(METAL_LAYOUT)/6_final.odb $(METAL_KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=acamar_cse -rd in_def=$(realpath $(METAL_LAYOUT)/6_final.def) \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(METAL_KLAYOUT_TECH) \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(METAL_LAYOUT)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(METAL_LAYOUT)/6_final_gds.log; exit 1; }
	@test -s $@
	@! grep -q 'creating dummy macro' $(METAL_LAYOUT)/6_final_gds.log || { echo "the GDS merge missed cell views"; exit 1; }

.PHONY: metal-layout metal-gds
metal-layout: $(METAL_LAYOUT)/metal_routed.odb
metal-gds: $(METAL_LAYOUT)/6_final.gds

# hand-off views of release 1.3, one corner a session as for the other releases
METAL_VIEWS_DIR = $(METAL_DIR)/views
METAL_VIEWS_MODEL_DIR = $(METAL_VIEWS_DIR)/model
METAL_VIEWS_HEADER = written by make metal-views from the release 1.3 layout and committed by make metal-views-commit; do not edit

$(METAL_VIEWS_MODEL_DIR)/acamar_cse_%.lib: $(METAL_LAYOUT)/6_final.odb $(METAL_LAYOUT)/6_final.spef $(VIEWS_MODEL_SDC) \
		$(FLOW_SDC) $(SHIFT_SDC) flow/views.tcl
	@mkdir -p $(@D)
	@echo views $* of release 1.3
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(METAL_LAYOUT) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
		VIEWS_OUT=$(METAL_VIEWS_DIR) VIEWS_MODEL_OUT=$(METAL_VIEWS_MODEL_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
		$(call PNR,flow/views.tcl) > $(METAL_VIEWS_DIR)/$*.log 2>&1 \
		|| { tail -n 30 $(METAL_VIEWS_DIR)/$*.log; exit 1; }
	@test -s $@

$(METAL_VIEWS_MODEL_DIR)/acamar_cse.lef: $(METAL_VIEWS_MODEL_DIR)/acamar_cse_slow.lib
	@test -s $@

.SECONDARY: $(METAL_VIEWS_MODEL_DIR)/acamar_cse_slow.lib $(METAL_VIEWS_MODEL_DIR)/acamar_cse_fast.lib

$(METAL_VIEWS_DIR)/acamar_cse_%.lib: $(METAL_VIEWS_MODEL_DIR)/acamar_cse_%.lib eco/release-1.3/release.mk
	{ echo '/* $(METAL_VIEWS_HEADER) */'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

$(METAL_VIEWS_DIR)/acamar_cse.lef: $(METAL_VIEWS_MODEL_DIR)/acamar_cse.lef eco/release-1.3/release.mk
	{ echo '# $(METAL_VIEWS_HEADER)'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

$(addprefix $(METAL_VIEWS_DIR)/acamar_cse.,gds v spef): $(METAL_VIEWS_DIR)/acamar_cse.%: $(METAL_LAYOUT)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The lists of spares used and left go with the views, since a later fix
# starts from them.
$(METAL_VIEWS_DIR)/spares_%.tsv: $(METAL_LAYOUT)/spares_%.tsv
	@mkdir -p $(@D)
	cp $< $@

METAL_VIEWS_COMMITTED_DIR = views/release-1.3
METAL_VIEWS_LISTS = spares_used.tsv spares_left.tsv

.PHONY: metal-views metal-views-commit
metal-views: $(addprefix $(METAL_VIEWS_DIR)/,acamar_cse.gds acamar_cse.lef acamar_cse_slow.lib acamar_cse_fast.lib \
	acamar_cse.v acamar_cse.spef $(METAL_VIEWS_LISTS))

metal-views-commit: $(addprefix $(METAL_VIEWS_DIR)/,$(VIEWS_COMMITTED) $(METAL_VIEWS_LISTS))
	@mkdir -p $(METAL_VIEWS_COMMITTED_DIR)
	cp $^ $(METAL_VIEWS_COMMITTED_DIR)/

# Release 1.3 against 1.2 at the hand-off: the same pins, outline and M7
# obstructions, and timing models of the same arcs. The M7 comparison must
# fail on 1.1 against 1.2, whose spare stage routed on M7.
.PHONY: metal-compare-views metal-compare-views-selftest
metal-compare-views:
	python3 spares/compare_views.py --old views/release-1.2 --new views/release-1.3 --same-obstructions M7 \
		--resampled 'ahb_hrdata*'

metal-compare-views-selftest:
	@mkdir -p $(METAL_DIR)
	@if python3 spares/compare_views.py --old views/release-1.1 --new views/release-1.2 --same-obstructions M7 \
		> $(METAL_DIR)/compare_selftest.log 2>&1; then \
		echo "selftest: the M7 comparison passed 1.1 against 1.2"; exit 1; fi
	@grep '^FAIL obstructions M7' $(METAL_DIR)/compare_selftest.log

# own checks of release 1.3, in the 1.3 copy on the 1.3 layout
METAL_CHECK_INPUTS = CHECK_NETLIST=$(abspath $(METAL_LAYOUT)/6_final.v) CHECK_LAYOUT=$(abspath $(METAL_LAYOUT)/6_final.odb) \
	CHECK_SPEF=$(abspath $(METAL_LAYOUT)/6_final.spef) SCAN_CHAINS=$(abspath $(METAL_LAYOUT)/scan_chains.tsv) \
	CHECK_DEF=$(abspath $(METAL_LAYOUT)/6_final.def) CHECK_FLOORPLAN_DEF=$(abspath $(FLOW_DIR)/1_floorplan.def)

.PHONY: metal-checks metal-reset-x
# They read the built layout and never rebuild it.
metal-checks: $(METAL_SRC)/.applied $(METAL_LAYOUT)/scan_chains.tsv
	$(MAKE) -C $(METAL_SRC) checks BUILD=$(abspath $(METAL_DIR)/build) $(METAL_CHECK_INPUTS)

metal-reset-x: $(METAL_SRC)/.applied
	$(MAKE) -C $(METAL_SRC) reset-x reset-x-netlist BUILD=$(abspath $(METAL_DIR)/build) $(METAL_CHECK_INPUTS)

# spare cells of the 1.3 netlist: the ones left against the list of those
# left, the used ones against their new connections, and no rule on the
# count of flops
.PHONY: metal-check-spares
metal-check-spares: $(METAL_LAYOUT)/6_final.v $(METAL_LAYOUT)/spares_left.tsv $(METAL_LAYOUT)/spares_used.tsv
	@mkdir -p $(METAL_DIR)/checks
	python3 spares/check_spares.py --netlist $(METAL_LAYOUT)/6_final.v --spares $(METAL_LAYOUT)/spares_left.tsv \
		--used $(METAL_LAYOUT)/spares_used.tsv --chains 0 > $(METAL_DIR)/checks/spares.log 2>&1; \
		status=$$?; cat $(METAL_DIR)/checks/spares.log; exit $$status

# Equivalence of the 1.3 netlist with the 1.3 RTL by the equivalence checker
# of the placed netlist, with scan_en held at 0 and the register hints of the
# 1.3 synthesis. It stands in for sign-off's register check, which leaves the
# spare flops undecided. The checker pairs registers by name, so it reads a
# copy of the netlist in which the spare flop of the fix bears the name of
# the register that it holds.
METAL_REGISTERS = spare_0_0_flop1=ahb.range_irq_enable$$_SDFFE_PP0P_

$(METAL_DIR)/equiv/netlist.v: $(METAL_LAYOUT)/6_final.v eco/release-1.3/register_names.py
	@mkdir -p $(@D)
	python3 eco/release-1.3/register_names.py --netlist $< --out $@ '$(METAL_REGISTERS)'

.PHONY: metal-equiv
metal-equiv: $(METAL_SRC)/.applied $(METAL_DIR)/equiv/netlist.v $(METAL_SYNTH_DIR)/acamar_cse.v
	$(MAKE) -C $(METAL_SRC) equiv-placed NETLIST=$(abspath $(METAL_DIR)/equiv/netlist.v) BUILD=$(abspath $(METAL_DIR))

# The stand-in must fail on the 1.2 netlist, whose spare flop has D tied low.
.PHONY: metal-equiv-selftest
metal-equiv-selftest: $(METAL_SRC)/.applied $(SPARES_LAYOUT)/6_final.v $(METAL_SYNTH_DIR)/acamar_cse.v
	@mkdir -p $(METAL_DIR)/selftest
	python3 eco/release-1.3/register_names.py --netlist $(SPARES_LAYOUT)/6_final.v --out $(METAL_DIR)/selftest/netlist.v \
		'$(METAL_REGISTERS)'
	@if $(MAKE) -C $(METAL_SRC) equiv-placed NETLIST=$(abspath $(METAL_DIR)/selftest/netlist.v) BUILD=$(abspath $(METAL_DIR)) \
		EQUIV_DIR=$(abspath $(METAL_DIR))/selftest/equiv > $(METAL_DIR)/selftest/equiv.log 2>&1; then \
		echo "selftest: the 1.2 netlist passed equivalence with the 1.3 RTL"; exit 1; fi
	@grep -E '$(EQUIV_OUTCOME_PATTERN)' $(METAL_DIR)/selftest/equiv.log

# whole sign-off of release 1.3, then its own checks
# Like 1.2 it runs without the release bars while tb/pending holds its tool
# row, and ends in SIGNOFF OPEN.
METAL_RELEASE ?=

.PHONY: metal-signoff metal-signoff-full
metal-signoff-full: $(METAL_LAYOUT)/6_final.gds $(METAL_DIR)/design.json $(METAL_SYNTH_DIR)/acamar_cse.v \
		$(addprefix $(METAL_VIEWS_DIR)/,$(VIEWS_COMMITTED) $(METAL_VIEWS_LISTS))
	signoff run signoff/acamar_cse_metal.toml -j $(SIGNOFF_JOBS) $(METAL_RELEASE) --out $(METAL_DIR)/signoff-full

metal-signoff: metal-signoff-full
	$(MAKE) metal-checks metal-reset-x metal-check-spares metal-equiv metal-equiv-selftest

# function checks of release 1.3, as continuous integration runs them
.PHONY: metal-function
metal-function: $(METAL_DIR)/design.json
	$(MAKE) -C $(METAL_SRC) check-model check-cases BUILD=$(abspath $(METAL_DIR)/build)
	signoff run signoff/acamar_cse_metal.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out $(METAL_DIR)/signoff-function
	$(MAKE) metal-compare-views metal-compare-views-selftest metal-check-spares-selftest

# pictures: the 1.3 layout, and the spare groups with the spares that 1.3 used
$(METAL_LAYOUT)/final.png: $(METAL_LAYOUT)/6_final.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(METAL_LAYOUT)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
		> $(METAL_LAYOUT)/final_picture.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/final_picture.log; exit 1; }
	@test -s $@

.PHONY: metal-layout-picture metal-spares-picture
metal-layout-picture: $(METAL_LAYOUT)/final.png
	cp $< doc/layout-1.3.png

metal-spares-picture: $(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/spares_used.tsv views/release-1.2/spares.tsv \
		spares/picture.py
	$(SPARES_PICTURE) --def $(METAL_LAYOUT)/6_final.def --spares views/release-1.2/spares.tsv \
		--used $(METAL_LAYOUT)/spares_used.tsv --out doc/spares-1.3.png

# figures of the integration notes for release 1.3
METAL_SIGNOFF_REPORT ?= $(METAL_DIR)/signoff-full/report.json

.PHONY: metal-integration-figures
metal-integration-figures:
	python3 scripts/integration_figures.py --views $(METAL_VIEWS_DIR) --layout $(METAL_LAYOUT)/6_final.odb \
		--layout-def $(METAL_LAYOUT)/6_final.def --netlist $(abspath $(METAL_LAYOUT)/6_final.v) \
		--limits signoff/acamar_cse.limits.toml --config signoff/acamar_cse_metal.toml \
		--idle-log $(METAL_DIR)/build/checks/idle_power.log --signoff-report $(METAL_SIGNOFF_REPORT) \
		--target metal-integration-figures --out doc/integration_figures_1.3.rst
