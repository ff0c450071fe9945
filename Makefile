# Tolima-OCT build
SHELL      := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
-include model/model.mk
-include flow/synth.mk
-include flow/oct_slice/flow.mk
-include flow/oct_top/flow.mk

.PHONY: all
all:
