# Tool commands used by the flow. Every other make file uses only these variables.
THREADS   ?= 8

SYNTH     := gatesyn
PNR       := laypnr
SIM       := poppy
EQUIV     := eqcheck

SYNTH_RUN := $(SYNTH)
PNR_RUN    = $(PNR) -no_splash -no_init -threads $(THREADS) -exit
SIM_RUN   := $(SIM)
EQUIV_RUN := $(EQUIV)

# Synthesis and equivalence
SYNTH_THREADS      := 4
SYNTH_SCRIPT       := tools/synth.tcl
SYNTH_LOG_SUMMARY  := grep -E 'FLOW-040|FLOW-046'
EQUIV_THREADS      := 4
EQUIV_WALL_SECONDS := 1800
EQUIV_SCRIPT       := tools/equiv.tcl
