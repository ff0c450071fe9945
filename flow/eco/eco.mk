# Release 1.1: the drop-flag ECO on the routed layouts of release 1.0
ECO_BUILD   := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
# RTL patches first, then the bench patches
ECO_PATCHES := $(sort $(wildcard eco/*_rtl.patch)) $(sort $(filter-out %_rtl.patch,$(wildcard eco/*.patch)))

.PHONY: eco-sources

# Patched sources
# The patches apply to a copy of rtl/ and tb/, so that the 1.0 sources and everything built from them stay as
# they are. The copy is made again whenever a patch or a source changes.
eco-sources: $(ECO_SOURCES)/patches.sum

# Each make compares through a stamp file of its own, because CI runs makes side by side.
$(ECO_SOURCES)/patches.sum: $(ECO_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb && cp -r rtl tb $(ECO_SOURCES)/ && \
	  for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done && \
	  mv $$new $@; fi

# Synthesis of the patched slice
# The same script and settings as release 1.0, on the patched copy. Its netlist is where the ECO takes the
# changed registers' logic from.
ECO_SLICE_SOURCES = $(patsubst %,$(ECO_SOURCES)/%,$(SLICE_SOURCES))
ECO_SLICE_SYNTH  := $(ECO_BUILD)/oct_slice/synth

.PHONY: eco-synth
eco-synth: $(ECO_SLICE_SYNTH)/oct_slice.v

# Only the slice's patched sources count, so that a bench patch leaves synthesis as it is.
$(ECO_SLICE_SOURCES): $(ECO_SOURCES)/patches.sum ;

$(ECO_SLICE_SYNTH)/oct_slice.sum: $(ECO_SLICE_SOURCES) constraints/oct_slice/func.sdc $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(ECO_SLICE_SYNTH)/oct_slice.v: $(ECO_SLICE_SYNTH)/oct_slice.sum
	rm -rf $(ECO_SLICE_SYNTH)/stages
	SYNTH_TOP=oct_slice SYNTH_OUT=$(ECO_SLICE_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBRARIES)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBRARIES)" \
	SYNTH_BLACKBOXES="" SYNTH_SOURCES="$(ECO_SLICE_SOURCES)" SYNTH_SDC=constraints/oct_slice/func.sdc \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(ECO_SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SLICE_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(ECO_SLICE_SYNTH)/synth.log
	cat $(ECO_SLICE_SYNTH)/summary.rpt

# Synthesis of the patched top
# The same script, settings and estimated slice view as the 1.0 top, on the patched copy.
ECO_TOP_SOURCES = $(patsubst %,$(ECO_SOURCES)/%,$(TOP_SOURCES) $(SLICE_DECLARATION))
ECO_TOP_SYNTH  := $(ECO_BUILD)/oct_top/synth

.PHONY: eco-top-synth
eco-top-synth: $(ECO_TOP_SYNTH)/oct_top.v

$(filter-out $(ECO_SLICE_SOURCES),$(ECO_TOP_SOURCES)): $(ECO_SOURCES)/patches.sum ;

$(ECO_TOP_SYNTH)/oct_top.sum: $(ECO_TOP_SOURCES) $(SLICE_SYNTH)/oct_slice_SS.lib constraints/oct_top/func.sdc \
  $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(ECO_TOP_SYNTH)/oct_top.v: $(ECO_TOP_SYNTH)/oct_top.sum
	rm -rf $(ECO_TOP_SYNTH)/stages
	SYNTH_TOP=oct_top SYNTH_OUT=$(ECO_TOP_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBRARIES)" SYNTH_MACRO_LIBS="$(SLICE_SYNTH)/oct_slice_SS.lib" \
	SYNTH_BLACKBOXES=oct_slice SYNTH_SOURCES="$(ECO_TOP_SOURCES)" SYNTH_SDC=constraints/oct_top/func.sdc \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(ECO_TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_TOP_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(ECO_TOP_SYNTH)/synth.log
	cat $(ECO_TOP_SYNTH)/summary.rpt

# Functional patch
# The changed registers and their cones, from the 1.0 netlist and the patched one
ECO_SLICE        := $(ECO_BUILD)/oct_slice
ECO_SLICE_LAYOUT := $(ECO_SLICE)/layout
ECO_SLICE_REPORT := $(ECO_SLICE)/reports
ECO_SLICE_FINAL  := $(ECO_SLICE)/final
ECO_SLICE_VIEWS  := $(ECO_SLICE)/views
ECO_SLICE_LOGS   := $(ECO_SLICE)/logs
ECO_LIBRARIES     = $(call asap7_libraries,SS)
ECO_LEFS          = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: eco-patch eco-slice eco-slice-final eco-slice-gds eco-slice-views eco-top-gds eco-layouts

eco-patch: $(ECO_SLICE)/patch.txt

$(ECO_SLICE)/patch.sum: flow/eco/cone_patch.py $(SLICE_SYNTH)/oct_slice.v $(ECO_SLICE_SYNTH)/oct_slice.v FORCE
	$(synth_stamp)

$(ECO_SLICE)/patch.txt: $(ECO_SLICE)/patch.sum
	@mkdir -p $(ECO_SLICE_REPORT)
	python3 flow/eco/cone_patch.py --old $(SLICE_SYNTH)/oct_slice.v --new $(ECO_SLICE_SYNTH)/oct_slice.v \
	  --module oct_slice --lefs $(ECO_LEFS) --libs $(ECO_LIBRARIES) --prefix eco_drop_ \
	  --out $@ --report $(ECO_SLICE_REPORT)/patch.rpt

# The top's patch, with the slices taken as hardened blocks
ECO_TOP_PATCH   := $(ECO_BUILD)/oct_top/patch.txt
ECO_TOP_REPORT  := $(ECO_BUILD)/oct_top/reports
ECO_TOP_LEFS     = $(ECO_LEFS) $(SLICE_LEF)

.PHONY: eco-top-patch
eco-top-patch: $(ECO_TOP_PATCH)

$(ECO_BUILD)/oct_top/patch.sum: flow/eco/cone_patch.py $(TOP_SYNTH)/oct_top.v $(ECO_TOP_SYNTH)/oct_top.v FORCE
	$(synth_stamp)

$(ECO_TOP_PATCH): $(ECO_BUILD)/oct_top/patch.sum
	@mkdir -p $(ECO_TOP_REPORT)
	python3 flow/eco/cone_patch.py --old $(TOP_SYNTH)/oct_top.v --new $(ECO_TOP_SYNTH)/oct_top.v \
	  --module oct_top --lefs $(ECO_TOP_LEFS) --libs $(ECO_LIBRARIES) --blocks oct_slice --prefix eco_merge_ \
	  --out $@ --report $(ECO_TOP_REPORT)/patch.rpt

# Layout
# The ECO starts from the routed 1.0 slice that make builds, and runs at the slice's pinned thread count.
ECO_SLICE_ENV = FLOW_COMMON=flow/common FLOW_DIR=$(SLICE_FLOW_DIR) FLOW_HOOKS=tools/hooks \
                SLICE_LAYOUT_DIR=$(ECO_SLICE_LAYOUT) SLICE_REPORT_DIR=$(ECO_SLICE_REPORT) \
                SLICE_NETLIST=$(ECO_SLICE_SYNTH)/oct_slice.v SLICE_SDC=$(SLICE_SDC)

define eco_slice_run
	@mkdir -p $(ECO_SLICE_LOGS)
	$(ECO_SLICE_ENV) $(2) $(PNR_RUN) $(1) > $(ECO_SLICE_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(ECO_SLICE_LOGS)/$(3).log; exit 1; }
endef

$(ECO_SLICE_LAYOUT)/%.odb $(ECO_SLICE_FINAL)/% $(ECO_SLICE_VIEWS)/%: override THREADS := 6

eco-slice: $(ECO_SLICE_LAYOUT)/route.odb
eco-slice-final: $(ECO_SLICE_FINAL)/oct_slice.odb
eco-slice-gds: $(ECO_SLICE_FINAL)/oct_slice.gds
eco-slice-views: $(ECO_SLICE_VIEWS)/oct_slice.lef $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/oct_slice_$(corner).lib)

$(ECO_SLICE_LAYOUT)/route.sum: flow/eco/slice_eco.tcl $(ECO_SLICE)/patch.txt $(SLICE_FINAL_DIR)/oct_slice.odb \
  $(SLICE_LAYOUT_DIR)/scan_chains.txt $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(ECO_SLICE_LAYOUT)/route.odb: $(ECO_SLICE_LAYOUT)/route.sum
	$(call eco_slice_run,flow/eco/slice_eco.tcl,SLICE_DB_IN=$(SLICE_FINAL_DIR)/oct_slice.odb SLICE_CORNERS="SS FF" \
	  ECO_LAYOUT_DIR=$(ECO_SLICE_LAYOUT) ECO_REPORT_DIR=$(ECO_SLICE_REPORT) ECO_PATCH=$(ECO_SLICE)/patch.txt \
	  ECO_CHAINS_IN=$(SLICE_LAYOUT_DIR)/scan_chains.txt,eco)
	grep -E '^(patch|swept|took out|.* goes on chain|[0-9]+ nets to route)' $(ECO_SLICE_LOGS)/eco.log

$(ECO_SLICE_LAYOUT)/scan_chains.txt: $(ECO_SLICE_LAYOUT)/route.odb

# Final database, netlist and parasitics, by the 1.0 slice's final stage
$(ECO_SLICE_FINAL)/final.sum: $(SLICE_FLOW_DIR)/final.tcl $(ECO_SLICE_LAYOUT)/route.odb $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(ECO_SLICE_FINAL)/oct_slice.odb: $(ECO_SLICE_FINAL)/final.sum
	$(call eco_slice_run,$(SLICE_FLOW_DIR)/final.tcl,SLICE_DB_IN=$(ECO_SLICE_LAYOUT)/route.odb \
	  SLICE_FINAL_DIR=$(ECO_SLICE_FINAL) SLICE_CORNERS="SS TT FF",final)

$(ECO_SLICE_FINAL)/oct_slice.def $(ECO_SLICE_FINAL)/oct_slice.v $(ECO_SLICE_FINAL)/oct_slice.spef: $(ECO_SLICE_FINAL)/oct_slice.odb

# GDS
$(ECO_SLICE_FINAL)/gds.sum: flow/common/stream_gds.py $(ECO_SLICE_FINAL)/oct_slice.def FORCE
	$(slice_stamp)

$(ECO_SLICE_FINAL)/oct_slice.gds: $(ECO_SLICE_FINAL)/gds.sum
	@mkdir -p $(ECO_SLICE_LOGS)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(ECO_SLICE_FINAL)/oct_slice.def -rd gds_file=$@ \
	  -rd lefs="$(SLICE_LEFS)" -rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(ECO_SLICE_LOGS)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_SLICE_LOGS)/gds.log; exit 1; }
	tail -3 $(ECO_SLICE_LOGS)/gds.log

# Views for the top, one corner a session as in 1.0
ECO_VIEW_INPUTS = SLICE_DB_IN=$(ECO_SLICE_FINAL)/oct_slice.odb SLICE_SPEF=$(ECO_SLICE_FINAL)/oct_slice.spef \
                  SLICE_VIEW_DIR=$(ECO_SLICE_VIEWS)

$(ECO_SLICE_VIEWS)/views.sum: $(SLICE_FLOW_DIR)/views.tcl $(ECO_SLICE_FINAL)/oct_slice.odb $(ECO_SLICE_FINAL)/oct_slice.spef \
  $(SLICE_SCRIPTS) $(SLICE_SDC) FORCE
	$(slice_stamp)

$(ECO_SLICE_VIEWS)/oct_slice.lef: $(ECO_SLICE_VIEWS)/views.sum
	$(call eco_slice_run,$(SLICE_FLOW_DIR)/views.tcl,$(ECO_VIEW_INPUTS) SLICE_CORNER=SS,views_ss)

$(ECO_SLICE_VIEWS)/oct_slice_ss.lib: $(ECO_SLICE_VIEWS)/oct_slice.lef

$(ECO_SLICE_VIEWS)/oct_slice_tt.lib: $(ECO_SLICE_VIEWS)/views.sum
	$(call eco_slice_run,$(SLICE_FLOW_DIR)/views.tcl,$(ECO_VIEW_INPUTS) SLICE_CORNER=TT,views_tt)

$(ECO_SLICE_VIEWS)/oct_slice_ff.lib: $(ECO_SLICE_VIEWS)/views.sum
	$(call eco_slice_run,$(SLICE_FLOW_DIR)/views.tcl,$(ECO_VIEW_INPUTS) SLICE_CORNER=FF,views_ff)

# Top GDS
# The ECO's top DEF, merged with the ECO's slice
ECO_TOP_FINAL := $(ECO_BUILD)/oct_top/final

$(ECO_TOP_FINAL)/gds.sum: flow/common/stream_gds.py $(ECO_TOP_FINAL)/oct_top.def $(ECO_SLICE_VIEWS)/oct_slice.lef \
  $(ECO_SLICE_FINAL)/oct_slice.gds FORCE
	$(top_stamp)

eco-top-gds: $(ECO_TOP_FINAL)/oct_top.gds

$(ECO_TOP_FINAL)/oct_top.gds: $(ECO_TOP_FINAL)/gds.sum
	@mkdir -p $(ECO_BUILD)/oct_top/logs
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(ECO_TOP_FINAL)/oct_top.def -rd gds_file=$@ \
	  -rd lefs="$(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(ECO_SLICE_VIEWS)/oct_slice.lef" \
	  -rd cell_gds="$(filter-out $(SLICE_GDS),$(TOP_CELL_GDS)) $(ECO_SLICE_FINAL)/oct_slice.gds" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(ECO_BUILD)/oct_top/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_BUILD)/oct_top/logs/gds.log; exit 1; }
	tail -3 $(ECO_BUILD)/oct_top/logs/gds.log

eco-layouts: eco-slice-gds eco-slice-views eco-top-gds

# Slice abstract
# The ECO must leave the slice's pins and obstructions as they were, so its LEF must equal that of 1.0.
ECO_LEF_CASE := $(ECO_BUILD)/cases/oct_slice_pin_moved.lef

.PHONY: eco-lef-check eco-lef-check-fault
define lef_compare
if cmp -s $(SLICE_VIEW_DIR)/oct_slice.lef $(1); then \
	  echo "PASS slice LEF: $(1) equals $(SLICE_VIEW_DIR)/oct_slice.lef ($$(grep -c '^  PIN ' $(1)) pins)"; \
	else echo "FAIL slice LEF: $(1) differs from $(SLICE_VIEW_DIR)/oct_slice.lef"; \
	  diff $(SLICE_VIEW_DIR)/oct_slice.lef $(1) | head -20; exit 1; fi
endef

eco-lef-check: $(ECO_SLICE_VIEWS)/oct_slice.lef $(SLICE_VIEW_DIR)/oct_slice.lef
	@$(call lef_compare,$(ECO_SLICE_VIEWS)/oct_slice.lef)

# The same comparison must reject a copy with one pin rectangle moved by one grid step.
eco-lef-check-fault: $(SLICE_VIEW_DIR)/oct_slice.lef
	@mkdir -p $(dir $(ECO_LEF_CASE))
	python3 tests/cases/lef_move_pin.py $< $(ECO_LEF_CASE)
	@if ( $(call lef_compare,$(ECO_LEF_CASE)) ); then echo "NOT REJECTED: the LEF check passed a moved pin"; exit 1; \
	  else echo "the LEF check rejected the moved pin"; fi

# Top
# The 1.0 top with a buffer at each descriptor input pin, and the ECO's slice views
ECO_TOP_ENV = FLOW_COMMON=flow/common FLOW_HOOKS=tools/hooks TOP_FLOW_DIR=$(TOP_FLOW_DIR) \
              TOP_LAYOUT_DIR=$(ECO_TOP_FINAL) TOP_REPORT_DIR=$(ECO_BUILD)/oct_top/reports TOP_NETLIST=$(TOP_NETLIST) \
              TOP_SDC=$(TOP_SDC) SLICE_LEF=$(ECO_SLICE_VIEWS)/oct_slice.lef SLICE_LIB=$(ECO_SLICE_VIEWS)/oct_slice_ss.lib \
              SLICE_LIB_FF=$(ECO_SLICE_VIEWS)/oct_slice_ff.lib TOP_DB_IN=$(TOP_LAYOUT_DIR)/eco.odb \
              TOP_SPEF_IN=$(TOP_LAYOUT_DIR)/eco.spef ECO_PATCH=$(ECO_TOP_PATCH) \
              ECO_CHAINS_IN=$(TOP_LAYOUT_DIR)/scan_chains.txt

.PHONY: eco-top
eco-top: $(ECO_TOP_FINAL)/oct_top.odb

$(ECO_TOP_FINAL)/oct_top.odb: override THREADS := 6

$(ECO_TOP_FINAL)/top.sum: flow/eco/top_eco.tcl flow/eco/patch.tcl $(ECO_TOP_PATCH) $(TOP_LAYOUT_DIR)/scan_chains.txt \
  $(TOP_LAYOUT_DIR)/eco.odb $(TOP_LAYOUT_DIR)/eco.spef $(TOP_FLOW_DIR)/setup.tcl \
  $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/figures.tcl flow/common/flow.tcl flow/common/checks.tcl \
  $(wildcard tools/hooks/*.tcl) $(TOP_SDC) $(ECO_SLICE_VIEWS)/oct_slice_ss.lib \
  $(ECO_SLICE_VIEWS)/oct_slice_ff.lib FORCE
	$(top_stamp)

$(ECO_TOP_FINAL)/oct_top.odb: $(ECO_TOP_FINAL)/top.sum
	@mkdir -p $(ECO_BUILD)/oct_top/logs
	$(ECO_TOP_ENV) $(PNR_RUN) flow/eco/top_eco.tcl > $(ECO_BUILD)/oct_top/logs/top.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/oct_top/logs/top.log; exit 1; }
	cat $(ECO_BUILD)/oct_top/reports/eco.txt

$(ECO_TOP_FINAL)/oct_top.def $(ECO_TOP_FINAL)/oct_top.v $(ECO_TOP_FINAL)/oct_top.spef \
  $(ECO_TOP_FINAL)/scan_chains.txt: $(ECO_TOP_FINAL)/oct_top.odb

# Frozen tables
# The committed tables must list what the ECOs changed. A difference rewrites them and fails, so that the new
# tables are seen and committed.
.PHONY: eco-frozen-tables
define frozen_table
	@python3 flow/eco/frozen_table.py --level $(1) --changes $(2) --start $(3) $(4) --out $(ECO_BUILD)/$(notdir $(5))
	@if cmp -s $(ECO_BUILD)/$(notdir $(5)) $(5); then echo "$(5) matches the ECO"; \
	else cp $(ECO_BUILD)/$(notdir $(5)) $(5); echo "FAIL $(5) did not match the ECO's changes and was written again"; \
	  exit 1; fi
endef

eco-frozen-tables: $(ECO_SLICE_LAYOUT)/route.odb $(ECO_TOP_FINAL)/oct_top.odb
	$(call frozen_table,slice,$(ECO_SLICE_REPORT)/eco_changes.rpt,$(SLICE_FINAL_DIR)/oct_slice.def,,signoff/oct_slice_eco_frozen.toml)
	$(call frozen_table,top,$(ECO_BUILD)/oct_top/reports/eco_changes.rpt,$(TOP_LAYOUT_DIR)/eco.def,--final $(ECO_TOP_FINAL)/oct_top.def,signoff/oct_top_eco_frozen.toml)

# Tap arrivals of the top's tree, timed with the ECO's slice views
eco-tap-check: $(ECO_TOP_FINAL)/oct_top.spef $(ECO_SLICE_VIEWS)/oct_slice_ff.lib
	@mkdir -p $(ECO_BUILD)/oct_top/reports
	CHECK_LEFS="$(TOP_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(ECO_SLICE_VIEWS)/oct_slice_ss.lib" \
	  CHECK_LIBS_FF="$(call top_libs,FF) $(ECO_SLICE_VIEWS)/oct_slice_ff.lib" CHECK_SDC=$(TOP_SDC) CHECK_LIMIT_PS=10 \
	  CHECK_DEF=$(ECO_TOP_FINAL)/oct_top.def CHECK_SPEF=$(ECO_TOP_FINAL)/oct_top.spef \
	  CHECK_REPORT=$(ECO_BUILD)/oct_top/reports/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(ECO_BUILD)/oct_top/logs/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(ECO_BUILD)/oct_top/logs/tap_check.log; exit $$status

# Inputs of the project checks and of the hand-off views for the design as it now ships
ECO_CHECK_VARS = SLICE_FINAL_DEF=$(ECO_SLICE_FINAL)/oct_slice.def SLICE_FINAL_NET=$(ECO_SLICE_FINAL)/oct_slice.v \
  SLICE_FINAL_SPEF=$(ECO_SLICE_FINAL)/oct_slice.spef SLICE_VIEW_LEF=$(ECO_SLICE_VIEWS)/oct_slice.lef \
  SLICE_VIEW_SS=$(ECO_SLICE_VIEWS)/oct_slice_ss.lib SLICE_CHAINS=$(ECO_SLICE_LAYOUT)/scan_chains.txt \
  TOP_CHAINS=$(ECO_TOP_FINAL)/scan_chains.txt \
  TOP_FINAL_DEF=$(ECO_TOP_FINAL)/oct_top.def TOP_FINAL_NET=$(ECO_TOP_FINAL)/oct_top.v TOP_FINAL_SPEF=$(ECO_TOP_FINAL)/oct_top.spef
ECO_VIEW_VARS = VIEW_DB_oct_slice=$(ECO_SLICE_FINAL)/oct_slice.odb VIEW_DEF_oct_slice=$(ECO_SLICE_FINAL)/oct_slice.def \
  VIEW_SPEF_oct_slice=$(ECO_SLICE_FINAL)/oct_slice.spef VIEW_DB_oct_top=$(ECO_TOP_FINAL)/oct_top.odb \
  VIEW_DEF_oct_top=$(ECO_TOP_FINAL)/oct_top.def VIEW_SPEF_oct_top=$(ECO_TOP_FINAL)/oct_top.spef

# Hand-off views and timing models of the design as it now ships
.PHONY: eco-views eco-timing-models
eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-timing-models:
	$(MAKE) --no-print-directory check-timing-models $(ECO_CHECK_VARS)

# Picture of the ECO's routed top, drawn by OpenROAD from the DEF
.PHONY: eco-top-image
eco-top-image: doc/images/oct_top_eco_routed.png

doc/images/oct_top_eco_routed.png: $(ECO_TOP_FINAL)/oct_top.def flow/eco/image.tcl
	@mkdir -p $(ECO_BUILD)/oct_top/logs
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO_TOP_FINAL)/oct_top.def TOP_IMAGE=$(ECO_TOP_REPORT)/route_full.png \
	  SLICE_LEF=$(ECO_SLICE_VIEWS)/oct_slice.lef openroad -no_splash -no_init -threads 4 -exit flow/eco/image.tcl \
	  > $(ECO_BUILD)/oct_top/logs/image.log 2>&1 || { tail -20 $(ECO_BUILD)/oct_top/logs/image.log; exit 1; }
	convert $(ECO_TOP_REPORT)/route_full.png -resize 800x -set comment 'Generated by flow/eco/image.tcl' $@
