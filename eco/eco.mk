# Release 1.1: the range guard, as a functional ECO on the release 1.0 layout
# The 1.0 sources stay as released. The 1.1 sources are a copy in build/ with
# the patches of eco/ applied, and every 1.1 result is built from that copy.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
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
	$(call content_stamp,$(ECO_PATCHES) $(SYNTH_INPUTS),$$(gatesyn --version))

$(ECO_SYNTH_DIR)/acamar_cse.v: $(ECO_SYNTH_DIR)/inputs.sha256 $(ECO_SRC)/.applied
	$(call synthesis_run,$(ECO_SRC),$(ECO_SYNTH_DIR))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/acamar_cse.v

# endpoints whose function differs between the two releases' netlists
$(ECO_DIR)/layout/endpoints.json: $(SYNTH_DIR)/acamar_cse.v $(ECO_SYNTH_DIR)/acamar_cse.v eco/endpoints.py
	@mkdir -p $(@D)
	python3 eco/endpoints.py --old $(SYNTH_DIR)/acamar_cse.v --new $(ECO_SYNTH_DIR)/acamar_cse.v \
		--lib $(LIBS) --out $@ > $(@D)/endpoints.log 2>&1 || { tail -n 30 $(@D)/endpoints.log; exit 1; }
	@grep -v '^endpoints: changed' $(@D)/endpoints.log

.PHONY: eco-endpoints
eco-endpoints: $(ECO_DIR)/layout/endpoints.json
