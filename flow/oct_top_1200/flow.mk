# Release 2.0 top at 1.2 GHz: synthesis, floorplan to routing, the ECO round and the GDS
TOP1200_FLOW_DIR   := flow/oct_top_1200
TOP1200_BUILD      := build/oct_top_1200
TOP1200_SYNTH      := $(TOP1200_BUILD)/synth
TOP1200_LAYOUT_DIR := $(TOP1200_BUILD)/layout
TOP1200_REPORT_DIR := $(TOP1200_BUILD)/reports
TOP1200_LOG_DIR    := $(TOP1200_BUILD)/logs
TOP1200_SDC        := constraints/oct_top_1200/func.sdc

# Slice views
# The layout reads the views, GDS and chain report of the slice build named here. The 1.2 slice
# (build/eco/oct_slice) has the same pins and outline and can stand in for a trial.
TOP1200_SLICE_BUILD ?= build/oct_slice_1200
TOP1200_SLICE_LEF    = $(TOP1200_SLICE_BUILD)/views/oct_slice.lef
TOP1200_SLICE_LIBS   = $(foreach corner,ss tt ff,$(TOP1200_SLICE_BUILD)/views/oct_slice_$(corner).lib)
TOP1200_SLICE_GDS    = $(TOP1200_SLICE_BUILD)/final/oct_slice.gds
TOP1200_SLICE_CHAINS = $(TOP1200_SLICE_BUILD)/layout/scan_chains.txt

# Synthesis
# The 1.2 sources at 833 ps in RVT cells alone, reading the 2.0 slice's synthesized view. Repair in the
# layout may swap cells to LVT and SLVT.
TOP1200_SYNTH_LIBS  = $(foreach library,$(SLOW_LIBRARIES),$(if $(findstring _LVT_,$(library)),,$(library)))
TOP1200_SLICE_VIEW  = $(SLICE1200_SYNTH)/oct_slice_SS.lib

.PHONY: synth-oct_top_1200
synth-oct_top_1200: $(TOP1200_SYNTH)/oct_top.v

$(TOP1200_SYNTH)/oct_top.sum: $(ECO2_TOP_SOURCES) $(TOP1200_SLICE_VIEW) $(TOP1200_SDC) $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(TOP1200_SYNTH)/oct_top.v: $(TOP1200_SYNTH)/oct_top.sum
	rm -rf $(TOP1200_SYNTH)/stages
	SYNTH_TOP=oct_top SYNTH_OUT=$(TOP1200_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP1200_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP1200_SLICE_VIEW)" \
	SYNTH_BLACKBOXES=oct_slice SYNTH_SOURCES="$(ECO2_TOP_SOURCES)" SYNTH_SDC=$(TOP1200_SDC) \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(TOP1200_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP1200_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(TOP1200_SYNTH)/synth.log
	cat $(TOP1200_SYNTH)/summary.rpt

# Layout
# The stages run the top scripts of flow/oct_top, which read this folder's settings through TOP_FLOW_DIR.
# The floorplan and the scan stitch are this release's own.
TOP1200_NETLIST ?= $(TOP1200_SYNTH)/oct_top.v
TOP1200_INPUTS   = flow/oct_top/setup.tcl $(TOP1200_FLOW_DIR)/settings.tcl flow/oct_top/figures.tcl \
                   flow/common/flow.tcl flow/common/checks.tcl tools/hooks/constraints.tcl \
                   $(wildcard tools/hooks/oct_top_*.tcl) $(TOP1200_NETLIST) $(TOP1200_SDC) $(TOP1200_SLICE_LEF) \
                   $(TOP1200_SLICE_LIBS)
TOP1200_ENV      = FLOW_COMMON=flow/common FLOW_HOOKS=tools/hooks TOP_FLOW_DIR=$(TOP1200_FLOW_DIR) \
                   TOP_LAYOUT_DIR=$(TOP1200_LAYOUT_DIR) TOP_REPORT_DIR=$(TOP1200_REPORT_DIR) TOP_NETLIST=$(TOP1200_NETLIST) \
                   TOP_SDC=$(TOP1200_SDC) SLICE_LEF=$(TOP1200_SLICE_LEF) SLICE_LIB=$(word 1,$(TOP1200_SLICE_LIBS)) \
                   SLICE_LIB_TT=$(word 2,$(TOP1200_SLICE_LIBS)) SLICE_LIB_FF=$(word 3,$(TOP1200_SLICE_LIBS)) \
                   SLICE_CHAINS=$(TOP1200_SLICE_CHAINS)

.PHONY: top1200-floorplan top1200-pdn top1200-scan top1200-place top1200-clock top1200-repair top1200-global-route \
  top1200-route top1200-eco top1200-final top1200-gds
top1200-floorplan: $(TOP1200_LAYOUT_DIR)/floorplan.odb
top1200-pdn: $(TOP1200_LAYOUT_DIR)/pdn.odb
top1200-scan: $(TOP1200_LAYOUT_DIR)/scan.odb
top1200-place: $(TOP1200_LAYOUT_DIR)/place.odb
top1200-clock: $(TOP1200_LAYOUT_DIR)/clock.odb
top1200-repair: $(TOP1200_LAYOUT_DIR)/repair.odb
top1200-global-route: $(TOP1200_LAYOUT_DIR)/global_route.odb
top1200-route: $(TOP1200_LAYOUT_DIR)/route.odb
top1200-eco: $(TOP1200_LAYOUT_DIR)/eco.odb
top1200-final: $(TOP1200_REPORT_DIR)/final.txt
top1200-gds: $(TOP1200_BUILD)/final/oct_top.gds

# Every layout run takes six threads, so that it repeats.
$(TOP1200_LAYOUT_DIR)/%.odb $(TOP1200_REPORT_DIR)/final.txt: override THREADS := 6

# Stages
# Each stage has a checksum stamp of its script and inputs, and runs again only when one of them
# changes. A failed stage removes its database, so that the next run does not take it as up to date.
# Arguments: prefix of the release's make variables, stage, script, database in, other inputs. A stage
# reads the database that it is given, so a later release can put a stage of its own between two.
define top_release_stage
$($(1)_LAYOUT_DIR)/$(2).sum: $(3) $(4) $(5) $($(1)_INPUTS) FORCE
	@mkdir -p $$(@D)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$($(1)_LAYOUT_DIR)/$(2).odb: $($(1)_LAYOUT_DIR)/$(2).sum
	@mkdir -p $($(1)_LOG_DIR)
	$$($(1)_ENV) TOP_DB_IN=$(4) $$(PNR_RUN) $(3) > $($(1)_LOG_DIR)/$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $($(1)_LOG_DIR)/$(2).log; exit 1; }
endef

$(eval $(call top_release_stage,TOP1200,floorplan,$(TOP1200_FLOW_DIR)/floorplan.tcl,,flow/oct_top/floorplan.tcl))
$(eval $(call top_release_stage,TOP1200,pdn,flow/oct_top/pdn.tcl,$(TOP1200_LAYOUT_DIR)/floorplan.odb))
$(eval $(call top_release_stage,TOP1200,scan,flow/oct_top/scan.tcl,$(TOP1200_LAYOUT_DIR)/pdn.odb,\
  flow/oct_top/scan_swap.tcl $(TOP1200_FLOW_DIR)/scan_stitch.tcl $(TOP1200_SLICE_CHAINS)))
$(eval $(call top_release_stage,TOP1200,place,flow/oct_top/place.tcl,$(TOP1200_LAYOUT_DIR)/scan.odb,\
  flow/oct_top/pin_buffers.tcl))
$(eval $(call top_release_stage,TOP1200,clock,flow/oct_top/clock.tcl,$(TOP1200_LAYOUT_DIR)/place.odb))
$(eval $(call top_release_stage,TOP1200,repair,flow/oct_top/repair.tcl,$(TOP1200_LAYOUT_DIR)/clock.odb))
$(eval $(call top_release_stage,TOP1200,global_route,flow/oct_top/global_route.tcl,$(TOP1200_LAYOUT_DIR)/repair.odb))
$(eval $(call top_release_stage,TOP1200,route,flow/oct_top/route.tcl,$(TOP1200_LAYOUT_DIR)/global_route.odb))
$(eval $(call top_release_stage,TOP1200,eco,flow/oct_top/eco.tcl,$(TOP1200_LAYOUT_DIR)/route.odb,\
  flow/oct_top/pin_buffers.tcl))

$(TOP1200_LAYOUT_DIR)/final.sum: flow/oct_top/final.tcl $(TOP1200_LAYOUT_DIR)/eco.odb $(TOP1200_INPUTS) FORCE
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP1200_REPORT_DIR)/final.txt: $(TOP1200_LAYOUT_DIR)/final.sum
	$(TOP1200_ENV) TOP_DB_IN=$(TOP1200_LAYOUT_DIR)/eco.odb $(PNR_RUN) flow/oct_top/final.tcl \
	  > $(TOP1200_LOG_DIR)/final.log 2>&1 || { rm -f $@; tail -20 $(TOP1200_LOG_DIR)/final.log; exit 1; }

