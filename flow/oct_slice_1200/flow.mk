# Slice of the 1.2 GHz speed grade, from the 1.2 sources to GDS and the views that the top reads
SLICE1200_FLOW_DIR   := flow/oct_slice_1200
SLICE1200_BUILD      := build/oct_slice_1200
SLICE1200_SYNTH      := $(SLICE1200_BUILD)/synth
SLICE1200_LAYOUT_DIR := $(SLICE1200_BUILD)/layout
SLICE1200_REPORT_DIR := $(SLICE1200_BUILD)/reports
SLICE1200_LOG_DIR    := $(SLICE1200_BUILD)/logs
SLICE1200_VIEW_DIR   := $(SLICE1200_BUILD)/views
SLICE1200_FINAL_DIR  := $(SLICE1200_BUILD)/final
SLICE1200_SDC        := constraints/oct_slice_1200/func.sdc
SLICE1200_NETLIST    := $(SLICE1200_SYNTH)/oct_slice.v

# Synthesis
# The 1.2 slice sources, in RVT cells only at the slow corner. Repair in the layout may swap cells
# to LVT and SLVT.
# The 1.2 patches are applied by the eco2-sources rule, which is read after this file.
SLICE1200_PATCHED  := build/eco2/src
SLICE1200_SOURCES   = $(patsubst %,$(SLICE1200_PATCHED)/%,$(SLICE_SOURCES))
SLICE1200_LIBRARIES = $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
                        OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz, \
                        $(ASAP7_LIBRARY)/asap7sc7p5t_$(group))
SLICE1200_VIEWS     = $(foreach corner,SS TT FF,$(SLICE1200_SYNTH)/oct_slice_$(corner).lib)

.PHONY: synth-oct_slice_1200
synth-oct_slice_1200: $(SLICE1200_NETLIST) $(SLICE1200_VIEWS)

# eco2-sources already names the files that the top shares with the slice.
$(patsubst %,$(SLICE1200_PATCHED)/%,$(filter-out $(TOP_SOURCES) $(SLICE_DECLARATION),$(SLICE_SOURCES))): \
  $(SLICE1200_PATCHED)/patches.sum ;

$(SLICE1200_SYNTH)/oct_slice.sum: $(SLICE1200_SOURCES) $(SLICE1200_SDC) $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(SLICE1200_NETLIST): $(SLICE1200_SYNTH)/oct_slice.sum
	rm -rf $(SLICE1200_SYNTH)/stages
	SYNTH_TOP=oct_slice SYNTH_OUT=$(SLICE1200_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLICE1200_LIBRARIES)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBRARIES)" \
	SYNTH_BLACKBOXES="" SYNTH_SOURCES="$(SLICE1200_SOURCES)" SYNTH_SDC=$(SLICE1200_SDC) \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(SLICE1200_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE1200_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(SLICE1200_SYNTH)/synth.log
	cat $(SLICE1200_SYNTH)/summary.rpt

# Views of the synthesized slice
# The top reads these until the routed slice writes its own. They come from the netlist with ideal
# clocks, so every figure that rests on them is an estimate. One corner a session, and no driving
# cell on the clock port, as for the routed views.
define slice1200_view_script
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $(ASAP7_LIBRARY)/asap7sc7p5t_$${group}_$${vt}_$(1)_nldm_*]] end]
  }
}
foreach library {$(SLICE_MACRO_LIBRARIES)} {
  read_liberty $$library
}
read_verilog $(SLICE1200_NETLIST)
link_design oct_slice
set timing_views 1
read_sdc $(SLICE1200_SDC)
report_checks -path_delay min_max -group_path_count 5 -format end
write_timing_model -library_name oct_slice_synthesis_$(1) -cell_name oct_slice $(SLICE1200_SYNTH)/view_$(1).lib
endef

$(SLICE1200_SYNTH)/oct_slice_%.lib: $(SLICE1200_NETLIST) $(SLICE1200_SDC)
	$(file >$(SLICE1200_SYNTH)/view_$*.tcl,$(call slice1200_view_script,$*))
	sta -no_splash -exit $(SLICE1200_SYNTH)/view_$*.tcl > $(SLICE1200_SYNTH)/view_$*.log 2>&1 \
	  || (tail -20 $(SLICE1200_SYNTH)/view_$*.log; exit 1)
	grep -v '^Warning' $(SLICE1200_SYNTH)/view_$*.log
	(echo '/* Estimate of the 1.2 GHz slice at $* from its synthesized netlist with ideal clocks */'; \
	  cat $(SLICE1200_SYNTH)/view_$*.lib) > $@

# Layout
# Stages that 2.0 takes unchanged from 1.x run from their 1.x place, with FLOW_DIR pointing here so
# that they read this folder's setup.
SLICE1200_ENV     = FLOW_COMMON=flow/common FLOW_DIR=$(SLICE1200_FLOW_DIR) FLOW_HOOKS=tools/hooks \
                    SLICE_LAYOUT_DIR=$(SLICE1200_LAYOUT_DIR) SLICE_REPORT_DIR=$(SLICE1200_REPORT_DIR) \
                    SLICE_NETLIST=$(SLICE1200_NETLIST) SLICE_SDC=$(SLICE1200_SDC)
SLICE1200_SCRIPTS = flow/common/flow.tcl $(SLICE_FLOW_DIR)/setup.tcl $(SLICE1200_FLOW_DIR)/setup.tcl $(SLICE_HOOKS)
SLICE1200_FLOORPLAN_SCRIPTS = $(SLICE_FLOW_DIR)/floorplan.tcl $(SLICE1200_FLOW_DIR)/pdn.tcl $(SLICE_FLOW_DIR)/pdn.tcl
SLICE1200_SCAN_SCRIPTS      = $(SLICE_FLOW_DIR)/scan.tcl $(SLICE1200_FLOW_DIR)/scan_swap.tcl $(SLICE_FLOW_DIR)/scan_swap.tcl \
                              $(SLICE1200_FLOW_DIR)/scan_stitch.tcl $(SLICE_FLOW_DIR)/scan_stitch.tcl

.PHONY: slice1200-floorplan slice1200-scan slice1200-place slice1200-clock slice1200-repair slice1200-route \
  slice1200-final slice1200-gds slice1200-views slice1200-image slice1200-routed-image
slice1200-floorplan: $(SLICE1200_LAYOUT_DIR)/floorplan.odb
slice1200-scan: $(SLICE1200_LAYOUT_DIR)/scan.odb
slice1200-place: $(SLICE1200_LAYOUT_DIR)/place.odb
slice1200-clock: $(SLICE1200_LAYOUT_DIR)/clock.odb
slice1200-repair: $(SLICE1200_LAYOUT_DIR)/repair.odb
slice1200-route: $(SLICE1200_LAYOUT_DIR)/route.odb
slice1200-final: $(SLICE1200_FINAL_DIR)/oct_slice.odb
slice1200-gds: $(SLICE1200_FINAL_DIR)/oct_slice.gds
slice1200-views: $(SLICE1200_VIEW_DIR)/oct_slice.lef $(foreach corner,ss tt ff,$(SLICE1200_VIEW_DIR)/oct_slice_$(corner).lib)
slice1200-image: $(SLICE1200_BUILD)/images/oct_slice_placed.png
slice1200-routed-image: $(SLICE1200_BUILD)/images/oct_slice_routed.png

# Layout runs are pinned to six threads so that they repeat.
$(SLICE1200_LAYOUT_DIR)/%.odb $(SLICE1200_FINAL_DIR)/% $(SLICE1200_VIEW_DIR)/%: override THREADS := 6

# Runs one stage script; a failed stage shows the end of its log.
define slice1200_run
	@mkdir -p $(SLICE1200_LOG_DIR)
	$(SLICE1200_ENV) $(2) $(PNR_RUN) $(1) > $(SLICE1200_LOG_DIR)/$(notdir $(basename $(1)))$(3).log 2>&1 \
	  || { tail -20 $(SLICE1200_LOG_DIR)/$(notdir $(basename $(1)))$(3).log; exit 1; }
