# Release 2.1 top: the 2.0 netlist laid out afresh with spare clusters and pin buffers placed with the design
TOP_SPARES_FLOW_DIR   := flow/oct_top_spares
TOP_SPARES_BUILD      := build/oct_top_spares
TOP_SPARES_LAYOUT_DIR := $(TOP_SPARES_BUILD)/layout
TOP_SPARES_REPORT_DIR := $(TOP_SPARES_BUILD)/reports
TOP_SPARES_LOG_DIR    := $(TOP_SPARES_BUILD)/logs

# Slice views
# The layout reads the views, GDS and chain report of the 2.1 slice. The 2.0 slice has the same pins
# and outline, so TOP_SPARES_SLICE_BUILD=build/oct_slice_1200 stands in for it in a trial.
TOP_SPARES_SLICE_BUILD ?= build/oct_slice_spares
TOP_SPARES_SLICE_LEF    = $(TOP_SPARES_SLICE_BUILD)/views/oct_slice.lef
TOP_SPARES_SLICE_LIBS   = $(foreach corner,ss tt ff,$(TOP_SPARES_SLICE_BUILD)/views/oct_slice_$(corner).lib)
TOP_SPARES_SLICE_GDS    = $(TOP_SPARES_SLICE_BUILD)/final/oct_slice.gds
TOP_SPARES_SLICE_CHAINS = $(TOP_SPARES_SLICE_BUILD)/layout/scan_chains.txt

# Layout
# The 2.0 netlist and constraints. The stages run the top scripts of flow/oct_top with this folder's
# settings, and the first placement, the spare clusters and the scan stitch as stages of their own.
TOP_SPARES_NETLIST ?= $(TOP1200_NETLIST)
TOP_SPARES_SDC      = $(TOP1200_SDC)
TOP_SPARES_INPUTS   = flow/oct_top/setup.tcl $(TOP1200_FLOW_DIR)/settings.tcl $(TOP_SPARES_FLOW_DIR)/settings.tcl \
                      flow/oct_top/figures.tcl flow/common/flow.tcl flow/common/checks.tcl tools/hooks/constraints.tcl \
                      $(wildcard tools/hooks/oct_top_*.tcl) $(TOP_SPARES_NETLIST) $(TOP_SPARES_SDC) \
                      $(TOP_SPARES_SLICE_LEF) $(TOP_SPARES_SLICE_LIBS)
TOP_SPARES_ENV      = FLOW_COMMON=flow/common FLOW_HOOKS=tools/hooks TOP_FLOW_DIR=$(TOP_SPARES_FLOW_DIR) \
                      TOP_LAYOUT_DIR=$(TOP_SPARES_LAYOUT_DIR) TOP_REPORT_DIR=$(TOP_SPARES_REPORT_DIR) \
                      TOP_NETLIST=$(TOP_SPARES_NETLIST) TOP_SDC=$(TOP_SPARES_SDC) SLICE_LEF=$(TOP_SPARES_SLICE_LEF) \
                      SLICE_LIB=$(word 1,$(TOP_SPARES_SLICE_LIBS)) SLICE_LIB_TT=$(word 2,$(TOP_SPARES_SLICE_LIBS)) \
                      SLICE_LIB_FF=$(word 3,$(TOP_SPARES_SLICE_LIBS)) SLICE_CHAINS=$(TOP_SPARES_SLICE_CHAINS)

.PHONY: top-spares-floorplan top-spares-pdn top-spares-scan-place top-spares-spares top-spares-scan top-spares-place \
  top-spares-clock top-spares-repair top-spares-global-route top-spares-route top-spares-eco top-spares-final \
  top-spares-gds top-spares-bumps
