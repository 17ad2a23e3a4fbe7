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

# whole sign-off from the committed files: the five releases' layouts and
# hand-off views, their whole sign-off runs, the own checks (the four-state
# reset runs among them) and the figures of the integration notes, and for
# release 2.0 its port path tables, its project bench and the comparison of
# its bench at 1 ns with the 1.3 bench.
# Release 1.1 is a stage on the 1.0 layout, 1.2 one on the 1.1 layout and 1.3
# one on the 1.2 layout. Release 2.0 is laid out anew from a copy of the 1.3
# sources. The views come first, because sign-off compares the committed ones
# with them. The five sign-off runs then go side by side, three jobs each, to
# stay within the cores and memory (four runs of three jobs peaked at about
# 27 GB). Continuous integration runs the grade's function checks in place of
# those of 1.0, 1.1 and 1.3, so the model and case checks of the 1.1 copy,
# the long bench run, the early sign-off of 1.0 and the view comparisons of
# 1.3 run here, and the benches, coverage and mutants of 1.0 to 1.3 in their
# whole sign-off runs.
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_BY_SIDE_JOBS = 3

.PHONY: signoff
signoff:
	$(MAKE) gds eco-gds spares-gds metal-gds grade-gds
	$(MAKE) views eco-views spares-views metal-views grade-views
	$(MAKE) -j 5 signoff-full eco-signoff-full spares-signoff-full metal-signoff-full grade-signoff-full \
		SIGNOFF_JOBS=$(SIGNOFF_SIDE_BY_SIDE_JOBS)
	$(MAKE) checks reset-x reset-x-netlist check-floorplan-final-selftest
	$(MAKE) integration-figures
	$(MAKE) eco-checks eco-reset-x eco-model
	$(MAKE) eco-integration-figures
	$(MAKE) spares-checks spares-reset-x spares-check-spares spares-equiv
	$(MAKE) spares-integration-figures
	$(MAKE) metal-checks metal-reset-x metal-check-spares metal-equiv metal-equiv-selftest
	$(MAKE) metal-integration-figures
	$(MAKE) metal-compare-views metal-compare-views-selftest metal-check-spares-selftest
	$(MAKE) grade-checks grade-reset-x grade-check-spares grade-check-windows grade-check-windows-selftest \
		grade-check-abstract grade-check-abstract-selftest
	$(MAKE) grade-endpoints-final grade-integration-figures
	$(MAKE) grade-bench grade-bench-compare grade-bench-compare-selftest
	$(MAKE) bench-long early bank-survivor
