# Release 2.1: the 1.3 function with its repairs, laid out at 1.2 GHz and
# signed off at 1.2 and at 1.0 GHz
# The grade's sources are a copy of the 1.3 sources with the RTL patches of
# grade/rtl and then the bench patches of grade/tb applied in name order. The grade's constraints, synthesis script
# and layout scripts then take the place of the released ones in the copy, so
# the copy's own make rules build the grade.
# The grid macro's model is the grade's own (see its header): the released one
# takes two edges 833 ps apart within one nanosecond for one edge.

GRADE_DIR = $(BUILD)/grade
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(sort $(wildcard grade/rtl/*.patch)) $(GRADE_TB_PATCHES)
GRADE_TB_PATCHES = $(sort $(wildcard grade/tb/*.patch))
GRADE_FLOW = $(sort $(wildcard grade/flow/*.tcl))
GRADE_SETTINGS = grade/constraints/func.sdc tools/synth_grade.tcl $(GRADE_FLOW) grade/design.py grade/sim/fakeregfile_128x64.v
GRADE_TOML = signoff/acamar_cse_1200mhz.toml
GRADE_TOML_1000MHZ = signoff/acamar_cse_1000mhz.toml

# the released pins, which the grade keeps
GRADE_PINS_LEF = views/release-1.3/acamar_cse.lef

$(GRADE_DIR)/src.sha256: content-check $(METAL_DIR)/src.sha256
	$(call content_stamp,$(GRADE_PATCHES) $(GRADE_SETTINGS) $(METAL_DIR)/src.sha256,)

$(GRADE_SRC)/.applied: $(GRADE_DIR)/src.sha256 $(METAL_SRC)/.applied
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cd $(METAL_SRC) && cp -r $(ECO_COPIED) $(abspath $(GRADE_SRC))/
	@for patch in $(GRADE_PATCHES); do \
		echo "apply $$patch"; \
		patch -p1 --batch --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch > $(GRADE_DIR)/patch.log 2>&1 \
			|| { cat $(GRADE_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(GRADE_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "rejected or fuzzy hunks in the grade's copy"; exit 1; fi
	cp grade/constraints/func.sdc $(GRADE_SRC)/constraints/func.sdc
	cp tools/synth_grade.tcl $(GRADE_SRC)/tools/synth.tcl
	cp $(GRADE_FLOW) $(GRADE_SRC)/flow/
	cp grade/sim/fakeregfile_128x64.v $(GRADE_SRC)/sim/fakeregfile_128x64.v
	python3 grade/design.py $(GRADE_SRC) $(GRADE_DIR)/design.json $(GRADE_DIR)/design_1000mhz.json
	touch $@

$(GRADE_DIR)/design.json $(GRADE_DIR)/design_1000mhz.json: $(GRADE_SRC)/.applied

.PHONY: grade-src grade-synth grade-place grade-cts grade-route grade-final grade-gds
grade-src: $(GRADE_SRC)/.applied

# $(call grade_make,TARGETS) builds targets of the copy into the grade's
# folder.
define grade_make
	FLOW_PINS_LEF=$(abspath $(GRADE_PINS_LEF)) $(MAKE) --no-print-directory -C $(GRADE_SRC) \
		BUILD=$(abspath $(GRADE_DIR)) THREADS=$(THREADS) $(1)
endef

grade-synth: $(GRADE_SRC)/.applied
	$(call grade_make,synth)

grade-place: $(GRADE_SRC)/.applied
	$(call grade_make,place)

grade-cts: $(GRADE_SRC)/.applied
	$(call grade_make,cts)

grade-route: $(GRADE_SRC)/.applied
	$(call grade_make,route)

grade-final: $(GRADE_SRC)/.applied
	$(call grade_make,final)

grade-gds: $(GRADE_SRC)/.applied
	$(call grade_make,gds)

# outline, rows, pins and macros of the final 1.3 layout, which the frozen
# check compares with, from the 1.3 stages of eco/release-1.3
.PHONY: grade-frozen-reference
grade-frozen-reference: $(METAL_LAYOUT)/6_final.gds
	python3 grade/frozen_reference.py $(METAL_LAYOUT)/6_final.def views/release-1.3/acamar_cse_frozen.def \
		"written by make grade-frozen-reference from the final DEF of release 1.3 (outline, rows, pins and macros); do not edit"

# early sign-off on the placed DEF
.PHONY: grade-early grade-check-floorplan
grade-early: grade-place
	signoff run $(GRADE_TOML) --early $(GRADE_DIR)/flow/4_place.def --out $(GRADE_DIR)/signoff-early

grade-check-floorplan: grade-place
	$(call grade_make,check-floorplan check-floorplan-selftest)
	$(MAKE) --no-print-directory grade-check-windows grade-check-windows-selftest grade-check-abstract grade-check-abstract-selftest

# failing setup endpoints by unit and class, at placement (ideal clocks)
.PHONY: grade-endpoints
grade-endpoints: grade-place
	@mkdir -p $(GRADE_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) ENDPOINTS_DEF=$(GRADE_DIR)/flow/4_place.def ENDPOINTS_SDC=grade/constraints/func.sdc \
		ENDPOINTS_OUT=$(GRADE_DIR)/reports/place_endpoints.tsv ENDPOINTS_PORTS_OUT=$(GRADE_DIR)/reports/place_ports.tsv \
		openroad -no_splash -threads $(THREADS) -exit grade/endpoints.tcl \
		> $(GRADE_DIR)/reports/place_endpoints.log 2>&1 || { tail -n 20 $(GRADE_DIR)/reports/place_endpoints.log; exit 1; }
	@grep '^endpoints:\|^units:' $(GRADE_DIR)/reports/place_endpoints.log
	@cat $(GRADE_DIR)/reports/place_ports.tsv

# the same tables on the final layout, with its extracted parasitics and
# propagated clocks
.PHONY: grade-endpoints-final
grade-endpoints-final: grade-final
	@mkdir -p $(GRADE_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) ENDPOINTS_DEF=$(GRADE_DIR)/flow/6_final.def ENDPOINTS_SDC=grade/constraints/func.sdc \
		ENDPOINTS_SPEF=$(GRADE_DIR)/flow/6_final.spef \
		ENDPOINTS_OUT=$(GRADE_DIR)/reports/final_endpoints.tsv ENDPOINTS_PORTS_OUT=$(GRADE_DIR)/reports/final_ports.tsv \
		openroad -no_splash -threads $(THREADS) -exit grade/endpoints.tcl \
		> $(GRADE_DIR)/reports/final_endpoints.log 2>&1 || { tail -n 20 $(GRADE_DIR)/reports/final_endpoints.log; exit 1; }
	@grep '^endpoints:\|^units:' $(GRADE_DIR)/reports/final_endpoints.log
	@cat $(GRADE_DIR)/reports/final_ports.tsv

# hand-off views
# The copy's make writes them into the grade's folder. The committed ones in
# views/release-2.1 are compared with these by sign-off, at both clocks.
GRADE_VIEWS = $(GRADE_DIR)/views
GRADE_VIEWS_COMMITTED = views/release-2.1

.PHONY: grade-views grade-views-commit
grade-views: $(GRADE_SRC)/.applied
	$(call grade_make,views)
	cp $(GRADE_DIR)/flow/via_windows.tsv $(GRADE_VIEWS)/via_windows.tsv

grade-views-commit: grade-views
	@mkdir -p $(GRADE_VIEWS_COMMITTED)
	cp $(addprefix $(GRADE_VIEWS)/,acamar_cse.lef acamar_cse_slow.lib acamar_cse_fast.lib via_windows.tsv) \
		$(GRADE_VIEWS_COMMITTED)/

# via windows
# The abstract's M7 obstructions must leave every window over the M6 straps
# open. The check must fail on the abstract of release 1.3, which was routed
# without windows, and on a copy of the grade's abstract with one M7
# rectangle over a window.
WINDOWS_CHECK = python3 grade/check_windows.py --windows $(GRADE_VIEWS_COMMITTED)/via_windows.tsv

.PHONY: grade-check-windows grade-check-windows-selftest
grade-check-windows:
	$(WINDOWS_CHECK) --lef $(GRADE_VIEWS_COMMITTED)/acamar_cse.lef

grade-check-windows-selftest:
	@mkdir -p $(GRADE_DIR)/selftest
	@if $(WINDOWS_CHECK) --lef views/release-1.3/acamar_cse.lef > $(GRADE_DIR)/selftest/windows_1.3.log 2>&1; then \
		echo "selftest: the 1.3 abstract left every window open"; exit 1; fi
	@tail -n 1 $(GRADE_DIR)/selftest/windows_1.3.log
	python3 grade/check_windows.py --cover-first --windows $(GRADE_VIEWS_COMMITTED)/via_windows.tsv \
		--lef $(GRADE_VIEWS_COMMITTED)/acamar_cse.lef --out $(GRADE_DIR)/selftest/covered.lef
	@if $(WINDOWS_CHECK) --lef $(GRADE_DIR)/selftest/covered.lef > $(GRADE_DIR)/selftest/windows_covered.log 2>&1; then \
		echo "selftest: an abstract with a covered window passed"; exit 1; fi
	@grep -x 'FAIL  1 of [0-9]* via windows covered' $(GRADE_DIR)/selftest/windows_covered.log \
		|| { echo "selftest: the covered abstract failed otherwise than expected"; exit 1; }

# the 2.1 abstract against that of 1.3: the same size and the same 294 pins
# in the same shapes, and timing models of the same arcs, whose tables may
# have other index points since the layout is new. The self-test moves one
# pin of a copy of the 2.1 abstract by 0.144 um, and the check must fail.
ABSTRACT_CHECK = python3 spares/compare_views.py --old views/release-1.3 --resampled '*'

.PHONY: grade-check-abstract grade-check-abstract-selftest
grade-check-abstract:
	$(ABSTRACT_CHECK) --new $(GRADE_VIEWS_COMMITTED)

grade-check-abstract-selftest:
	@rm -rf $(GRADE_DIR)/selftest/moved_pin && mkdir -p $(GRADE_DIR)/selftest/moved_pin
	cp $(GRADE_VIEWS_COMMITTED)/acamar_cse_slow.lib $(GRADE_VIEWS_COMMITTED)/acamar_cse_fast.lib $(GRADE_DIR)/selftest/moved_pin/
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved, count = re.subn(r"(\n  PIN grid_data\[5\]\n.*?RECT\s+)([-\d.]+) ", lambda m: "%s%.3f " % (m.group(1), float(m.group(2)) - 0.144), text, count=1, flags=re.S); \
		count == 1 or sys.exit("selftest: no pin grid_data[5] to move"); open(sys.argv[2], "w").write(moved)' \
		$(GRADE_VIEWS_COMMITTED)/acamar_cse.lef $(GRADE_DIR)/selftest/moved_pin/acamar_cse.lef
	@if $(ABSTRACT_CHECK) --new $(GRADE_DIR)/selftest/moved_pin > $(GRADE_DIR)/selftest/moved_pin.log 2>&1; then \
		echo "selftest: an abstract with a moved pin passed"; exit 1; fi
	@grep '^FAIL abstract: .* 1 with other shapes' $(GRADE_DIR)/selftest/moved_pin.log

# own checks, four-state runs and floorplan check on the grade's layout
# Power is measured at the grade's clock, so the power runs take its period.
GRADE_CHECK_INPUTS = CHECKS_POWER_BENCH='$$(CHECK_NETLIST) tb/acamar_cse_tb.sv +period_ns=0.833'

.PHONY: grade-checks grade-reset-x grade-signoff-full grade-function
grade-checks: $(GRADE_SRC)/.applied
	$(call grade_make,checks check-floorplan-final-selftest $(GRADE_CHECK_INPUTS))

# idle power at 1.0 GHz, with the 1.0 GHz part's constraints
.PHONY: grade-check-idle-power-1000mhz
grade-check-idle-power-1000mhz: $(GRADE_SRC)/.applied
	$(call grade_make,check-idle-power CHECKS_DIR=$(abspath $(GRADE_DIR))/checks-1000mhz CHECK_SDC=$(abspath constraints/func.sdc) \
		CHECKS_POWER_BENCH='$$(CHECK_NETLIST) tb/acamar_cse_tb.sv +period_ns=1.0')

# The copy's bench rules, patched by grade/tb, run both at the period of the
# grade's design.json and read every kit cell group.
grade-reset-x: $(GRADE_SRC)/.applied
	$(call grade_make,reset-x reset-x-netlist)

.PHONY: grade-reset-x-1000mhz
grade-reset-x-1000mhz: $(GRADE_SRC)/.applied
	$(call grade_make,reset-x reset-x-netlist TB_PERIOD_NS=1.0 TB_BUILD=$(abspath $(GRADE_DIR))/tb-1000mhz)

# whole sign-off, with the release bars, at 1.2 GHz and at 1.0 GHz
# Each depends on the views alone, whose make in the copy builds the layout
# first: a second make of the copy beside it, under make -j, would race on the
# copy's stage stamps.
.PHONY: grade-signoff-full-1000mhz grade-function-1000mhz
grade-signoff-full: grade-views
	signoff run $(GRADE_TOML) -j $(SIGNOFF_JOBS) --release --out $(GRADE_DIR)/signoff-full

grade-signoff-full-1000mhz: grade-views
	signoff run $(GRADE_TOML_1000MHZ) -j $(SIGNOFF_JOBS) --release --out $(GRADE_DIR)/signoff-full-1000mhz

# function checks of the grade, as continuous integration runs them
# At 1.0 GHz the bench alone: coverage and mutants of the same RTL run at
# 1.2 GHz here and at both clocks in the whole runs.
grade-function: $(GRADE_SRC)/.applied
	$(call grade_make,check-model check-cases)
	signoff run $(GRADE_TOML) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(GRADE_DIR)/signoff-function

grade-function-1000mhz: $(GRADE_SRC)/.applied
	signoff run $(GRADE_TOML_1000MHZ) -j $(THREADS) --only lock,design,bench --out $(GRADE_DIR)/signoff-function-1000mhz

# spare cells of the grade's final netlist, against the list that placement
# wrote; the synthesized netlist, whose spare gates still drive their own
# unread nets, must fail
.PHONY: grade-check-spares
grade-check-spares:
	@mkdir -p $(GRADE_DIR)/checks $(GRADE_DIR)/selftest
	python3 spares/check_spares.py --netlist $(GRADE_DIR)/flow/6_final.v --spares $(GRADE_DIR)/flow/spares.tsv \
		--chains 0 > $(GRADE_DIR)/checks/spares.log 2>&1; status=$$?; cat $(GRADE_DIR)/checks/spares.log; exit $$status
	@if python3 spares/check_spares.py --netlist $(GRADE_DIR)/synth/acamar_cse.v --spares $(GRADE_DIR)/flow/spares.tsv \
		--chains 0 > $(GRADE_DIR)/selftest/spares_synth.log 2>&1; then \
		echo "selftest: the spare check passed the synthesized netlist"; exit 1; fi
	@grep '^FAIL spares open' $(GRADE_DIR)/selftest/spares_synth.log

# picture of the grade's routed layout, and the figures of its integration
# notes from its views, idle check and whole sign-off run
GRADE_SIGNOFF_REPORT ?= $(GRADE_DIR)/signoff-full/report.json

.PHONY: grade-layout-picture grade-integration-figures
$(GRADE_DIR)/flow/final.png: $(GRADE_DIR)/flow/6_final.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(GRADE_DIR)/flow/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
		> $(GRADE_DIR)/flow/final_picture.log 2>&1 || { tail -n 20 $(GRADE_DIR)/flow/final_picture.log; exit 1; }
	@test -s $@

grade-layout-picture: $(GRADE_DIR)/flow/final.png
	cp $< doc/layout-2.1.png

GRADE_SIGNOFF_REPORT_1000MHZ ?= $(GRADE_DIR)/signoff-full-1000mhz/report.json

# $(call grade_figures,LIMITS,CONFIG,REPORT,CHECKS,OUT)
define grade_figures
	python3 scripts/integration_figures.py --views $(GRADE_VIEWS) --layout $(GRADE_DIR)/flow/6_final.odb \
		--layout-def $(GRADE_DIR)/flow/6_final.def --netlist $(abspath $(GRADE_DIR)/flow/6_final.v) \
		--limits $(1) --config $(2) \
		--idle-log $(GRADE_DIR)/$(4)/idle_power.log --signoff-report $(3) \
		--target grade-integration-figures --out $(5)
endef

grade-integration-figures:
	$(call grade_figures,signoff/acamar_cse_1200mhz.limits.toml,$(GRADE_TOML),$(GRADE_SIGNOFF_REPORT),checks,doc/integration_figures_2.1.rst)
	$(call grade_figures,signoff/acamar_cse.limits.toml,$(GRADE_TOML_1000MHZ),$(GRADE_SIGNOFF_REPORT_1000MHZ),checks-1000mhz,doc/integration_figures_2.1_1000mhz.rst)

# the project bench on the grade's RTL
# Every run of the grade's design.json and the reset_table run, then each
# again with late synchronizers at ten seeds, with the bench's white-box
# checks, at the grade's period, on the grade's own copy with its spare
# wrapper. reset_table needs the white-box table master check, which sign-off's
# bench does not build, so it runs here alone.
GRADE_BENCH_MORE = +test=reset_table

.PHONY: grade-bench
grade-bench: $(GRADE_SRC)/.applied
	cd $(GRADE_SRC) && tests=$$(python3 -c 'import json, sys; print(" ".join("{%s}" % p for p in json.load(open("design.json"))["bench"]["plusargs"] + sys.argv[1:]))' $(GRADE_BENCH_MORE)) \
		&& tclsh tb/run_bench.tcl --out $(abspath $(GRADE_DIR))/tb/bench --threads $(THREADS) --tests "$$tests" \
			--late-seeds "$(BENCH_LATE_SEEDS)" --late-out $(abspath $(GRADE_DIR))/tb/late

# the same at 1.0 GHz, on a copy whose design.json runs core_clk at 1 ns
GRADE_SRC_1000MHZ = $(GRADE_DIR)/src-1000mhz

.PHONY: grade-bench-1000mhz grade-bench-long
grade-bench-1000mhz: $(GRADE_SRC)/.applied
	rm -rf $(GRADE_SRC_1000MHZ)
	mkdir -p $(GRADE_SRC_1000MHZ)
	cd $(GRADE_SRC) && cp -r design.json rtl tb tests sim signoff $(abspath $(GRADE_SRC_1000MHZ))/
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		[clock.update(period_ns=1.0, target_ns=1.0) for clock in design["clocks"] if clock["port"] == "core_clk"]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $(GRADE_SRC_1000MHZ)/design.json
	cd $(GRADE_SRC_1000MHZ) && tests=$$(python3 -c 'import json, sys; print(" ".join("{%s}" % p for p in json.load(open("design.json"))["bench"]["plusargs"] + sys.argv[1:]))' $(GRADE_BENCH_MORE)) \
		&& tclsh tb/run_bench.tcl --out $(abspath $(GRADE_DIR))/tb-1000mhz/bench --threads $(THREADS) --tests "$$tests" \
			--late-seeds "$(BENCH_LATE_SEEDS)" --late-out $(abspath $(GRADE_DIR))/tb-1000mhz/late

# the long run of 65,537 atoms, for ATOM_COUNT saturation
grade-bench-long: $(GRADE_SRC)/.applied
	$(call grade_make,bench-long)

# the repairs' runs against the RTL before them
# Release 2.0's RTL (the grade's RTL patches without those of the repairs) at
# 833 ps and the 1.3 RTL at 1 ns, each with the grade's bench, must fail every
# run that a repair of 2.1 brought, and the 1.3 RTL also reset_table. The
# crossing check, with the reset entry narrowed to registers, must fail on
# 2.0's placed netlist at the table macro's pins.
GRADE_BEFORE_DIR = $(GRADE_DIR)/before
GRADE_REPAIRS = grade/rtl/60-enable-after-core-reset.patch grade/rtl/70-discard-clears-banks.patch \
	grade/rtl/80-table-port-from-registers.patch
GRADE_RTL_BEFORE = $(filter-out $(GRADE_REPAIRS),$(sort $(wildcard grade/rtl/*.patch)))
GRADE_RUNS_BEFORE_2.0 = reset_enable discard_partial
GRADE_RUNS_BEFORE_1.3 = reset_enable discard_partial reset_table

# $(call grade_run_fails,COPY,TEST) runs one test of a copy's bench and fails
# unless that run fails
define grade_run_fails
	cd $(1) && tclsh tb/run_bench.tcl --out $(abspath $(1))/runs-$(2) --threads $(THREADS) --tests "{+test=$(2)}" \
		> $(abspath $(1))/$(2).log 2>&1; status=$$?; cd $(CURDIR); \
		grep -q "^test=$(2) .* FAIL " $(1)/$(2).log && [ $$status -ne 0 ] \
		|| { tail -n 20 $(1)/$(2).log; echo "FAIL before: $(2) did not fail on $(notdir $(1))"; exit 1; }; \
		echo "before $(notdir $(1)): $(2) fails: $$(grep -m 1 'BENCH FAIL' $(1)/$(2).log | cut -c 1-200)"
endef

.PHONY: grade-before
grade-before: $(METAL_SRC)/.applied
	rm -rf $(GRADE_BEFORE_DIR)
	mkdir -p $(GRADE_BEFORE_DIR)/2.0 $(GRADE_BEFORE_DIR)/1.3
	cd $(METAL_SRC) && cp -r $(ECO_COPIED) $(abspath $(GRADE_BEFORE_DIR))/2.0/
	cd $(METAL_SRC) && cp -r $(ECO_COPIED) $(abspath $(GRADE_BEFORE_DIR))/1.3/
	@for patch in $(GRADE_RTL_BEFORE) $(GRADE_TB_PATCHES); do \
		patch -p1 --batch --no-backup-if-mismatch -d $(GRADE_BEFORE_DIR)/2.0 < $$patch > $(GRADE_BEFORE_DIR)/patch.log 2>&1 \
			|| { cat $(GRADE_BEFORE_DIR)/patch.log; echo "$$patch does not apply to the 2.0 copy"; exit 1; }; \
	done
	@for patch in $(GRADE_TB_PATCHES); do \
		patch -p1 --batch --no-backup-if-mismatch -d $(GRADE_BEFORE_DIR)/1.3 < $$patch > $(GRADE_BEFORE_DIR)/patch.log 2>&1 \
			|| { cat $(GRADE_BEFORE_DIR)/patch.log; echo "$$patch does not apply to the 1.3 copy"; exit 1; }; \
	done
	cp grade/constraints/func.sdc $(GRADE_BEFORE_DIR)/2.0/constraints/func.sdc
	cp tools/synth_grade.tcl $(GRADE_BEFORE_DIR)/2.0/tools/synth.tcl
	cp $(GRADE_FLOW) $(GRADE_BEFORE_DIR)/2.0/flow/
	cp grade/sim/fakeregfile_128x64.v $(GRADE_BEFORE_DIR)/2.0/sim/fakeregfile_128x64.v
	python3 grade/design.py $(GRADE_BEFORE_DIR)/2.0 $(GRADE_BEFORE_DIR)/design.json $(GRADE_BEFORE_DIR)/design_1000mhz.json
	$(foreach test,$(GRADE_RUNS_BEFORE_2.0),$(call grade_run_fails,$(GRADE_BEFORE_DIR)/2.0,$(test)) &&) true
	$(foreach test,$(GRADE_RUNS_BEFORE_1.3),$(call grade_run_fails,$(GRADE_BEFORE_DIR)/1.3,$(test)) &&) true
	FLOW_PINS_LEF=$(abspath $(GRADE_PINS_LEF)) $(MAKE) --no-print-directory -C $(GRADE_BEFORE_DIR)/2.0 \
		BUILD=$(abspath $(GRADE_BEFORE_DIR))/2.0-build THREADS=$(THREADS) place > $(GRADE_BEFORE_DIR)/place.log 2>&1 \
		|| { tail -n 20 $(GRADE_BEFORE_DIR)/place.log; exit 1; }
	@if signoff run $(GRADE_TOML) -j $(THREADS) --only crossings -D def=$(GRADE_BEFORE_DIR)/2.0-build/flow/4_place.def \
		--out $(GRADE_BEFORE_DIR)/crossings > $(GRADE_BEFORE_DIR)/crossings.log 2>&1; then \
		cat $(GRADE_BEFORE_DIR)/crossings.log; echo "FAIL before: the crossing check passed the 2.0 netlist"; exit 1; fi
	@grep -m 1 'fail reset/core_rst_n: core_rst_n reaches gaussian_table.u_macro' $(GRADE_BEFORE_DIR)/crossings.log \
		|| { cat $(GRADE_BEFORE_DIR)/crossings.log; echo "FAIL before: the crossing check failed otherwise than at the table macro"; exit 1; }
	@echo "PASS before: every run of the repairs fails on 2.0 and 1.3, and the crossing check on 2.0"

# the grade's bench at 1 ns against the 1.3 bench
# Two copies of the 1.3 sources, one with the bench patches of grade/tb, run
# every run of 1.3 at 1 ns and again at the ten late seeds. Their logs must
# give the same outcome lines and sweep summaries. The runs that the patches
# add are left out, since they are not in the 1.3 bench.
GRADE_COMPARE_DIR = $(GRADE_DIR)/compare
GRADE_COMPARE_RUNS = python3 -c 'import json, sys; print(" ".join("{%s}" % p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(GRADE_COMPARE_DIR)/released/design.json

.PHONY: grade-bench-compare
grade-bench-compare: $(METAL_SRC)/.applied
	rm -rf $(GRADE_COMPARE_DIR)
	mkdir -p $(GRADE_COMPARE_DIR)/released $(GRADE_COMPARE_DIR)/patched
	cd $(METAL_SRC) && cp -r $(ECO_COPIED) $(abspath $(GRADE_COMPARE_DIR))/released/
	cd $(METAL_SRC) && cp -r $(ECO_COPIED) $(abspath $(GRADE_COMPARE_DIR))/patched/
	@for patch in $(GRADE_TB_PATCHES); do \
		patch -p1 --batch --no-backup-if-mismatch -d $(GRADE_COMPARE_DIR)/patched < $$patch > $(GRADE_COMPARE_DIR)/patch.log 2>&1 \
			|| { cat $(GRADE_COMPARE_DIR)/patch.log; echo "$$patch does not apply to the 1.3 copy"; exit 1; }; \
	done
	$(foreach side,released patched,cd $(GRADE_COMPARE_DIR)/$(side) && tclsh tb/run_bench.tcl \
		--out $(abspath $(GRADE_COMPARE_DIR))/$(side)-runs/bench --threads $(THREADS) --tests "$$(cd $(CURDIR) && $(GRADE_COMPARE_RUNS))" \
		--late-seeds "$(BENCH_LATE_SEEDS)" --late-out $(abspath $(GRADE_COMPARE_DIR))/$(side)-runs/late \
		> $(abspath $(GRADE_COMPARE_DIR))/$(side)-runs.log 2>&1 \
		|| { tail -n 20 $(abspath $(GRADE_COMPARE_DIR))/$(side)-runs.log; exit 1; }; cd $(CURDIR) &&) true
	python3 grade/compare_bench.py $(addprefix $(GRADE_COMPARE_DIR)/released-runs/,bench late) \
		--against $(addprefix $(GRADE_COMPARE_DIR)/patched-runs/,bench late)

# The comparison must fail on a copy of the patched logs in which the first
# outcome of the reset sweep reads the other way.
.PHONY: grade-bench-compare-selftest
grade-bench-compare-selftest:
	rm -rf $(GRADE_COMPARE_DIR)/selftest
	cp -r $(GRADE_COMPARE_DIR)/patched-runs $(GRADE_COMPARE_DIR)/selftest
	sed -i '0,/done event kept/s//done event lost/' $(GRADE_COMPARE_DIR)/selftest/bench/runs/test_reset_core.log
	@if python3 grade/compare_bench.py $(addprefix $(GRADE_COMPARE_DIR)/released-runs/,bench late) \
		--against $(addprefix $(GRADE_COMPARE_DIR)/selftest/,bench late) > $(GRADE_COMPARE_DIR)/selftest.log 2>&1; then \
		echo "selftest: the comparison passed a changed outcome"; exit 1; fi
	@grep -x 'FAIL bench compare: [0-9]* logs compared, 1 differ or are missing' $(GRADE_COMPARE_DIR)/selftest.log
