# Tolima-OCT build
SHELL      := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/synth.mk
include flow/oct_slice/flow.mk
include flow/oct_slice_1200/flow.mk
include flow/oct_slice_spares/flow.mk
include flow/oct_top/flow.mk
include flow/views.mk
include model/model.mk
include checks/checks.mk
include checks/spares.mk
include flow/signoff.mk
include checks/release.mk
include flow/eco/eco.mk
include flow/eco/eco2.mk
include flow/oct_top_1200/flow.mk
include flow/oct_top_spares/flow.mk
include flow/eco/metal.mk
include flow/eco/eco3.mk
include flow/eco/eco4.mk
include formal/formal.mk
include formal/mutants/mutants.mk

.PHONY: all ci FORCE
FORCE:

all: slice-place top-place

# The checks that run on every landing
ci:
	bash .ci/steps.sh

# Bad inputs of the GDS stream script
# Each case must stop the script with its message: a master with no LEF, a cell with no layout, and a
# cell that reaches outside the die.
STREAM_TECH    = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
STREAM_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
STREAM_GDS     = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
STREAM_FAULTS  = build/cases/stream

define stream_fault
	@mkdir -p $(STREAM_FAULTS)
	@klayout -zz -r flow/common/stream_gds.py -rd def_file=$(2) -rd gds_file=$(STREAM_FAULTS)/$(1).gds \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(3)" -rd allow_empty= -rd tech=$(STREAM_TECH) \
	  > $(STREAM_FAULTS)/$(1).log 2>&1; status=$$?; line=$$(grep -m1 -E '$(4)' $(STREAM_FAULTS)/$(1).log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected $(1): $$line"; \
	  else echo "NOT REJECTED $(1) (exit $$status), see $(STREAM_FAULTS)/$(1).log"; exit 1; fi
endef

.PHONY: gds-stream-fault
gds-stream-fault:
	$(call stream_fault,unknown_master,tests/cases/stream_unknown.def,$(STREAM_GDS),^no LEF macro for 1 masters)
	$(call stream_fault,no_layout,tests/cases/stream_outside.def,,^no layout for 1 cells)
	$(call stream_fault,outside_die,tests/cases/stream_outside.def,$(STREAM_GDS),reaches outside the die)
	@echo "the stream script rejected every bad case"
