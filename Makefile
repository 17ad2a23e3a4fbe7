# Acamar-CSE build. Every result is rebuilt from committed files into build/.
BUILD ?= build
THREADS ?= 4
export THREADS

.PHONY: all
all: cases bench synth place

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
-include flow/back.mk
-include scripts/scripts.mk

# landing checks, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh
