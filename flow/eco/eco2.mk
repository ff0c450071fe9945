# Release 1.2: the merge's correction, a second ECO on the routed top of release 1.1
ECO2_BUILD   := build/eco2
ECO2_SOURCES := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/release_1.2/*_rtl.patch)) \
                $(sort $(filter-out %_rtl.patch,$(wildcard eco/release_1.2/*.patch)))

.PHONY: eco2-sources

# Patched sources
# The 1.2 patches apply after those of 1.1, to a copy of rtl/ and tb/ of its own.
eco2-sources: $(ECO2_SOURCES)/patches.sum

# Each make compares through a stamp file of its own, because CI runs makes side by side.
$(ECO2_SOURCES)/patches.sum: $(ECO_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(ECO2_SOURCES)/rtl $(ECO2_SOURCES)/tb && cp -r rtl tb $(ECO2_SOURCES)/ && \
	  for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do echo "applying $$patch"; \
	    patch -p1 -s -d $(ECO2_SOURCES) < $$patch || exit 1; done && \
	  mv $$new $@; fi

# Synthesis of the patched top
# The same script, settings and estimated slice view as the 1.0 and 1.1 tops
ECO2_TOP_SOURCES = $(patsubst %,$(ECO2_SOURCES)/%,$(TOP_SOURCES) $(SLICE_DECLARATION))
ECO2_TOP_SYNTH  := $(ECO2_BUILD)/oct_top/synth

.PHONY: eco2-top-synth
eco2-top-synth: $(ECO2_TOP_SYNTH)/oct_top.v

$(ECO2_TOP_SOURCES): $(ECO2_SOURCES)/patches.sum ;

$(ECO2_TOP_SYNTH)/oct_top.sum: $(ECO2_TOP_SOURCES) $(SLICE_SYNTH)/oct_slice_SS.lib constraints/oct_top/func.sdc \
  $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(ECO2_TOP_SYNTH)/oct_top.v: $(ECO2_TOP_SYNTH)/oct_top.sum
	rm -rf $(ECO2_TOP_SYNTH)/stages
	SYNTH_TOP=oct_top SYNTH_OUT=$(ECO2_TOP_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBRARIES)" SYNTH_MACRO_LIBS="$(SLICE_SYNTH)/oct_slice_SS.lib" \
	SYNTH_BLACKBOXES=oct_slice SYNTH_SOURCES="$(ECO2_TOP_SOURCES)" SYNTH_SDC=constraints/oct_top/func.sdc \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(ECO2_TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO2_TOP_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(ECO2_TOP_SYNTH)/synth.log
	cat $(ECO2_TOP_SYNTH)/summary.rpt

# Functional patch
# From the 1.1 top's netlist to the patched one, with the slices taken as hardened blocks
ECO2_TOP        := $(ECO2_BUILD)/oct_top
ECO2_TOP_PATCH  := $(ECO2_TOP)/patch.txt
ECO2_TOP_REPORT := $(ECO2_TOP)/reports

.PHONY: eco2-top-patch
eco2-top-patch: $(ECO2_TOP_PATCH)

$(ECO2_TOP)/patch.sum: flow/eco/cone_patch.py $(ECO_TOP_SYNTH)/oct_top.v $(ECO2_TOP_SYNTH)/oct_top.v FORCE
	$(synth_stamp)

$(ECO2_TOP_PATCH): $(ECO2_TOP)/patch.sum
	@mkdir -p $(ECO2_TOP_REPORT)
	python3 flow/eco/cone_patch.py --old $(ECO_TOP_SYNTH)/oct_top.v --new $(ECO2_TOP_SYNTH)/oct_top.v \
	  --module oct_top --lefs $(ECO_TOP_LEFS) --libs $(ECO_LIBRARIES) --blocks oct_slice --prefix eco_rules_ \
	  --out $@ --report $(ECO2_TOP_REPORT)/patch.rpt

# Layout
# The routed 1.1 top with the 1.1 slice's views, at the top ECO's pinned thread count
ECO2_TOP_FINAL := $(ECO2_TOP)/final
ECO2_TOP_ENV = FLOW_COMMON=flow/common FLOW_HOOKS=tools/hooks TOP_FLOW_DIR=$(TOP_FLOW_DIR) \
               TOP_LAYOUT_DIR=$(ECO2_TOP_FINAL) TOP_REPORT_DIR=$(ECO2_TOP_REPORT) TOP_NETLIST=$(TOP_NETLIST) \
               TOP_SDC=$(TOP_SDC) SLICE_LEF=$(ECO_SLICE_VIEWS)/oct_slice.lef SLICE_LIB=$(ECO_SLICE_VIEWS)/oct_slice_ss.lib \
               SLICE_LIB_FF=$(ECO_SLICE_VIEWS)/oct_slice_ff.lib TOP_DB_IN=$(ECO_TOP_FINAL)/oct_top.odb \
               TOP_SPEF_IN=$(ECO_TOP_FINAL)/oct_top.spef ECO_PATCH=$(ECO2_TOP_PATCH) \
               ECO_CHAINS_IN=$(ECO_TOP_FINAL)/scan_chains.txt

.PHONY: eco2-top eco2-top-gds
eco2-top: $(ECO2_TOP_FINAL)/oct_top.odb

$(ECO2_TOP_FINAL)/oct_top.odb: override THREADS := 6

$(ECO2_TOP_FINAL)/top.sum: flow/eco/top_eco2.tcl flow/eco/patch.tcl $(ECO2_TOP_PATCH) $(ECO_TOP_FINAL)/scan_chains.txt \
  $(ECO_TOP_FINAL)/oct_top.odb $(ECO_TOP_FINAL)/oct_top.spef $(TOP_FLOW_DIR)/setup.tcl \
  $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/figures.tcl flow/common/flow.tcl flow/common/checks.tcl \
  $(wildcard tools/hooks/*.tcl) $(TOP_SDC) $(ECO_SLICE_VIEWS)/oct_slice_ss.lib \
  $(ECO_SLICE_VIEWS)/oct_slice_ff.lib FORCE
	$(top_stamp)

$(ECO2_TOP_FINAL)/oct_top.odb: $(ECO2_TOP_FINAL)/top.sum
	@mkdir -p $(ECO2_TOP)/logs
	$(ECO2_TOP_ENV) $(PNR_RUN) flow/eco/top_eco2.tcl > $(ECO2_TOP)/logs/top.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/logs/top.log; exit 1; }
	cat $(ECO2_TOP_REPORT)/eco.txt

$(ECO2_TOP_FINAL)/oct_top.def $(ECO2_TOP_FINAL)/oct_top.v $(ECO2_TOP_FINAL)/oct_top.spef \
  $(ECO2_TOP_FINAL)/scan_chains.txt: $(ECO2_TOP_FINAL)/oct_top.odb

# Top GDS, merged with the 1.1 slice
$(ECO2_TOP_FINAL)/gds.sum: flow/common/stream_gds.py $(ECO2_TOP_FINAL)/oct_top.def $(ECO_SLICE_VIEWS)/oct_slice.lef \
  $(ECO_SLICE_FINAL)/oct_slice.gds FORCE
	$(top_stamp)

eco2-top-gds: $(ECO2_TOP_FINAL)/oct_top.gds

$(ECO2_TOP_FINAL)/oct_top.gds: $(ECO2_TOP_FINAL)/gds.sum
	@mkdir -p $(ECO2_TOP)/logs
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(ECO2_TOP_FINAL)/oct_top.def -rd gds_file=$@ \
	  -rd lefs="$(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(ECO_SLICE_VIEWS)/oct_slice.lef" \
	  -rd cell_gds="$(filter-out $(SLICE_GDS),$(TOP_CELL_GDS)) $(ECO_SLICE_FINAL)/oct_slice.gds" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(ECO2_TOP)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO2_TOP)/logs/gds.log; exit 1; }
	tail -3 $(ECO2_TOP)/logs/gds.log

# Frozen tables
# As in 1.1, a difference rewrites a committed table and fails, so that the new table is seen and committed.
.PHONY: eco2-frozen-tables
define frozen_table2
	@python3 flow/eco/frozen_table.py --level $(1) $(2) --start $(3) $(4) --target eco2-frozen-tables \
	  --out $(ECO2_BUILD)/$(notdir $(5))
	@if cmp -s $(ECO2_BUILD)/$(notdir $(5)) $(5); then echo "$(5) matches the ECO"; \
	else cp $(ECO2_BUILD)/$(notdir $(5)) $(5); echo "FAIL $(5) did not match the ECO's changes and was written again"; \
	  exit 1; fi
endef

eco2-frozen-tables: $(ECO_SLICE_LAYOUT)/route.odb $(ECO2_TOP_FINAL)/oct_top.odb
	$(call frozen_table2,slice_release,--changes $(ECO_SLICE_REPORT)/eco_changes.rpt,$(SLICE_FINAL_DIR)/oct_slice.def,,signoff/oct_slice_eco2_frozen.toml)
	$(call frozen_table2,top_merge,--changes $(ECO2_TOP_REPORT)/eco_changes.rpt,$(ECO_TOP_FINAL)/oct_top.def,--final $(ECO2_TOP_FINAL)/oct_top.def,signoff/oct_top_eco2_frozen.toml)

# Tap arrivals of the top's tree, timed with the slice views
.PHONY: eco2-tap-check
eco2-tap-check: $(ECO2_TOP_FINAL)/oct_top.spef $(ECO_SLICE_VIEWS)/oct_slice_ff.lib
	@mkdir -p $(ECO2_TOP_REPORT) $(ECO2_TOP)/logs
	CHECK_LEFS="$(TOP_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(ECO_SLICE_VIEWS)/oct_slice_ss.lib" \
	  CHECK_LIBS_FF="$(call top_libs,FF) $(ECO_SLICE_VIEWS)/oct_slice_ff.lib" CHECK_SDC=$(TOP_SDC) CHECK_LIMIT_PS=10 \
	  CHECK_DEF=$(ECO2_TOP_FINAL)/oct_top.def CHECK_SPEF=$(ECO2_TOP_FINAL)/oct_top.spef \
	  CHECK_REPORT=$(ECO2_TOP_REPORT)/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(ECO2_TOP)/logs/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(ECO2_TOP)/logs/tap_check.log; exit $$status

# Inputs of the project checks and of the hand-off views: the 1.1 slice and the 1.2 top
ECO2_CHECK_VARS = SLICE_FINAL_DEF=$(ECO_SLICE_FINAL)/oct_slice.def SLICE_FINAL_NET=$(ECO_SLICE_FINAL)/oct_slice.v \
  SLICE_FINAL_SPEF=$(ECO_SLICE_FINAL)/oct_slice.spef SLICE_VIEW_LEF=$(ECO_SLICE_VIEWS)/oct_slice.lef \
  SLICE_VIEW_SS=$(ECO_SLICE_VIEWS)/oct_slice_ss.lib SLICE_CHAINS=$(ECO_SLICE_LAYOUT)/scan_chains.txt \
  TOP_CHAINS=$(ECO2_TOP_FINAL)/scan_chains.txt \
  TOP_FINAL_DEF=$(ECO2_TOP_FINAL)/oct_top.def TOP_FINAL_NET=$(ECO2_TOP_FINAL)/oct_top.v TOP_FINAL_SPEF=$(ECO2_TOP_FINAL)/oct_top.spef
ECO2_VIEW_VARS = VIEW_DB_oct_slice=$(ECO_SLICE_FINAL)/oct_slice.odb VIEW_DEF_oct_slice=$(ECO_SLICE_FINAL)/oct_slice.def \
  VIEW_SPEF_oct_slice=$(ECO_SLICE_FINAL)/oct_slice.spef VIEW_DB_oct_top=$(ECO2_TOP_FINAL)/oct_top.odb \
  VIEW_DEF_oct_top=$(ECO2_TOP_FINAL)/oct_top.def VIEW_SPEF_oct_top=$(ECO2_TOP_FINAL)/oct_top.spef

.PHONY: eco2-views eco2-timing-models
eco2-views:
	$(MAKE) --no-print-directory views $(ECO2_VIEW_VARS)

eco2-timing-models:
	$(MAKE) --no-print-directory check-timing-models $(ECO2_CHECK_VARS)

# Picture of the routed 1.2 top
.PHONY: eco2-top-image
eco2-top-image: doc/images/oct_top_eco2_routed.png

doc/images/oct_top_eco2_routed.png: $(ECO2_TOP_FINAL)/oct_top.def flow/eco/image.tcl
	@mkdir -p $(ECO2_TOP)/logs
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO2_TOP_FINAL)/oct_top.def TOP_IMAGE=$(ECO2_TOP_REPORT)/route_full.png \
	  SLICE_LEF=$(ECO_SLICE_VIEWS)/oct_slice.lef openroad -no_splash -no_init -threads 4 -exit flow/eco/image.tcl \
	  > $(ECO2_TOP)/logs/image.log 2>&1 || { tail -20 $(ECO2_TOP)/logs/image.log; exit 1; }
	convert $(ECO2_TOP_REPORT)/route_full.png -resize 800x -set comment 'Generated by flow/eco/image.tcl' $@

# Slice kept
# 1.2 ships the routed 1.1 slice as it is: every slice file that the 1.2 configurations name must equal 1.1's.
.PHONY: eco2-slice-kept eco2-slice-kept-fault
eco2-slice-kept:
	python3 flow/eco/slice_kept.py --slice signoff/oct_slice_eco.toml signoff/oct_slice_eco2.toml \
	  --top signoff/oct_top_eco.toml signoff/oct_top_eco2.toml

# The 1.0 configurations name the 1.0 slice, so the comparison must fail
eco2-slice-kept-fault:
	@if python3 flow/eco/slice_kept.py --slice signoff/oct_slice_eco.toml signoff/oct_slice.toml \
	  --top signoff/oct_top_eco.toml signoff/oct_top.toml > build/eco2/slice_kept_fault.log 2>&1; then \
	  echo "NOT REJECTED: the 1.0 slice passed as the 1.1 slice, see build/eco2/slice_kept_fault.log"; exit 1; \
	else echo "rejected: $$(grep -c '^FAIL' build/eco2/slice_kept_fault.log) files of the 1.0 slice differ from 1.1's"; fi
