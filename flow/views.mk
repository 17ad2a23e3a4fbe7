# Hand-off views of the signed-off block

VIEWS_DIR = $(BUILD)/views
VIEWS = $(addprefix $(VIEWS_DIR)/acamar_cse,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)

.PHONY: views views-commit
views: $(VIEWS)

# layout, netlist and parasitics as signed off
# The kit has one set of extraction rules, so one SPEF serves both corners.
$(addprefix $(VIEWS_DIR)/acamar_cse.,gds v spef): $(VIEWS_DIR)/acamar_cse.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# constraints of the timing models
# The functional constraints less the input drivers, which name slow-corner
# cells and would add the clock port's driver to every arc.
VIEWS_MODEL_DIR = $(VIEWS_DIR)/model
VIEWS_MODEL_SDC = $(VIEWS_MODEL_DIR)/func.sdc

$(VIEWS_MODEL_SDC): $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "$@ still sets a driver"; exit 1; }

# timing models, one session a corner
# The slow session also writes the abstract and the constraints of both modes.
$(VIEWS_MODEL_DIR)/acamar_cse_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(VIEWS_MODEL_SDC) \
		$(FLOW_SDC) $(SHIFT_SDC) flow/views.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: the layout tool's make include is missing"; exit 1; }
	@echo views $*
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
		VIEWS_OUT=$(VIEWS_DIR) VIEWS_MODEL_OUT=$(VIEWS_MODEL_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
		$(call PNR,flow/views.tcl) > $(VIEWS_DIR)/$*.log 2>&1 \
		|| { tail -n 30 $(VIEWS_DIR)/$*.log; exit 1; }
	@test -s $@

$(addprefix $(VIEWS_DIR)/,model/acamar_cse.lef acamar_cse_func.sdc acamar_cse_shift.sdc): $(VIEWS_MODEL_DIR)/acamar_cse_slow.lib
	@test -s $@

# Make would delete the fast model as an intermediate file and write it again
# on the next run.
.SECONDARY: $(VIEWS_MODEL_DIR)/acamar_cse_slow.lib $(VIEWS_MODEL_DIR)/acamar_cse_fast.lib

# committed views
# The abstract and both timing models are also kept in views/, where sign-off
# compares them with the ones built here. Both copies start with the same
# line, so that after the final layout make views-commit renews views/ as it
# is and the comparison holds.
VIEWS_HEADER = written by make views from the signed-off layout and committed by make views-commit; do not edit
VIEWS_COMMITTED_DIR = views
VIEWS_COMMITTED = $(addprefix acamar_cse,.lef _slow.lib _fast.lib)

# The router's own stamp, a comment with its name and version, is dropped to
# keep tool names out of the repository. tools/README.rst has the version.
$(VIEWS_DIR)/acamar_cse_%.lib: $(VIEWS_MODEL_DIR)/acamar_cse_%.lib
	@test -n "$(PNR_STAMP_PATTERN)" || { echo "the layout tool's make include is missing"; exit 1; }
	{ echo '/* $(VIEWS_HEADER) */'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

$(VIEWS_DIR)/acamar_cse.lef: $(VIEWS_MODEL_DIR)/acamar_cse.lef
	@test -n "$(PNR_STAMP_PATTERN)" || { echo "the layout tool's make include is missing"; exit 1; }
	{ echo '# $(VIEWS_HEADER)'; $(PNR_STRIP_STAMP) $<; } > $@
	@! grep -n '$(PNR_STAMP_PATTERN)' $@

views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))
	@mkdir -p $(VIEWS_COMMITTED_DIR)
	cp $^ $(VIEWS_COMMITTED_DIR)/