top-spares-floorplan: $(TOP_SPARES_LAYOUT_DIR)/floorplan.odb
top-spares-pdn: $(TOP_SPARES_LAYOUT_DIR)/pdn.odb
top-spares-scan-place: $(TOP_SPARES_LAYOUT_DIR)/scan_place.odb
top-spares-spares: $(TOP_SPARES_LAYOUT_DIR)/spares.odb
top-spares-scan: $(TOP_SPARES_LAYOUT_DIR)/scan.odb
top-spares-place: $(TOP_SPARES_LAYOUT_DIR)/place.odb
top-spares-clock: $(TOP_SPARES_LAYOUT_DIR)/clock.odb
top-spares-repair: $(TOP_SPARES_LAYOUT_DIR)/repair.odb
top-spares-global-route: $(TOP_SPARES_LAYOUT_DIR)/global_route.odb
top-spares-route: $(TOP_SPARES_LAYOUT_DIR)/route.odb
top-spares-eco: $(TOP_SPARES_LAYOUT_DIR)/eco.odb
top-spares-final: $(TOP_SPARES_REPORT_DIR)/final.txt
top-spares-gds: $(TOP_SPARES_BUILD)/final/oct_top.gds

# Every layout run takes six threads, so that it repeats.
$(TOP_SPARES_LAYOUT_DIR)/%.odb $(TOP_SPARES_REPORT_DIR)/final.txt: override THREADS := 6

# Stages
$(eval $(call top_release_stage,TOP_SPARES,floorplan,$(TOP_SPARES_FLOW_DIR)/floorplan.tcl,,$(TOP1200_FLOW_DIR)/floorplan.tcl \
  flow/oct_top/floorplan.tcl flow/oct_top/pin_buffers.tcl))
$(eval $(call top_release_stage,TOP_SPARES,pdn,flow/oct_top/pdn.tcl,$(TOP_SPARES_LAYOUT_DIR)/floorplan.odb))
$(eval $(call top_release_stage,TOP_SPARES,scan_place,$(TOP_SPARES_FLOW_DIR)/scan_place.tcl,$(TOP_SPARES_LAYOUT_DIR)/pdn.odb,\
  flow/oct_top/scan_swap.tcl))
$(eval $(call top_release_stage,TOP_SPARES,spares,$(TOP_SPARES_FLOW_DIR)/spares.tcl,$(TOP_SPARES_LAYOUT_DIR)/scan_place.odb,\
  flow/common/spares.tcl))
$(eval $(call top_release_stage,TOP_SPARES,scan,$(TOP_SPARES_FLOW_DIR)/scan_stitch.tcl,$(TOP_SPARES_LAYOUT_DIR)/spares.odb,\
  $(TOP1200_FLOW_DIR)/scan_stitch.tcl $(TOP_SPARES_SLICE_CHAINS)))
$(eval $(call top_release_stage,TOP_SPARES,place,flow/oct_top/place.tcl,$(TOP_SPARES_LAYOUT_DIR)/scan.odb,\
  flow/oct_top/pin_buffers.tcl))
$(eval $(call top_release_stage,TOP_SPARES,clock,flow/oct_top/clock.tcl,$(TOP_SPARES_LAYOUT_DIR)/place.odb))
$(eval $(call top_release_stage,TOP_SPARES,repair,flow/oct_top/repair.tcl,$(TOP_SPARES_LAYOUT_DIR)/clock.odb))
$(eval $(call top_release_stage,TOP_SPARES,global_route,flow/oct_top/global_route.tcl,$(TOP_SPARES_LAYOUT_DIR)/repair.odb))
$(eval $(call top_release_stage,TOP_SPARES,route,flow/oct_top/route.tcl,$(TOP_SPARES_LAYOUT_DIR)/global_route.odb))
$(eval $(call top_release_stage,TOP_SPARES,eco,flow/oct_top/eco.tcl,$(TOP_SPARES_LAYOUT_DIR)/route.odb,\
  flow/oct_top/pin_buffers.tcl))

