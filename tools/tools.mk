# Synthesis, layout, simulation and equivalence tools

# A stage is redone when the content of its inputs changes, not their dates.
# $(call content_stamp,FILES,WORDS) rewrites the target only when the hashes of
# FILES or the WORDS (a tool version, say) differ from the last run.
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: content-check
content-check:

# Synthesis first, since the others read its libraries and netlist paths.
include tools/synth.mk
include $(filter-out tools/tools.mk tools/synth.mk,$(sort $(wildcard tools/*.mk)))

# The tools that the flow names here must be on the path.
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
		echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done
