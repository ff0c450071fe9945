# Top layout, floorplan to routing and the ECO round
TOP_FLOW_DIR   := flow/oct_top
TOP_BUILD      := build/oct_top
TOP_LAYOUT_DIR := $(TOP_BUILD)/layout
TOP_REPORT_DIR := $(TOP_BUILD)/reports
TOP_LOG_DIR    := $(TOP_BUILD)/logs

# Inputs from synthesis and the slice flow
TOP_NETLIST  ?= $(TOP_BUILD)/synth/oct_top.v
TOP_SDC      ?= constraints/oct_top/func.sdc
SLICE_LEF    ?= build/oct_slice/views/oct_slice.lef
SLICE_LIB    ?= build/oct_slice/views/oct_slice_ss.lib
SLICE_LIB_FF ?= build/oct_slice/views/oct_slice_ff.lib
SLICE_GDS    ?= build/oct_slice/final/oct_slice.gds

TOP_INPUTS = $(TOP_FLOW_DIR)/setup.tcl $(TOP_FLOW_DIR)/settings.tcl flow/common/flow.tcl $(wildcard tools/hooks/*.tcl) \
             $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FF)
TOP_ENV    = FLOW_COMMON=flow/common FLOW_HOOKS=tools/hooks \
             TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_LAYOUT_DIR=$(TOP_LAYOUT_DIR) TOP_REPORT_DIR=$(TOP_REPORT_DIR) \
             TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
             SLICE_LIB_FF=$(SLICE_LIB_FF)

.PHONY: top-floorplan top-pdn top-scan top-place top-clock top-repair top-global-route top-route top-eco top-final \
  top-gds top-image top-routed-image top-tap-check top-tap-check-fault
top-floorplan: $(TOP_LAYOUT_DIR)/floorplan.odb
top-pdn: $(TOP_LAYOUT_DIR)/pdn.odb
top-scan: $(TOP_LAYOUT_DIR)/scan.odb
top-place: $(TOP_LAYOUT_DIR)/place.odb
top-clock: $(TOP_LAYOUT_DIR)/clock.odb
top-repair: $(TOP_LAYOUT_DIR)/repair.odb
top-global-route: $(TOP_LAYOUT_DIR)/global_route.odb
top-route: $(TOP_LAYOUT_DIR)/route.odb
top-eco: $(TOP_LAYOUT_DIR)/eco.odb
top-final: $(TOP_REPORT_DIR)/final.txt
top-gds: $(TOP_BUILD)/final/oct_top.gds
top-image: doc/images/oct_top_placed.png
top-routed-image: doc/images/oct_top_routed.png

# Layout runs are pinned to four threads so that they repeat, six for detailed routing.
$(TOP_LAYOUT_DIR)/%.odb $(TOP_REPORT_DIR)/final.txt: override THREADS := 4
$(TOP_LAYOUT_DIR)/route.odb $(TOP_LAYOUT_DIR)/eco.odb: override THREADS := 6

# Checksum stamps
# A stamp is rewritten only when the checksums of its inputs change, so a stage reruns on new
# content and not on a new time stamp.
define top_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_LAYOUT_DIR)/floorplan.sum: $(TOP_FLOW_DIR)/floorplan.tcl $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/pdn.sum: $(TOP_FLOW_DIR)/pdn.tcl $(TOP_LAYOUT_DIR)/floorplan.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/scan.sum: $(TOP_FLOW_DIR)/scan.tcl $(TOP_FLOW_DIR)/scan_swap.tcl $(TOP_FLOW_DIR)/scan_stitch.tcl \
  $(TOP_LAYOUT_DIR)/pdn.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/place.sum: $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOW_DIR)/pin_buffers.tcl flow/common/checks.tcl \
  $(TOP_LAYOUT_DIR)/scan.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/clock.sum: $(TOP_FLOW_DIR)/clock.tcl $(TOP_FLOW_DIR)/figures.tcl flow/common/checks.tcl \
  $(TOP_LAYOUT_DIR)/place.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/repair.sum: $(TOP_FLOW_DIR)/repair.tcl $(TOP_FLOW_DIR)/figures.tcl flow/common/checks.tcl \
  $(TOP_LAYOUT_DIR)/clock.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/global_route.sum: $(TOP_FLOW_DIR)/global_route.tcl $(TOP_FLOW_DIR)/figures.tcl \
  flow/common/checks.tcl $(TOP_LAYOUT_DIR)/repair.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/route.sum: $(TOP_FLOW_DIR)/route.tcl $(TOP_FLOW_DIR)/figures.tcl flow/common/checks.tcl \
  $(TOP_LAYOUT_DIR)/global_route.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/eco.sum: $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/figures.tcl $(TOP_FLOW_DIR)/pin_buffers.tcl \
  flow/common/checks.tcl $(TOP_LAYOUT_DIR)/route.odb $(TOP_INPUTS) FORCE
	$(top_stamp)

$(TOP_LAYOUT_DIR)/final.sum: $(TOP_FLOW_DIR)/final.tcl $(TOP_FLOW_DIR)/figures.tcl $(TOP_LAYOUT_DIR)/eco.odb \
  $(TOP_INPUTS) FORCE
	$(top_stamp)

# Stages
# A failed stage removes its database, so that the next run does not take it as up to date.
$(TOP_LAYOUT_DIR)/floorplan.odb: $(TOP_LAYOUT_DIR)/floorplan.sum
	@mkdir -p $(TOP_LOG_DIR)
	$(TOP_ENV) TOP_DB_IN= $(PNR_RUN) $(TOP_FLOW_DIR)/floorplan.tcl > $(TOP_LOG_DIR)/floorplan.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/floorplan.log; exit 1; }

$(TOP_LAYOUT_DIR)/pdn.odb: $(TOP_LAYOUT_DIR)/pdn.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/floorplan.odb $(PNR_RUN) $(TOP_FLOW_DIR)/pdn.tcl > $(TOP_LOG_DIR)/pdn.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/pdn.log; exit 1; }

$(TOP_LAYOUT_DIR)/scan.odb: $(TOP_LAYOUT_DIR)/scan.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/pdn.odb $(PNR_RUN) $(TOP_FLOW_DIR)/scan.tcl > $(TOP_LOG_DIR)/scan.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/scan.log; exit 1; }

$(TOP_LAYOUT_DIR)/place.odb: $(TOP_LAYOUT_DIR)/place.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/scan.odb $(PNR_RUN) $(TOP_FLOW_DIR)/place.tcl > $(TOP_LOG_DIR)/place.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/place.log; exit 1; }

$(TOP_LAYOUT_DIR)/clock.odb: $(TOP_LAYOUT_DIR)/clock.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/place.odb $(PNR_RUN) $(TOP_FLOW_DIR)/clock.tcl > $(TOP_LOG_DIR)/clock.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/clock.log; exit 1; }

$(TOP_LAYOUT_DIR)/repair.odb: $(TOP_LAYOUT_DIR)/repair.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/clock.odb $(PNR_RUN) $(TOP_FLOW_DIR)/repair.tcl > $(TOP_LOG_DIR)/repair.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/repair.log; exit 1; }

$(TOP_LAYOUT_DIR)/global_route.odb: $(TOP_LAYOUT_DIR)/global_route.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/repair.odb $(PNR_RUN) $(TOP_FLOW_DIR)/global_route.tcl \
	  > $(TOP_LOG_DIR)/global_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/global_route.log; exit 1; }

$(TOP_LAYOUT_DIR)/route.odb: $(TOP_LAYOUT_DIR)/route.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/global_route.odb $(PNR_RUN) $(TOP_FLOW_DIR)/route.tcl > $(TOP_LOG_DIR)/route.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/route.log; exit 1; }

# The ECO round repairs hold on the extracted routed layout. With nothing to repair it passes the
# layout on unchanged, so the GDS and sign-off always read eco.def.
$(TOP_LAYOUT_DIR)/eco.odb: $(TOP_LAYOUT_DIR)/eco.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/route.odb $(PNR_RUN) $(TOP_FLOW_DIR)/eco.tcl > $(TOP_LOG_DIR)/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/eco.log; exit 1; }

$(TOP_REPORT_DIR)/final.txt: $(TOP_LAYOUT_DIR)/final.sum
	$(TOP_ENV) TOP_DB_IN=$(TOP_LAYOUT_DIR)/eco.odb $(PNR_RUN) $(TOP_FLOW_DIR)/final.tcl > $(TOP_LOG_DIR)/final.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/final.log; exit 1; }

# Picture of the placed top, drawn by OpenROAD from the DEF
doc/images/oct_top_placed.png: $(TOP_LAYOUT_DIR)/place.odb $(TOP_FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_LAYOUT_DIR)/place.def TOP_IMAGE=$(TOP_REPORT_DIR)/place_full.png \
	  SLICE_LEF=$(SLICE_LEF) openroad -no_splash -no_init -threads 4 -exit $(TOP_FLOW_DIR)/image.tcl \
	  > $(TOP_LOG_DIR)/image.log 2>&1 || { tail -20 $(TOP_LOG_DIR)/image.log; exit 1; }
	convert $(TOP_REPORT_DIR)/place_full.png -resize 800x -set comment 'Generated by flow/oct_top/image.tcl' $@

# GDS
# KLayout streams the final DEF with the cells' layouts and the slice's own GDS. The register files
# inside the slice have no layout in the kit and stay empty cells.
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF)
TOP_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS)

$(TOP_BUILD)/final/gds.sum: flow/common/stream_gds.py $(TOP_LAYOUT_DIR)/eco.odb $(SLICE_LEF) $(SLICE_GDS) FORCE
	$(top_stamp)

$(TOP_BUILD)/final/oct_top.gds: $(TOP_BUILD)/final/gds.sum
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(TOP_LAYOUT_DIR)/eco.def -rd gds_file=$@ \
	  -rd lefs="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(TOP_LOG_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_LOG_DIR)/gds.log; exit 1; }
	tail -3 $(TOP_LOG_DIR)/gds.log

# Picture of the routed top
doc/images/oct_top_routed.png: $(TOP_LAYOUT_DIR)/eco.odb $(TOP_FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_LAYOUT_DIR)/eco.def TOP_IMAGE=$(TOP_REPORT_DIR)/route_full.png \
	  SLICE_LEF=$(SLICE_LEF) openroad -no_splash -no_init -threads 4 -exit $(TOP_FLOW_DIR)/image.tcl \
	  > $(TOP_LOG_DIR)/image_routed.log 2>&1 || { tail -20 $(TOP_LOG_DIR)/image_routed.log; exit 1; }
	convert $(TOP_REPORT_DIR)/route_full.png -resize 800x -set comment 'Generated by flow/oct_top/image.tcl' $@

# Tap arrivals
# The check reads the final DEF with its SPEF. It must also reject a clock-stage layout in which
# one tap buffer was moved away from its slice, timed on estimated wires.
top_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*)))))
TAP_CHECK_ENV = CHECK_LEFS="$(TOP_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(SLICE_LIB)" \
  CHECK_LIBS_FF="$(call top_libs,FF) $(SLICE_LIB_FF)" CHECK_SDC=$(TOP_SDC) CHECK_LIMIT_PS=10

top-tap-check: $(TOP_REPORT_DIR)/final.txt
	$(TAP_CHECK_ENV) CHECK_DEF=$(TOP_LAYOUT_DIR)/eco.def CHECK_SPEF=$(TOP_LAYOUT_DIR)/eco.spef \
	  CHECK_REPORT=$(TOP_REPORT_DIR)/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(TOP_LOG_DIR)/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(TOP_LOG_DIR)/tap_check.log; exit $$status

top-tap-check-fault: $(TOP_LAYOUT_DIR)/clock.odb
	@mkdir -p $(TOP_BUILD)/cases
	CASE_LEFS="$(TOP_LEFS)" CASE_DEF=$(TOP_LAYOUT_DIR)/clock.def CASE_OUT=$(TOP_BUILD)/cases/clock_tap_moved.def \
	  openroad -no_splash -no_init -threads 4 -exit tests/cases/tap_moved.tcl > $(TOP_LOG_DIR)/tap_case.log 2>&1 \
	  || { tail -20 $(TOP_LOG_DIR)/tap_case.log; exit 1; }
	$(TAP_CHECK_ENV) CHECK_DEF=$(TOP_LAYOUT_DIR)/clock.def CHECK_SPEF= CHECK_REPORT=$(TOP_BUILD)/cases/tap_arrival_good.rpt \
	  openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl > $(TOP_LOG_DIR)/tap_check_placed.log 2>&1 \
	  || { tail -20 $(TOP_LOG_DIR)/tap_check_placed.log; echo "the check failed the unchanged clock-stage layout"; exit 1; }
	$(TAP_CHECK_ENV) CHECK_DEF=$(TOP_BUILD)/cases/clock_tap_moved.def CHECK_SPEF= \
	  CHECK_REPORT=$(TOP_BUILD)/cases/tap_arrival_bad.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(TOP_LOG_DIR)/tap_check_fault.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(TOP_LOG_DIR)/tap_check_fault.log; \
	  if [ $$status -eq 0 ]; then echo "the tap check passed a moved tap buffer"; exit 1; fi; \
	  grep -q '^FAIL' $(TOP_LOG_DIR)/tap_check_fault.log || { echo "the tap check failed without a verdict"; exit 1; }; \
	  echo "the tap check rejected the moved tap buffer"

.PHONY: FORCE
FORCE:
