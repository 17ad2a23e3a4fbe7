# Acamar-CSE build. Every result is rebuilt from committed files into build/.
BUILD ?= build
THREADS ?= 8
export THREADS

.PHONY: all
all: cases bench synth place

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/back.mk
include flow/views.mk
include scripts/scripts.mk
include $(wildcard eco/eco.mk)

# landing checks, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# whole sign-off from the committed files: layout, hand-off views, the sign-off
# command, the project's own checks (the four-state reset run among them) and
# the figures of the integration notes
# The views come first, because sign-off compares the committed ones with them.
# Release 1.1 follows on the 1.0 layout, signed off by its own configuration.
.PHONY: signoff
signoff: gds
	$(MAKE) views
	$(MAKE) signoff-full
	$(MAKE) checks reset-x
	$(MAKE) integration-figures
	$(MAKE) eco-signoff