# GDS
# KLayout streams the final DEF with the cells' layouts and the slice's own GDS. The register files
# inside the slice have no layout in the kit and stay empty cells.
TOP1200_LEFS     = $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(TOP1200_SLICE_LEF)
TOP1200_CELL_GDS = $(filter-out $(SLICE_GDS),$(TOP_CELL_GDS)) $(TOP1200_SLICE_GDS)

$(TOP1200_BUILD)/final/gds.sum: flow/common/stream_gds.py $(TOP1200_LAYOUT_DIR)/eco.odb $(TOP1200_SLICE_LEF) \
  $(TOP1200_SLICE_GDS) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP1200_BUILD)/final/oct_top.gds: $(TOP1200_BUILD)/final/gds.sum
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(TOP1200_LAYOUT_DIR)/eco.def -rd gds_file=$@ \
	  -rd lefs="$(TOP1200_LEFS)" -rd cell_gds="$(TOP1200_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(TOP1200_LOG_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP1200_LOG_DIR)/gds.log; exit 1; }
	tail -3 $(TOP1200_LOG_DIR)/gds.log

# Bump feed points
# The 2.0 grid stage writes them, and the 2.0 top's sign-off configuration reads this copy. The M9
# straps are those of 1.x, so the points are too, but the file is written from the 2.0 grid.
TOP1200_BUMPS := signoff/oct_top_1200_bumps.toml

.PHONY: top1200-bumps
top1200-bumps: $(TOP1200_BUMPS)

