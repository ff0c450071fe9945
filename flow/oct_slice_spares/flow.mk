# Slice of release 2.1: the synthesized 2.0 slice laid out afresh with spare clusters, to GDS and views
SLICE_SPARES_FLOW_DIR   := flow/oct_slice_spares
SLICE_SPARES_BUILD      := build/oct_slice_spares
SLICE_SPARES_LAYOUT_DIR := $(SLICE_SPARES_BUILD)/layout
SLICE_SPARES_REPORT_DIR := $(SLICE_SPARES_BUILD)/reports
SLICE_SPARES_LOG_DIR    := $(SLICE_SPARES_BUILD)/logs
SLICE_SPARES_VIEW_DIR   := $(SLICE_SPARES_BUILD)/views
SLICE_SPARES_FINAL_DIR  := $(SLICE_SPARES_BUILD)/final

# Layout
# The stages of 1.x and 2.0 run from their own place, with FLOW_DIR pointing here so that they read
# this folder's setup. The scan stage of 2.0 is cut in three here: the swap and the first global
# placement, the spare clusters, and the stitch, which takes the spare flops into the chains.
SLICE_SPARES_ENV     = FLOW_COMMON=flow/common FLOW_DIR=$(SLICE_SPARES_FLOW_DIR) FLOW_HOOKS=tools/hooks \
                       SLICE_LAYOUT_DIR=$(SLICE_SPARES_LAYOUT_DIR) SLICE_REPORT_DIR=$(SLICE_SPARES_REPORT_DIR) \
                       SLICE_NETLIST=$(SLICE1200_NETLIST) SLICE_SDC=$(SLICE1200_SDC)
SLICE_SPARES_SCRIPTS = $(SLICE1200_SCRIPTS) $(SLICE_SPARES_FLOW_DIR)/setup.tcl
SLICE_SPARES_FLOORPLAN_SCRIPTS = $(SLICE1200_FLOORPLAN_SCRIPTS) $(SLICE_SPARES_FLOW_DIR)/pdn.tcl

.PHONY: slice-spares-floorplan slice-spares-scan-place slice-spares-spares slice-spares-scan slice-spares-place \
  slice-spares-clock slice-spares-repair slice-spares-route slice-spares-final slice-spares-kept slice-spares-gds \
  slice-spares-views slice-spares-image slice-spares-routed-image
slice-spares-floorplan: $(SLICE_SPARES_LAYOUT_DIR)/floorplan.odb
slice-spares-scan-place: $(SLICE_SPARES_LAYOUT_DIR)/scan_place.odb
slice-spares-spares: $(SLICE_SPARES_LAYOUT_DIR)/spares.odb
slice-spares-scan: $(SLICE_SPARES_LAYOUT_DIR)/scan.odb
slice-spares-place: $(SLICE_SPARES_LAYOUT_DIR)/place.odb
slice-spares-clock: $(SLICE_SPARES_LAYOUT_DIR)/clock.odb
slice-spares-repair: $(SLICE_SPARES_LAYOUT_DIR)/repair.odb
slice-spares-route: $(SLICE_SPARES_LAYOUT_DIR)/route.odb
slice-spares-final: $(SLICE_SPARES_FINAL_DIR)/oct_slice.odb $(SLICE_SPARES_REPORT_DIR)/spares_kept.rpt
slice-spares-kept: $(SLICE_SPARES_REPORT_DIR)/spares_kept.rpt
slice-spares-gds: $(SLICE_SPARES_FINAL_DIR)/oct_slice.gds
slice-spares-views: $(SLICE_SPARES_VIEW_DIR)/oct_slice.lef \
  $(foreach corner,ss tt ff,$(SLICE_SPARES_VIEW_DIR)/oct_slice_$(corner).lib)
slice-spares-image: $(SLICE_SPARES_BUILD)/images/oct_slice_placed.png
slice-spares-routed-image: doc/images/oct_slice_spares_routed.png

# Layout runs are pinned to six threads so that they repeat.
$(SLICE_SPARES_LAYOUT_DIR)/%.odb $(SLICE_SPARES_FINAL_DIR)/% $(SLICE_SPARES_VIEW_DIR)/% \
  $(SLICE_SPARES_REPORT_DIR)/%.rpt slice-spares-kept-fault: override THREADS := 6

