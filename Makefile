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
include $(wildcard spares/spares.mk)
include $(wildcard eco/release-1.3/release.mk eco/release-1.3/checks.mk)
# The survivor check reads the 1.3 copy, which the copies themselves lack.
include $(if $(wildcard eco/release-1.3/release.mk),$(wildcard tests/bank_survivor/survivor.mk))
include $(wildcard grade/grade.mk)

# landing checks, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# whole sign-off from the committed files
# Release 2.1 is one layout, signed off at 1.2 GHz and at 1.0 GHz: its
# layout and hand-off views, both whole sign-off runs side by side, the own
# checks (the four-state reset runs among them) at both clocks, the figures of
# the integration notes, the port path tables, the project bench at both
# clocks with its long run, the comparison of the bench at 1 ns with the 1.3
# bench, the repairs' runs on the RTL before them, and the cse_bank survivor
# check. The views come first, because sign-off compares the committed ones
# with them. The layouts of 1.0 to 1.3 and their ECO, spare and metal stages
# keep their make rules but are no longer built here.
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_BY_SIDE_JOBS = 6

.PHONY: signoff
signoff:
	$(MAKE) grade-gds
	$(MAKE) grade-views
	$(MAKE) -j 2 grade-signoff-full grade-signoff-full-1000mhz SIGNOFF_JOBS=$(SIGNOFF_SIDE_BY_SIDE_JOBS)
	$(MAKE) grade-checks grade-check-idle-power-1000mhz grade-reset-x grade-reset-x-1000mhz grade-check-spares \
		grade-check-windows grade-check-windows-selftest grade-check-abstract grade-check-abstract-selftest
	$(MAKE) grade-endpoints-final grade-integration-figures
	$(MAKE) grade-bench grade-bench-1000mhz grade-bench-long grade-bench-compare grade-bench-compare-selftest
	$(MAKE) grade-before bank-survivor