$(TOP1200_BUMPS): $(TOP1200_LAYOUT_DIR)/pdn.odb FORCE
	@grep -q '^sources.VDD = ' $(TOP1200_REPORT_DIR)/power_sources.toml \
	  && grep -q '^sources.VSS = ' $(TOP1200_REPORT_DIR)/power_sources.toml \
	  || { echo "no VDD and VSS feed points in $(TOP1200_REPORT_DIR)/power_sources.toml"; exit 1; }
	@{ echo "# Bump feed points of the 2.0 top's M8 and M9 mesh, written by flow/oct_top/pdn.tcl into"; \
	  echo "# $(TOP1200_REPORT_DIR)/power_sources.toml and copied here by make top1200-bumps."; \
	  echo "[power]"; cat $(TOP1200_REPORT_DIR)/power_sources.toml; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "$@ matches the layout"; \
	  else mv $@.new $@; echo "$@ rewritten from $(TOP1200_REPORT_DIR)/power_sources.toml"; fi

# Scan shift
# The project's shift simulation runs through all 36 chains of the routed top and the slice's netlist,
# and holds chains 0 to 34, which shift on core_clk, within 10% of their mean. It must fail on release
# 1.2, whose three top chains are over four times as long as the slice chains.
TOP1200_SCAN_TOP_NET   ?= $(firstword $(wildcard $(TOP1200_LAYOUT_DIR)/eco.v) $(TOP1200_LAYOUT_DIR)/route.v)
TOP1200_SCAN_SLICE_NET ?= $(TOP1200_SLICE_BUILD)/final/oct_slice.v
TOP1200_SCAN_BALANCE    = --balance 10 --balanced 0-34
TOP1200_SLICE_OFFSETS   = 0,4,8,12,16,20,24,28

.PHONY: top1200-scan-shift top1200-scan-shift-fault
top1200-scan-shift: override THREADS := $(CHECK_THREADS)
top1200-scan-shift: $(CHECKS_BUILD)/cells/cells.v
	python3 checks/scan_shift.py --top oct_top --netlist $(TOP1200_SCAN_TOP_NET) --netlist $(TOP1200_SCAN_SLICE_NET) \
	  $(SCAN_MODELS) --report $(TOP1200_SLICE_CHAINS)@$(TOP1200_SLICE_OFFSETS) --report $(TOP1200_LAYOUT_DIR)/scan_chains.txt \
	  $(TOP1200_SCAN_BALANCE) --build $(TOP1200_BUILD)/checks/scan --threads $(CHECK_THREADS)

top1200-scan-shift-fault: $(CHECKS_BUILD)/cells/cells.v
	@mkdir -p $(TOP1200_BUILD)/checks
	@python3 checks/scan_shift.py --top oct_top --netlist $(ECO2_TOP_FINAL)/oct_top.v --netlist $(ECO_SLICE_FINAL)/oct_slice.v \
	  $(SCAN_MODELS) --report $(ECO_SLICE_LAYOUT)/scan_chains.txt@$(TOP1200_SLICE_OFFSETS) \
	  --report $(ECO2_TOP_FINAL)/scan_chains.txt $(TOP1200_SCAN_BALANCE) --build $(TOP1200_BUILD)/checks/scan_fault \
	  --threads $(CHECK_THREADS) > $(TOP1200_BUILD)/checks/scan_fault.log 2>&1; status=$$?; \
	  line=$$(grep -m1 '^FAIL balance' $(TOP1200_BUILD)/checks/scan_fault.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected release 1.2: $$line"; \
	  else echo "NOT REJECTED release 1.2 (exit $$status), see $(TOP1200_BUILD)/checks/scan_fault.log"; exit 1; fi

# Chain balance across the levels
# The floorplan and scan check of the placed slice, given the 2.0 top's chain report, also holds port
# chains 0 to 34 within 10% of their mean, each slice chain with its top part. It must fail with the
# chain report of the 1.2 top, which leaves the slice chains as they are. Both read the files and build
# nothing: the top's report comes from make top1200-scan.
TOP1200_CHAIN_CHECK = CHECK_TOP_CHAINS=$(TOP1200_LAYOUT_DIR)/scan_chains.txt CHECK_BLOCK_COPIES=8 \
                      CHECK_BALANCED_CHAINS=0-34
TOP1200_SLICE_PLACED = $(TOP1200_SLICE_BUILD)/layout/place.def

.PHONY: top1200-chain-check top1200-chain-check-fault
top1200-chain-check:
	@for file in $(TOP1200_SLICE_PLACED) $(TOP1200_LAYOUT_DIR)/scan_chains.txt; do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	@mkdir -p $(TOP1200_LOG_DIR)
	$(TOP1200_CHAIN_CHECK) CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(TOP1200_SLICE_PLACED) \
	  CHECK_SETTINGS=$(TOP1200_SLICE_BUILD)/reports/place_settings.txt \
	  openroad -no_splash -no_init -threads 4 -exit checks/floorplan_check.tcl 2>&1 | tee $(TOP1200_LOG_DIR)/chain_check.log; \
	  test $${PIPESTATUS[0]} -eq 0

top1200-chain-check-fault:
	@test -f $(TOP1200_SLICE_PLACED) || { echo "not run: $(TOP1200_SLICE_PLACED) is missing"; exit 1; }
	@mkdir -p $(TOP1200_LOG_DIR)
	@$(TOP1200_CHAIN_CHECK) CHECK_TOP_CHAINS=$(ECO2_TOP_FINAL)/scan_chains.txt CHECK_LEFS="$(SLICE_LEFS)" \
	  CHECK_DEF=$(TOP1200_SLICE_PLACED) CHECK_SETTINGS=$(TOP1200_SLICE_BUILD)/reports/place_settings.txt \
	  openroad -no_splash -no_init -threads 4 -exit checks/floorplan_check.tcl > $(TOP1200_LOG_DIR)/chain_check_fault.log 2>&1; \
	  status=$$?; line=$$(grep -m1 '^FAIL scan_balance' $(TOP1200_LOG_DIR)/chain_check_fault.log | cut -c1-160); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected the 1.2 chains: $$line"; \
	  else echo "NOT REJECTED the 1.2 chains (exit $$status), see $(TOP1200_LOG_DIR)/chain_check_fault.log"; exit 1; fi

# Project checks on both 2.0 levels
# The routed slice and top, with their constraints and clock period, in a folder of their own
TOP1200_CHECKS = check-slvt check-hold-buffers check-utilization check-flat-timing check-clock-tree check-idle-power

.PHONY: top1200-checks
top1200-checks:
	$(MAKE) --no-print-directory -k $(TOP1200_CHECKS) $(CHECK_VARS_1200) CHECKS_BUILD=$(TOP1200_BUILD)/checks

# Picture of the routed top
.PHONY: top1200-routed-image
top1200-routed-image: doc/images/oct_top_1200_routed.png

doc/images/oct_top_1200_routed.png: $(TOP1200_LAYOUT_DIR)/eco.def flow/oct_top/image.tcl
	@mkdir -p $(TOP1200_LOG_DIR)
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP1200_LAYOUT_DIR)/eco.def TOP_IMAGE=$(TOP1200_REPORT_DIR)/route_full.png \
	  SLICE_LEF=$(TOP1200_SLICE_LEF) openroad -no_splash -no_init -threads 4 -exit flow/oct_top/image.tcl \
	  > $(TOP1200_LOG_DIR)/image.log 2>&1 || { tail -20 $(TOP1200_LOG_DIR)/image.log; exit 1; }
	convert $(TOP1200_REPORT_DIR)/route_full.png -resize 800x -set comment 'Generated by flow/oct_top/image.tcl' $@
