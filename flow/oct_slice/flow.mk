# Slice layout, floorplan to GDS, with the views that the top reads
SLICE_FLOW_DIR   := flow/oct_slice
SLICE_BUILD      := build/oct_slice
SLICE_LAYOUT_DIR := $(SLICE_BUILD)/layout
SLICE_REPORT_DIR := $(SLICE_BUILD)/reports
SLICE_LOG_DIR    := $(SLICE_BUILD)/logs
SLICE_VIEW_DIR   := $(SLICE_BUILD)/views
SLICE_FINAL_DIR  := $(SLICE_BUILD)/final
SLICE_IMAGE      := doc/images/oct_slice_placed.png
SLICE_ROUTED_IMAGE := doc/images/oct_slice_routed.png

# Inputs from synthesis
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/oct_slice.v
SLICE_SDC     ?= constraints/oct_slice/func.sdc

SLICE_SCRIPTS = flow/common/flow.tcl $(SLICE_FLOW_DIR)/setup.tcl $(SLICE_HOOKS)
# The top's hooks live beside these and do not reach the slice.
SLICE_HOOKS   = $(filter-out tools/hooks/oct_top_%,$(wildcard tools/hooks/*.tcl))
SLICE_ENV     = FLOW_COMMON=flow/common FLOW_DIR=$(SLICE_FLOW_DIR) FLOW_HOOKS=tools/hooks \
                SLICE_LAYOUT_DIR=$(SLICE_LAYOUT_DIR) SLICE_REPORT_DIR=$(SLICE_REPORT_DIR) \
                SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC)
SLICE_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
SLICE_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: slice-floorplan slice-scan slice-place slice-clock slice-repair slice-route slice-final slice-gds slice-views \
  slice-image slice-routed-image slice-check slice-check-final slice-check-fault slice-place-faults
slice-floorplan: $(SLICE_LAYOUT_DIR)/floorplan.odb
slice-scan: $(SLICE_LAYOUT_DIR)/scan.odb
slice-place: $(SLICE_LAYOUT_DIR)/place.odb
slice-clock: $(SLICE_LAYOUT_DIR)/clock.odb
slice-repair: $(SLICE_LAYOUT_DIR)/repair.odb
slice-route: $(SLICE_LAYOUT_DIR)/route.odb
slice-final: $(SLICE_FINAL_DIR)/oct_slice.odb
slice-gds: $(SLICE_FINAL_DIR)/oct_slice.gds
slice-views: $(SLICE_VIEW_DIR)/oct_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEW_DIR)/oct_slice_$(corner).lib)
slice-image: $(SLICE_IMAGE)
slice-routed-image: $(SLICE_ROUTED_IMAGE)

# Layout runs are pinned to six threads so that they repeat.
$(SLICE_LAYOUT_DIR)/%.odb $(SLICE_FINAL_DIR)/% $(SLICE_VIEW_DIR)/% slice-check slice-check-final slice-check-fault slice-place-faults: override THREADS := 6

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

$(SLICE_LAYOUT_DIR)/clock.sum: $(SLICE_FLOW_DIR)/clock.tcl flow/common/checks.tcl $(SLICE_LAYOUT_DIR)/place.odb \
  $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(SLICE_LAYOUT_DIR)/repair.sum: $(SLICE_FLOW_DIR)/repair.tcl flow/common/checks.tcl $(SLICE_LAYOUT_DIR)/clock.odb \
  $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(SLICE_LAYOUT_DIR)/route.sum: $(SLICE_FLOW_DIR)/route.tcl flow/common/checks.tcl $(SLICE_LAYOUT_DIR)/repair.odb \
  $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(SLICE_FINAL_DIR)/final.sum: $(SLICE_FLOW_DIR)/final.tcl $(SLICE_LAYOUT_DIR)/route.odb $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(SLICE_FINAL_DIR)/gds.sum: flow/common/stream_gds.py $(SLICE_FINAL_DIR)/oct_slice.def FORCE
	$(slice_stamp)

$(SLICE_VIEW_DIR)/views.sum: $(SLICE_FLOW_DIR)/views.tcl $(SLICE_FINAL_DIR)/oct_slice.odb $(SLICE_FINAL_DIR)/oct_slice.spef \
  $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

# Stages
$(SLICE_LAYOUT_DIR)/floorplan.odb: $(SLICE_LAYOUT_DIR)/floorplan.sum
	$(call slice_run,floorplan,SLICE_DB_IN=)

$(SLICE_LAYOUT_DIR)/scan.odb: $(SLICE_LAYOUT_DIR)/scan.sum
	$(call slice_run,scan,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/floorplan.odb)

$(SLICE_LAYOUT_DIR)/place.odb: $(SLICE_LAYOUT_DIR)/place.sum
	$(call slice_run,place,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/scan.odb)

$(SLICE_LAYOUT_DIR)/place.def: $(SLICE_LAYOUT_DIR)/place.odb

$(SLICE_LAYOUT_DIR)/clock.odb: $(SLICE_LAYOUT_DIR)/clock.sum
	$(call slice_run,clock,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/place.odb)

# Hold is repaired at the slow and the fast corner in one session.
$(SLICE_LAYOUT_DIR)/repair.odb: $(SLICE_LAYOUT_DIR)/repair.sum
	$(call slice_run,repair,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/clock.odb SLICE_CORNERS="SS FF")

$(SLICE_LAYOUT_DIR)/route.odb: $(SLICE_LAYOUT_DIR)/route.sum
	$(call slice_run,route,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/repair.odb SLICE_CORNERS="SS FF")

$(SLICE_FINAL_DIR)/oct_slice.odb: $(SLICE_FINAL_DIR)/final.sum
	$(call slice_run,final,SLICE_DB_IN=$(SLICE_LAYOUT_DIR)/route.odb SLICE_FINAL_DIR=$(SLICE_FINAL_DIR) SLICE_CORNERS="SS TT FF")

$(SLICE_FINAL_DIR)/oct_slice.def $(SLICE_FINAL_DIR)/oct_slice.v $(SLICE_FINAL_DIR)/oct_slice.spef: $(SLICE_FINAL_DIR)/oct_slice.odb

# GDS
# KLayout streams the routed DEF with the cells' layouts. The register files have no layout in the
# kit, so they stay empty cells with their abstract's name.
$(SLICE_FINAL_DIR)/oct_slice.gds: $(SLICE_FINAL_DIR)/gds.sum
	@mkdir -p $(SLICE_LOG_DIR)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(SLICE_FINAL_DIR)/oct_slice.def -rd gds_file=$@ \
	  -rd lefs="$(SLICE_LEFS)" -rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(SLICE_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(SLICE_LOG_DIR)/gds.log; exit 1; }
	tail -3 $(SLICE_LOG_DIR)/gds.log

# Views for the top
# They are written from the routed slice and its extracted parasitics. Each corner's timing view is
# written in a session of its own, because a session with several corners gives the fast view the
# slow clock-to-output delays.
SLICE_VIEW_INPUTS = SLICE_DB_IN=$(SLICE_FINAL_DIR)/oct_slice.odb SLICE_SPEF=$(SLICE_FINAL_DIR)/oct_slice.spef SLICE_VIEW_DIR=$(SLICE_VIEW_DIR)

$(SLICE_VIEW_DIR)/oct_slice.lef: $(SLICE_VIEW_DIR)/views.sum
	$(call slice_run,views,$(SLICE_VIEW_INPUTS) SLICE_CORNER=SS,_ss)

$(SLICE_VIEW_DIR)/oct_slice_ss.lib: $(SLICE_VIEW_DIR)/oct_slice.lef

$(SLICE_VIEW_DIR)/oct_slice_tt.lib: $(SLICE_VIEW_DIR)/views.sum
	$(call slice_run,views,$(SLICE_VIEW_INPUTS) SLICE_CORNER=TT,_tt)

$(SLICE_VIEW_DIR)/oct_slice_ff.lib: $(SLICE_VIEW_DIR)/views.sum
	$(call slice_run,views,$(SLICE_VIEW_INPUTS) SLICE_CORNER=FF,_ff)

# Pictures of the placed and the routed slice, drawn by OpenROAD from the DEF
define slice_picture
	@mkdir -p $(@D) $(SLICE_LOG_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_DEF=$(1) SLICE_IMAGE=$@ \
	  openroad -no_splash -no_init -threads 6 -exit $(SLICE_FLOW_DIR)/image.tcl > $(SLICE_LOG_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(SLICE_LOG_DIR)/$(2).log; exit 1; }
endef

$(SLICE_IMAGE): $(SLICE_LAYOUT_DIR)/place.def $(SLICE_FLOW_DIR)/image.tcl
	$(call slice_picture,$(SLICE_LAYOUT_DIR)/place.def,image)

$(SLICE_ROUTED_IMAGE): $(SLICE_FINAL_DIR)/oct_slice.def $(SLICE_FLOW_DIR)/image.tcl
	$(call slice_picture,$(SLICE_FINAL_DIR)/oct_slice.def,routed_image)

# Floorplan and scan targets
# The check reads the placed DEF in OpenROAD. It must also reject the generated bad case.
slice-check: $(SLICE_LAYOUT_DIR)/place.def
	@mkdir -p $(SLICE_LOG_DIR)
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(SLICE_LAYOUT_DIR)/place.def \
	  CHECK_SETTINGS=$(SLICE_REPORT_DIR)/place_settings.txt \
	  openroad -no_splash -no_init -threads 6 -exit checks/floorplan_check.tcl 2>&1 | tee $(SLICE_LOG_DIR)/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The same targets on the routed slice
slice-check-final: $(SLICE_FINAL_DIR)/oct_slice.def
	@mkdir -p $(SLICE_LOG_DIR)
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(SLICE_FINAL_DIR)/oct_slice.def \
	  CHECK_SETTINGS=$(SLICE_REPORT_DIR)/place_settings.txt \
	  openroad -no_splash -no_init -threads 6 -exit checks/floorplan_check.tcl 2>&1 | tee $(SLICE_LOG_DIR)/check_final.log; \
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
