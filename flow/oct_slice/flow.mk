# Slice layout, floorplan to placement, with the views that the top reads
SLICE_FLOW_DIR   := flow/oct_slice
SLICE_BUILD      := build/oct_slice
SLICE_LAYOUT_DIR := $(SLICE_BUILD)/layout
SLICE_REPORT_DIR := $(SLICE_BUILD)/reports
SLICE_LOG_DIR    := $(SLICE_BUILD)/logs
SLICE_VIEW_DIR   := $(SLICE_BUILD)/views
SLICE_IMAGE      := doc/images/oct_slice_placed.png

# Inputs from synthesis
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/oct_slice.v
SLICE_SDC     ?= constraints/oct_slice/func.sdc

SLICE_SCRIPTS = flow/common/flow.tcl $(SLICE_FLOW_DIR)/setup.tcl $(wildcard tools/hooks/*.tcl)
SLICE_ENV     = FLOW_COMMON=flow/common FLOW_DIR=$(SLICE_FLOW_DIR) FLOW_HOOKS=tools/hooks \
                SLICE_LAYOUT_DIR=$(SLICE_LAYOUT_DIR) SLICE_REPORT_DIR=$(SLICE_REPORT_DIR) \
                SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC)
SLICE_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: slice-floorplan slice-scan slice-place slice-views slice-image slice-check slice-check-fault slice-place-faults
slice-floorplan: $(SLICE_LAYOUT_DIR)/floorplan.odb
slice-scan: $(SLICE_LAYOUT_DIR)/scan.odb
slice-place: $(SLICE_LAYOUT_DIR)/place.odb
slice-views: $(SLICE_VIEW_DIR)/oct_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEW_DIR)/oct_slice_$(corner).lib)
slice-image: $(SLICE_IMAGE)

# Layout runs are pinned to six threads so that they repeat.
$(SLICE_LAYOUT_DIR)/%.odb $(SLICE_VIEW_DIR)/% slice-check slice-check-fault slice-place-faults: override THREADS := 6

# Checksum stamps
# A stamp is rewritten only when the checksums of its inputs change, so a stage runs again on new
# content and not on a new time stamp.
define slice_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage; a failed stage shows the end of its log.
define slice_run
	@mkdir -p $(SLICE_LOG_DIR)
	$(SLICE_ENV) $(2) $(PNR_RUN) $(SLICE_FLOW_DIR)/$(1).tcl > $(SLICE_LOG_DIR)/$(1)$(3).log 2>&1 \
	  || { tail -20 $(SLICE_LOG_DIR)/$(1)$(3).log; exit 1; }
endef

$(SLICE_LAYOUT_DIR)/floorplan.sum: $(SLICE_FLOW_DIR)/floorplan.tcl $(SLICE_FLOW_DIR)/pdn.tcl $(SLICE_SCRIPTS) \
  $(SLICE_NETLIST) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(SLICE_LAYOUT_DIR)/scan.sum: $(SLICE_FLOW_DIR)/scan.tcl $(SLICE_FLOW_DIR)/scan_swap.tcl \
  $(SLICE_FLOW_DIR)/scan_stitch.tcl $(SLICE_LAYOUT_DIR)/floorplan.odb $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(SLICE_LAYOUT_DIR)/place.sum: $(SLICE_FLOW_DIR)/place.tcl flow/common/checks.tcl $(SLICE_LAYOUT_DIR)/scan.odb \
  $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(SLICE_VIEW_DIR)/views.sum: $(SLICE_FLOW_DIR)/views.tcl $(SLICE_LAYOUT_DIR)/place.odb $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

# Stages
$(SLICE_LAYOUT_DIR)/floorplan.odb: $(SLICE_LAYOUT_DIR)/floorplan.sum
	$(call slice_run,floorplan,SLICE_DB_IN=)

$(SLICE_LAYOUT_DIR)/scan.odb: $(SLICE_LAYOUT_DIR)/scan.sum
	$(call slice_run,scan,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/floorplan.odb)

$(SLICE_LAYOUT_DIR)/place.odb: $(SLICE_LAYOUT_DIR)/place.sum
	$(call slice_run,place,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/scan.odb)

$(SLICE_LAYOUT_DIR)/place.def: $(SLICE_LAYOUT_DIR)/place.odb

# Views for the top
# Each corner's timing view is written in a session of its own, because a session with several
# corners gives the fast view the slow clock-to-output delays.
$(SLICE_VIEW_DIR)/oct_slice.lef: $(SLICE_VIEW_DIR)/views.sum
	$(call slice_run,views,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/place.odb SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) SLICE_CORNER=SS,_ss)

$(SLICE_VIEW_DIR)/oct_slice_ss.lib: $(SLICE_VIEW_DIR)/oct_slice.lef

$(SLICE_VIEW_DIR)/oct_slice_tt.lib: $(SLICE_VIEW_DIR)/views.sum
	$(call slice_run,views,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/place.odb SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) SLICE_CORNER=TT,_tt)

$(SLICE_VIEW_DIR)/oct_slice_ff.lib: $(SLICE_VIEW_DIR)/views.sum
	$(call slice_run,views,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/place.odb SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) SLICE_CORNER=FF,_ff)

# Picture of the placed slice, drawn by OpenROAD from the DEF
$(SLICE_IMAGE): $(SLICE_LAYOUT_DIR)/place.def $(SLICE_FLOW_DIR)/image.tcl
	@mkdir -p $(@D) $(SLICE_LOG_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_DEF=$(SLICE_LAYOUT_DIR)/place.def SLICE_IMAGE=$@ \
	  openroad -no_splash -no_init -threads 6 -exit $(SLICE_FLOW_DIR)/image.tcl > $(SLICE_LOG_DIR)/image.log 2>&1 \
	  || { tail -20 $(SLICE_LOG_DIR)/image.log; exit 1; }

# Floorplan and scan targets
# The check reads the placed DEF in OpenROAD. It must also reject the generated bad case.
slice-check: $(SLICE_LAYOUT_DIR)/place.def
	@mkdir -p $(SLICE_LOG_DIR)
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(SLICE_LAYOUT_DIR)/place.def \
	  CHECK_SETTINGS=$(SLICE_REPORT_DIR)/place_settings.txt \
	  openroad -no_splash -no_init -threads 6 -exit checks/floorplan_check.tcl 2>&1 | tee $(SLICE_LOG_DIR)/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

slice-check-fault: $(SLICE_LAYOUT_DIR)/place.def
	@mkdir -p $(SLICE_LOG_DIR) $(SLICE_BUILD)/cases
	CASE_LEFS="$(SLICE_LEFS)" CASE_DEF=$(SLICE_LAYOUT_DIR)/place.def CASE_OUT=$(SLICE_BUILD)/cases/place_bad.def \
	  openroad -no_splash -no_init -threads 6 -exit tests/cases/floorplan_bad.tcl > $(SLICE_LOG_DIR)/check_case.log 2>&1 \
	  || { tail -20 $(SLICE_LOG_DIR)/check_case.log; exit 1; }
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(SLICE_BUILD)/cases/place_bad.def \
	  CHECK_SETTINGS=tests/cases/floorplan_bad_settings.txt \
	  openroad -no_splash -no_init -threads 6 -exit checks/floorplan_check.tcl > $(SLICE_LOG_DIR)/check_fault.log 2>&1; \
	  status=$$?; cat $(SLICE_LOG_DIR)/check_fault.log | grep -E '^(FAIL|PASS)|passed'; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passed a bad layout"; exit 1; fi; \
	  for fault in macro_orientation pin_sides scan_chains routing_layers keep_outs; do \
	    grep -q "^FAIL $$fault" $(SLICE_LOG_DIR)/check_fault.log || { echo "fault $$fault not found"; exit 1; }; \
	  done; echo "the floorplan check rejected the bad case"

.PHONY: FORCE
FORCE:

# The checks of the placement stage must each stop it on a bad case.
slice-place-faults: $(SLICE_LAYOUT_DIR)/place.odb
	@mkdir -p $(SLICE_LOG_DIR)
	$(SLICE_ENV) SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/place.odb CASE_REPORT_DIR=$(SLICE_BUILD)/cases \
	  $(PNR_RUN) tests/cases/place_checks.tcl > $(SLICE_LOG_DIR)/place_checks.log 2>&1; \
	  status=$$?; grep -E '^(REJECTED|ACCEPTED)|passed' $(SLICE_LOG_DIR)/place_checks.log; test $$status -eq 0
