# Tolima-OCT build
SHELL      := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/synth.mk
include flow/oct_slice/flow.mk
include flow/oct_top/flow.mk
-include model/model.mk
-include checks/checks.mk

.PHONY: all ci FORCE
FORCE:

all: slice-place top-place

# The checks that run on every landing
ci:
	bash .ci/steps.sh
