# Hand-off views of the signed-off block

VIEWS_DIR = $(BUILD)/views
VIEWS = $(addprefix $(VIEWS_DIR)/acamar_cse,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)

.PHONY: views
views: $(VIEWS)

# layout, netlist and parasitics as signed off
# The kit has one set of extraction rules, so one SPEF serves both corners.
$(addprefix $(VIEWS_DIR)/acamar_cse.,gds v spef): $(VIEWS_DIR)/acamar_cse.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# constraints of the timing models
# The functional constraints less the input drivers, which name slow-corner
# cells and would add the clock port's driver to every arc.
VIEWS_MODEL_SDC = $(VIEWS_DIR)/model/func.sdc

$(VIEWS_MODEL_SDC): $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "$@ still sets a driver"; exit 1; }

# timing models, one session a corner
# The slow session also writes the abstract and the constraints of both modes.
$(VIEWS_DIR)/acamar_cse_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(VIEWS_MODEL_SDC) \
		$(FLOW_SDC) $(SHIFT_SDC) flow/views.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: the layout tool's make include is missing"; exit 1; }
	@echo views $*
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
		VIEWS_OUT=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
		$(call PNR,flow/views.tcl) > $(VIEWS_DIR)/$*.log 2>&1 \
		|| { tail -n 30 $(VIEWS_DIR)/$*.log; exit 1; }
	@test -s $@

$(addprefix $(VIEWS_DIR)/acamar_cse,.lef _func.sdc _shift.sdc): $(VIEWS_DIR)/acamar_cse_slow.lib
	@test -s $@