# Runs one stage script and notes its wall time in the stage's log.
define slice_spares_run
	@mkdir -p $(SLICE_SPARES_LOG_DIR)
	start=$$(date +%s); $(SLICE_SPARES_ENV) $(2) $(PNR_RUN) $(1) > $(SLICE_SPARES_LOG_DIR)/$(notdir $(basename $(1)))$(3).log 2>&1 \
	  || { tail -20 $(SLICE_SPARES_LOG_DIR)/$(notdir $(basename $(1)))$(3).log; exit 1; }; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(SLICE_SPARES_LOG_DIR)/$(notdir $(basename $(1)))$(3).log
endef

# Checksum stamps
$(SLICE_SPARES_LAYOUT_DIR)/floorplan.sum: $(SLICE_SPARES_FLOORPLAN_SCRIPTS) $(SLICE_SPARES_SCRIPTS) $(SLICE1200_NETLIST) \
  $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_LAYOUT_DIR)/scan_place.sum: $(SLICE_SPARES_FLOW_DIR)/scan_place.tcl $(SLICE1200_FLOW_DIR)/scan_swap.tcl \
  $(SLICE_FLOW_DIR)/scan_swap.tcl $(SLICE_SPARES_LAYOUT_DIR)/floorplan.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_LAYOUT_DIR)/spares.sum: $(SLICE_SPARES_FLOW_DIR)/spares.tcl flow/common/spares.tcl \
  $(SLICE_SPARES_LAYOUT_DIR)/scan_place.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_LAYOUT_DIR)/scan.sum: $(SLICE_SPARES_FLOW_DIR)/scan_stitch.tcl $(SLICE1200_FLOW_DIR)/scan_stitch.tcl \
  $(SLICE_FLOW_DIR)/scan_stitch.tcl $(SLICE_SPARES_LAYOUT_DIR)/spares.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_LAYOUT_DIR)/place.sum: $(SLICE1200_FLOW_DIR)/place.tcl flow/common/checks.tcl \
  $(SLICE_SPARES_LAYOUT_DIR)/scan.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_LAYOUT_DIR)/clock.sum: $(SLICE_FLOW_DIR)/clock.tcl flow/common/checks.tcl \
  $(SLICE_SPARES_LAYOUT_DIR)/place.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_LAYOUT_DIR)/repair.sum: $(SLICE1200_FLOW_DIR)/repair.tcl flow/common/checks.tcl \
  $(SLICE_SPARES_LAYOUT_DIR)/clock.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_LAYOUT_DIR)/route.sum: $(SLICE1200_FLOW_DIR)/route.tcl flow/common/checks.tcl \
  $(SLICE_SPARES_LAYOUT_DIR)/repair.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_FINAL_DIR)/final.sum: $(SLICE_FLOW_DIR)/final.tcl $(SLICE_SPARES_LAYOUT_DIR)/route.odb \
  $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE_SPARES_REPORT_DIR)/spares_kept.sum: $(SLICE_SPARES_FLOW_DIR)/spares_kept.tcl flow/common/spares_kept.tcl \
  $(SLICE_SPARES_FINAL_DIR)/oct_slice.odb $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

# The GDS and the views are made only from a layout whose spares pass their check.
$(SLICE_SPARES_FINAL_DIR)/gds.sum: flow/common/stream_gds.py $(SLICE_SPARES_FINAL_DIR)/oct_slice.def \
  $(SLICE_SPARES_REPORT_DIR)/spares_kept.rpt FORCE
	$(synth_stamp)

$(SLICE_SPARES_VIEW_DIR)/views.sum: $(SLICE_FLOW_DIR)/views.tcl $(SLICE_SPARES_FINAL_DIR)/oct_slice.odb \
  $(SLICE_SPARES_FINAL_DIR)/oct_slice.spef $(SLICE_SPARES_REPORT_DIR)/spares_kept.rpt $(SLICE_SPARES_SCRIPTS) \
  $(SLICE1200_SDC) FORCE
	$(synth_stamp)

# Stages
$(SLICE_SPARES_LAYOUT_DIR)/floorplan.odb: $(SLICE_SPARES_LAYOUT_DIR)/floorplan.sum
	$(call slice_spares_run,$(SLICE_FLOW_DIR)/floorplan.tcl,SLICE_DB_IN=)