endef

# Checksum stamps, as in 1.x
$(SLICE1200_LAYOUT_DIR)/floorplan.sum: $(SLICE1200_FLOORPLAN_SCRIPTS) $(SLICE1200_SCRIPTS) $(SLICE1200_NETLIST) \
  $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE1200_LAYOUT_DIR)/scan.sum: $(SLICE1200_SCAN_SCRIPTS) $(SLICE1200_LAYOUT_DIR)/floorplan.odb $(SLICE1200_SCRIPTS) \
  $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE1200_LAYOUT_DIR)/place.sum: $(SLICE1200_FLOW_DIR)/place.tcl flow/common/checks.tcl $(SLICE1200_LAYOUT_DIR)/scan.odb \
  $(SLICE1200_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE1200_LAYOUT_DIR)/clock.sum: $(SLICE_FLOW_DIR)/clock.tcl flow/common/checks.tcl $(SLICE1200_LAYOUT_DIR)/place.odb \
  $(SLICE1200_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE1200_LAYOUT_DIR)/repair.sum: $(SLICE1200_FLOW_DIR)/repair.tcl flow/common/checks.tcl $(SLICE1200_LAYOUT_DIR)/clock.odb \
  $(SLICE1200_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE1200_LAYOUT_DIR)/route.sum: $(SLICE1200_FLOW_DIR)/route.tcl flow/common/checks.tcl $(SLICE1200_LAYOUT_DIR)/repair.odb \
  $(SLICE1200_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE1200_FINAL_DIR)/final.sum: $(SLICE_FLOW_DIR)/final.tcl $(SLICE1200_LAYOUT_DIR)/route.odb $(SLICE1200_SCRIPTS) \
  $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(SLICE1200_FINAL_DIR)/gds.sum: flow/common/stream_gds.py $(SLICE1200_FINAL_DIR)/oct_slice.def FORCE
	$(synth_stamp)