$(TOP_SPARES_LAYOUT_DIR)/final.sum: flow/oct_top/final.tcl $(TOP_SPARES_LAYOUT_DIR)/eco.odb $(TOP_SPARES_INPUTS) FORCE
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_SPARES_REPORT_DIR)/final.txt: $(TOP_SPARES_LAYOUT_DIR)/final.sum
	$(TOP_SPARES_ENV) TOP_DB_IN=$(TOP_SPARES_LAYOUT_DIR)/eco.odb $(PNR_RUN) flow/oct_top/final.tcl \
	  > $(TOP_SPARES_LOG_DIR)/final.log 2>&1 || { rm -f $@; tail -20 $(TOP_SPARES_LOG_DIR)/final.log; exit 1; }

# GDS
TOP_SPARES_LEFS     = $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(TOP_SPARES_SLICE_LEF)
TOP_SPARES_CELL_GDS = $(filter-out $(SLICE_GDS),$(TOP_CELL_GDS)) $(TOP_SPARES_SLICE_GDS)

$(TOP_SPARES_BUILD)/final/gds.sum: flow/common/stream_gds.py $(TOP_SPARES_LAYOUT_DIR)/eco.odb $(TOP_SPARES_SLICE_LEF) \
  $(TOP_SPARES_SLICE_GDS) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_SPARES_BUILD)/final/oct_top.gds: $(TOP_SPARES_BUILD)/final/gds.sum
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(TOP_SPARES_LAYOUT_DIR)/eco.def -rd gds_file=$@ \
	  -rd lefs="$(TOP_SPARES_LEFS)" -rd cell_gds="$(TOP_SPARES_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(TOP_SPARES_LOG_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_SPARES_LOG_DIR)/gds.log; exit 1; }
	tail -3 $(TOP_SPARES_LOG_DIR)/gds.log

# Bump feed points
# The 2.1 grid stage writes them, and the 2.1 top's sign-off configuration reads this copy.
TOP_SPARES_BUMPS := signoff/oct_top_spares_bumps.toml

top-spares-bumps: $(TOP_SPARES_BUMPS)

$(TOP_SPARES_BUMPS): $(TOP_SPARES_LAYOUT_DIR)/pdn.odb FORCE
	@grep -q '^sources.VDD = ' $(TOP_SPARES_REPORT_DIR)/power_sources.toml \
	  && grep -q '^sources.VSS = ' $(TOP_SPARES_REPORT_DIR)/power_sources.toml \
	  || { echo "no VDD and VSS feed points in $(TOP_SPARES_REPORT_DIR)/power_sources.toml"; exit 1; }
	@{ echo "# Bump feed points of the 2.1 top's M8 and M9 mesh, written by flow/oct_top/pdn.tcl into"; \
	  echo "# $(TOP_SPARES_REPORT_DIR)/power_sources.toml and copied here by make top-spares-bumps."; \
	  echo "[power]"; cat $(TOP_SPARES_REPORT_DIR)/power_sources.toml; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "$@ matches the layout"; \
	  else mv $@.new $@; echo "$@ rewritten from $(TOP_SPARES_REPORT_DIR)/power_sources.toml"; fi

# Picture of the routed top
.PHONY: top-spares-routed-image
top-spares-routed-image: doc/images/oct_top_spares_routed.png

doc/images/oct_top_spares_routed.png: $(TOP_SPARES_LAYOUT_DIR)/eco.def flow/oct_top/image.tcl
	@mkdir -p $(TOP_SPARES_LOG_DIR)
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_SPARES_LAYOUT_DIR)/eco.def TOP_IMAGE=$(TOP_SPARES_REPORT_DIR)/route_full.png \
	  SLICE_LEF=$(TOP_SPARES_SLICE_LEF) openroad -no_splash -no_init -threads 4 -exit flow/oct_top/image.tcl \
	  > $(TOP_SPARES_LOG_DIR)/image.log 2>&1 || { tail -20 $(TOP_SPARES_LOG_DIR)/image.log; exit 1; }
	convert $(TOP_SPARES_REPORT_DIR)/route_full.png -resize 800x -set comment 'Generated by flow/oct_top/image.tcl' $@