$(SLICE_SPARES_LAYOUT_DIR)/scan_place.odb: $(SLICE_SPARES_LAYOUT_DIR)/scan_place.sum
	$(call slice_spares_run,$(SLICE_SPARES_FLOW_DIR)/scan_place.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/floorplan.odb)

$(SLICE_SPARES_LAYOUT_DIR)/spares.odb: $(SLICE_SPARES_LAYOUT_DIR)/spares.sum
	$(call slice_spares_run,$(SLICE_SPARES_FLOW_DIR)/spares.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/scan_place.odb)

$(SLICE_SPARES_LAYOUT_DIR)/scan.odb: $(SLICE_SPARES_LAYOUT_DIR)/scan.sum
	$(call slice_spares_run,$(SLICE_SPARES_FLOW_DIR)/scan_stitch.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/spares.odb)

$(SLICE_SPARES_LAYOUT_DIR)/place.odb: $(SLICE_SPARES_LAYOUT_DIR)/place.sum
	$(call slice_spares_run,$(SLICE1200_FLOW_DIR)/place.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/scan.odb)

$(SLICE_SPARES_LAYOUT_DIR)/place.def: $(SLICE_SPARES_LAYOUT_DIR)/place.odb

$(SLICE_SPARES_LAYOUT_DIR)/clock.odb: $(SLICE_SPARES_LAYOUT_DIR)/clock.sum
	$(call slice_spares_run,$(SLICE_FLOW_DIR)/clock.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/place.odb)

$(SLICE_SPARES_LAYOUT_DIR)/repair.odb: $(SLICE_SPARES_LAYOUT_DIR)/repair.sum
	$(call slice_spares_run,$(SLICE1200_FLOW_DIR)/repair.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/clock.odb \
	  SLICE_CORNERS="SS FF")

$(SLICE_SPARES_LAYOUT_DIR)/route.odb: $(SLICE_SPARES_LAYOUT_DIR)/route.sum
	$(call slice_spares_run,$(SLICE1200_FLOW_DIR)/route.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/repair.odb \
	  SLICE_CORNERS="SS FF")

$(SLICE_SPARES_FINAL_DIR)/oct_slice.odb: $(SLICE_SPARES_FINAL_DIR)/final.sum
	$(call slice_spares_run,$(SLICE_FLOW_DIR)/final.tcl,SLICE_DB_IN=$(SLICE_SPARES_LAYOUT_DIR)/route.odb \
	  SLICE_FINAL_DIR=$(SLICE_SPARES_FINAL_DIR) SLICE_CORNERS="SS TT FF")

# Spares on the final layout, against the spare stage's record
$(SLICE_SPARES_REPORT_DIR)/spares_kept.rpt: $(SLICE_SPARES_REPORT_DIR)/spares_kept.sum
	$(call slice_spares_run,$(SLICE_SPARES_FLOW_DIR)/spares_kept.tcl,SLICE_DB_IN=$(SLICE_SPARES_FINAL_DIR)/oct_slice.odb)

# The same check on a copy with five faults made in the session must name each of them.
SPARES_KEPT_FAULTS := build/cases/spares_kept
.PHONY: slice-spares-kept-fault
slice-spares-kept-fault: $(SLICE_SPARES_REPORT_DIR)/spares_kept.rpt
	@mkdir -p $(SPARES_KEPT_FAULTS)
	@$(SLICE_SPARES_ENV) SLICE_REPORT_DIR=$(SPARES_KEPT_FAULTS) SLICE_DB_IN=$(SLICE_SPARES_FINAL_DIR)/oct_slice.odb \
	  SPARE_RECORD=$(SLICE_SPARES_REPORT_DIR)/spares_cells.txt SPARE_CHAINS=$(SLICE_SPARES_LAYOUT_DIR)/scan_chains.txt \
	  $(PNR_RUN) tests/cases/spares_kept_faults.tcl > $(SPARES_KEPT_FAULTS)/check.log 2>&1; status=$$?; \
	  grep '^fault:' $(SPARES_KEPT_FAULTS)/check.log; \
	  for line in 'spare_c00_nand2_0 is a NAND2x2' 'spare_c01_inv_0/A is on tie_buffered' 'spare_c02_flop_0/CLK has no clock' \
	    'spare_c03_xnor2/Y is on taken_output' 'spare_c04_and2 is no longer dont_touch'; do \
	    grep -q "^fault: $$line" $(SPARES_KEPT_FAULTS)/check.log || { echo "NOT FOUND: $$line"; exit 1; }; done; \
	  if [ $$status -eq 0 ]; then echo "the check passed a layout with five faults"; exit 1; fi; \
	  echo "the check of the spare cells named every fault"