$(SLICE1200_VIEW_DIR)/views.sum: $(SLICE_FLOW_DIR)/views.tcl $(SLICE1200_FINAL_DIR)/oct_slice.odb \
  $(SLICE1200_FINAL_DIR)/oct_slice.spef $(SLICE1200_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

# Stages
$(SLICE1200_LAYOUT_DIR)/floorplan.odb: $(SLICE1200_LAYOUT_DIR)/floorplan.sum
	$(call slice1200_run,$(SLICE_FLOW_DIR)/floorplan.tcl,SLICE_DB_IN=)

$(SLICE1200_LAYOUT_DIR)/scan.odb: $(SLICE1200_LAYOUT_DIR)/scan.sum
	$(call slice1200_run,$(SLICE_FLOW_DIR)/scan.tcl,SLICE_DB_IN=$(SLICE1200_LAYOUT_DIR)/floorplan.odb)

$(SLICE1200_LAYOUT_DIR)/place.odb: $(SLICE1200_LAYOUT_DIR)/place.sum
	$(call slice1200_run,$(SLICE1200_FLOW_DIR)/place.tcl,SLICE_DB_IN=$(SLICE1200_LAYOUT_DIR)/scan.odb)

$(SLICE1200_LAYOUT_DIR)/place.def: $(SLICE1200_LAYOUT_DIR)/place.odb

$(SLICE1200_LAYOUT_DIR)/clock.odb: $(SLICE1200_LAYOUT_DIR)/clock.sum
	$(call slice1200_run,$(SLICE_FLOW_DIR)/clock.tcl,SLICE_DB_IN=$(SLICE1200_LAYOUT_DIR)/place.odb)

# Hold is repaired at the slow and the fast corner in one session.
$(SLICE1200_LAYOUT_DIR)/repair.odb: $(SLICE1200_LAYOUT_DIR)/repair.sum
	$(call slice1200_run,$(SLICE1200_FLOW_DIR)/repair.tcl,SLICE_DB_IN=$(SLICE1200_LAYOUT_DIR)/clock.odb SLICE_CORNERS="SS FF")

$(SLICE1200_LAYOUT_DIR)/route.odb: $(SLICE1200_LAYOUT_DIR)/route.sum
	$(call slice1200_run,$(SLICE1200_FLOW_DIR)/route.tcl,SLICE_DB_IN=$(SLICE1200_LAYOUT_DIR)/repair.odb SLICE_CORNERS="SS FF")

$(SLICE1200_FINAL_DIR)/oct_slice.odb: $(SLICE1200_FINAL_DIR)/final.sum
	$(call slice1200_run,$(SLICE_FLOW_DIR)/final.tcl,SLICE_DB_IN=$(SLICE1200_LAYOUT_DIR)/route.odb \
	  SLICE_FINAL_DIR=$(SLICE1200_FINAL_DIR) SLICE_CORNERS="SS TT FF")

$(SLICE1200_FINAL_DIR)/oct_slice.def $(SLICE1200_FINAL_DIR)/oct_slice.v $(SLICE1200_FINAL_DIR)/oct_slice.spef: \
  $(SLICE1200_FINAL_DIR)/oct_slice.odb

# GDS, with the register files as empty cells of their abstract's name
$(SLICE1200_FINAL_DIR)/oct_slice.gds: $(SLICE1200_FINAL_DIR)/gds.sum
	@mkdir -p $(SLICE1200_LOG_DIR)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(SLICE1200_FINAL_DIR)/oct_slice.def -rd gds_file=$@ \
	  -rd lefs="$(SLICE_LEFS)" -rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(SLICE1200_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(SLICE1200_LOG_DIR)/gds.log; exit 1; }
	tail -3 $(SLICE1200_LOG_DIR)/gds.log

# Views for the top, one corner a session, from constraints without driving cells
SLICE1200_VIEW_INPUTS = SLICE_DB_IN=$(SLICE1200_FINAL_DIR)/oct_slice.odb SLICE_SPEF=$(SLICE1200_FINAL_DIR)/oct_slice.spef \
                        SLICE_VIEW_DIR=$(SLICE1200_VIEW_DIR)

$(SLICE1200_VIEW_DIR)/oct_slice.lef: $(SLICE1200_VIEW_DIR)/views.sum
	$(call slice1200_run,$(SLICE_FLOW_DIR)/views.tcl,$(SLICE1200_VIEW_INPUTS) SLICE_CORNER=SS,_ss)

$(SLICE1200_VIEW_DIR)/oct_slice_ss.lib: $(SLICE1200_VIEW_DIR)/oct_slice.lef

$(SLICE1200_VIEW_DIR)/oct_slice_tt.lib: $(SLICE1200_VIEW_DIR)/views.sum
	$(call slice1200_run,$(SLICE_FLOW_DIR)/views.tcl,$(SLICE1200_VIEW_INPUTS) SLICE_CORNER=TT,_tt)

$(SLICE1200_VIEW_DIR)/oct_slice_ff.lib: $(SLICE1200_VIEW_DIR)/views.sum
	$(call slice1200_run,$(SLICE_FLOW_DIR)/views.tcl,$(SLICE1200_VIEW_INPUTS) SLICE_CORNER=FF,_ff)

# Pictures of the placed and the routed slice
define slice1200_picture
	@mkdir -p $(@D) $(SLICE1200_LOG_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_DEF=$(1) SLICE_IMAGE=$@ \
	  openroad -no_splash -no_init -threads 6 -exit $(SLICE_FLOW_DIR)/image.tcl > $(SLICE1200_LOG_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(SLICE1200_LOG_DIR)/$(2).log; exit 1; }
endef

$(SLICE1200_BUILD)/images/oct_slice_placed.png: $(SLICE1200_LAYOUT_DIR)/place.def $(SLICE_FLOW_DIR)/image.tcl
	$(call slice1200_picture,$(SLICE1200_LAYOUT_DIR)/place.def,image)

$(SLICE1200_BUILD)/images/oct_slice_routed.png: $(SLICE1200_FINAL_DIR)/oct_slice.def $(SLICE_FLOW_DIR)/image.tcl
	$(call slice1200_picture,$(SLICE1200_FINAL_DIR)/oct_slice.def,routed_image)
