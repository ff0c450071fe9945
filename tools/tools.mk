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