$(SLICE_SPARES_FINAL_DIR)/oct_slice.def $(SLICE_SPARES_FINAL_DIR)/oct_slice.v $(SLICE_SPARES_FINAL_DIR)/oct_slice.spef: \
  $(SLICE_SPARES_FINAL_DIR)/oct_slice.odb

# GDS, with the register files as empty cells of their abstract's name
$(SLICE_SPARES_FINAL_DIR)/oct_slice.gds: $(SLICE_SPARES_FINAL_DIR)/gds.sum
	@mkdir -p $(SLICE_SPARES_LOG_DIR)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(SLICE_SPARES_FINAL_DIR)/oct_slice.def -rd gds_file=$@ \
	  -rd lefs="$(SLICE_LEFS)" -rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(SLICE_SPARES_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(SLICE_SPARES_LOG_DIR)/gds.log; exit 1; }
	tail -3 $(SLICE_SPARES_LOG_DIR)/gds.log

# Views for the top, one corner a session, from constraints without driving cells
SLICE_SPARES_VIEW_INPUTS = SLICE_DB_IN=$(SLICE_SPARES_FINAL_DIR)/oct_slice.odb \
                           SLICE_SPEF=$(SLICE_SPARES_FINAL_DIR)/oct_slice.spef SLICE_VIEW_DIR=$(SLICE_SPARES_VIEW_DIR)

$(SLICE_SPARES_VIEW_DIR)/oct_slice.lef: $(SLICE_SPARES_VIEW_DIR)/views.sum
	$(call slice_spares_run,$(SLICE_FLOW_DIR)/views.tcl,$(SLICE_SPARES_VIEW_INPUTS) SLICE_CORNER=SS,_ss)

$(SLICE_SPARES_VIEW_DIR)/oct_slice_ss.lib: $(SLICE_SPARES_VIEW_DIR)/oct_slice.lef

$(SLICE_SPARES_VIEW_DIR)/oct_slice_tt.lib: $(SLICE_SPARES_VIEW_DIR)/views.sum
	$(call slice_spares_run,$(SLICE_FLOW_DIR)/views.tcl,$(SLICE_SPARES_VIEW_INPUTS) SLICE_CORNER=TT,_tt)

$(SLICE_SPARES_VIEW_DIR)/oct_slice_ff.lib: $(SLICE_SPARES_VIEW_DIR)/views.sum
	$(call slice_spares_run,$(SLICE_FLOW_DIR)/views.tcl,$(SLICE_SPARES_VIEW_INPUTS) SLICE_CORNER=FF,_ff)

# Pictures of the placed and the routed slice
define slice_spares_picture
	@mkdir -p $(@D) $(SLICE_SPARES_LOG_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_DEF=$(1) SLICE_IMAGE=$@ \
	  openroad -no_splash -no_init -threads 6 -exit $(SLICE_FLOW_DIR)/image.tcl > $(SLICE_SPARES_LOG_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(SLICE_SPARES_LOG_DIR)/$(2).log; exit 1; }
endef

$(SLICE_SPARES_BUILD)/images/oct_slice_placed.png: $(SLICE_SPARES_LAYOUT_DIR)/place.def $(SLICE_FLOW_DIR)/image.tcl
	$(call slice_spares_picture,$(SLICE_SPARES_LAYOUT_DIR)/place.def,image)

$(SLICE_SPARES_BUILD)/images/oct_slice_routed.png: $(SLICE_SPARES_FINAL_DIR)/oct_slice.def $(SLICE_FLOW_DIR)/image.tcl
	$(call slice_spares_picture,$(SLICE_SPARES_FINAL_DIR)/oct_slice.def,routed_image)

doc/images/oct_slice_spares_routed.png: $(SLICE_SPARES_BUILD)/images/oct_slice_routed.png
	convert $< -resize 800x -set comment 'Generated by $(SLICE_FLOW_DIR)/image.tcl' $@
