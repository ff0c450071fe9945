# Release 2.3: the completion merge at two records a cycle, a functional ECO on the routed 2.2 top
ECO3_BUILD   := build/eco3
ECO3_SOURCES := $(ECO3_BUILD)/src
ECO3_PATCHES := $(sort $(wildcard eco/release_2.3/*_rtl.patch)) \
                $(sort $(filter-out %_rtl.patch,$(wildcard eco/release_2.3/*.patch)))

.PHONY: eco3-sources

# Patched sources
# The 2.3 patches apply after those of 1.1, 1.2 and 2.2, to a copy of rtl/ and tb/ of its own.
eco3-sources: $(ECO3_SOURCES)/patches.sum

# Each make compares through a stamp file of its own, because CI runs makes side by side.
$(ECO3_SOURCES)/patches.sum: $(ECO_PATCHES) $(ECO2_PATCHES) $(METAL_PATCHES) $(ECO3_PATCHES) \
  $(wildcard rtl/*/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(ECO3_SOURCES)/rtl $(ECO3_SOURCES)/tb && cp -r rtl tb $(ECO3_SOURCES)/ && \
	  for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(METAL_PATCHES) $(ECO3_PATCHES); do echo "applying $$patch"; \
	    patch -p1 -s -d $(ECO3_SOURCES) < $$patch || exit 1; done && \
	  mv $$new $@; fi

ECO3_TOP_SOURCES = $(patsubst %,$(ECO3_SOURCES)/%,$(TOP_SOURCES) $(SLICE_DECLARATION))

$(ECO3_TOP_SOURCES): $(ECO3_SOURCES)/patches.sum ;

# Synthesis of the patched top
# The 2.0 script and settings, with the 2.0 slice's synthesized view, as for the 2.2 top.
ECO3_TOP_SYNTH := $(ECO3_BUILD)/oct_top/synth

.PHONY: eco3-top-synth
eco3-top-synth: $(ECO3_TOP_SYNTH)/oct_top.v

$(ECO3_TOP_SYNTH)/oct_top.sum: $(ECO3_TOP_SOURCES) $(TOP1200_SLICE_VIEW) $(TOP1200_SDC) $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(ECO3_TOP_SYNTH)/oct_top.v: $(ECO3_TOP_SYNTH)/oct_top.sum
	rm -rf $(ECO3_TOP_SYNTH)/stages
	SYNTH_TOP=oct_top SYNTH_OUT=$(ECO3_TOP_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP1200_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP1200_SLICE_VIEW)" \
	SYNTH_BLACKBOXES=oct_slice SYNTH_SOURCES="$(ECO3_TOP_SOURCES)" SYNTH_SDC=$(TOP1200_SDC) \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(ECO3_TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO3_TOP_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(ECO3_TOP_SYNTH)/synth.log
	cat $(ECO3_TOP_SYNTH)/summary.rpt

# Functional patch
# From the 2.2 top's synthesis to the patched one, with the slices taken as hardened blocks. The 2.2 top's
# netlist keeps the register names of that synthesis, and its metal change left every register's cone as the
# 2.2 RTL has it.
ECO3_TOP        := $(ECO3_BUILD)/oct_top
ECO3_TOP_PATCH  := $(ECO3_TOP)/patch.txt
ECO3_TOP_REPORT := $(ECO3_TOP)/reports
ECO3_LIBRARIES   = $(call asap7_libraries,SS)

.PHONY: eco3-top-patch
eco3-top-patch: $(ECO3_TOP_PATCH)

$(ECO3_TOP)/patch.sum: flow/eco/cone_patch.py $(METAL_TOP_SYNTH)/oct_top.v $(ECO3_TOP_SYNTH)/oct_top.v FORCE
	$(synth_stamp)

$(ECO3_TOP_PATCH): $(ECO3_TOP)/patch.sum $(METAL_SLICE_VIEWS)/oct_slice.lef
	@mkdir -p $(ECO3_TOP_REPORT)
	python3 flow/eco/cone_patch.py --old $(METAL_TOP_SYNTH)/oct_top.v --new $(ECO3_TOP_SYNTH)/oct_top.v \
	  --module oct_top --lefs $(ECO_LEFS) $(METAL_SLICE_VIEWS)/oct_slice.lef --libs $(ECO3_LIBRARIES) \
	  --blocks oct_slice --prefix eco_rate_ --out $@ --report $(ECO3_TOP_REPORT)/patch.rpt

# Layout
# The routed 2.2 top with the 2.2 slice's views, at six threads so that the run repeats. The 2.2 change in
# metal left the 2.1 chains as they were.
ECO3_TOP_LAYOUT := $(ECO3_TOP)/layout
ECO3_TOP_LOGS   := $(ECO3_TOP)/logs
ECO3_TOP_CHAINS_IN = $(METAL_TOP_BASE)/layout/scan_chains.txt
ECO3_TOP_ENV     = $(METAL_TOP_ENV) TOP_LAYOUT_DIR=$(ECO3_TOP_LAYOUT) TOP_REPORT_DIR=$(ECO3_TOP_REPORT)

.PHONY: eco3-top-patched eco3-top-eco eco3-top-final eco3-top-gds eco3-top
eco3-top-patched: $(ECO3_TOP_LAYOUT)/eco_patch.odb
eco3-top-eco: $(ECO3_TOP_LAYOUT)/eco.odb
eco3-top-final: $(ECO3_TOP_REPORT)/final.txt
eco3-top-gds: $(ECO3_TOP)/final/oct_top.gds
eco3-top: eco3-top-final eco3-top-gds

$(ECO3_TOP_LAYOUT)/eco_patch.odb $(ECO3_TOP_LAYOUT)/eco.odb $(ECO3_TOP_REPORT)/final.txt: override THREADS := 6

define eco3_top_run
	@mkdir -p $(ECO3_TOP_LOGS)
	start=$$(date +%s); $(ECO3_TOP_ENV) $(2) $(PNR_RUN) $(1) > $(ECO3_TOP_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(ECO3_TOP_LOGS)/$(3).log; exit 1; }; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(ECO3_TOP_LOGS)/$(3).log
endef

$(ECO3_TOP_LAYOUT)/eco_patch.sum: flow/eco/top_eco3.tcl flow/eco/patch.tcl $(ECO3_TOP_PATCH) $(ECO3_TOP_CHAINS_IN) \
  $(METAL_TOP_LAYOUT)/eco.odb $(METAL_TOP_LAYOUT)/eco.spef flow/oct_top/setup.tcl flow/oct_top/figures.tcl \
  $(METAL_TOP_FLOW_DIR)/settings.tcl flow/common/flow.tcl flow/common/checks.tcl $(wildcard tools/hooks/*.tcl) \
  $(TOP1200_SDC) $(METAL_TOP_SLICE_LIBS) FORCE
	$(synth_stamp)

$(ECO3_TOP_LAYOUT)/eco_patch.odb: $(ECO3_TOP_LAYOUT)/eco_patch.sum
	$(call eco3_top_run,flow/eco/top_eco3.tcl,TOP_DB_IN=$(METAL_TOP_LAYOUT)/eco.odb \
	  TOP_SPEF_IN=$(METAL_TOP_LAYOUT)/eco.spef ECO_PATCH=$(ECO3_TOP_PATCH) ECO_CHAINS_IN=$(ECO3_TOP_CHAINS_IN),eco_patch)
	cat $(ECO3_TOP_REPORT)/eco_patch.txt

$(ECO3_TOP_LAYOUT)/eco_patch.def $(ECO3_TOP_LAYOUT)/eco_patch.spef $(ECO3_TOP_LAYOUT)/scan_chains.txt: \
  $(ECO3_TOP_LAYOUT)/eco_patch.odb

# Repair on the extracted wires, a stage of its own on the patched database
$(ECO3_TOP_LAYOUT)/eco.sum: flow/eco/top_eco3_repair.tcl $(ECO3_TOP_LAYOUT)/eco_patch.odb flow/oct_top/setup.tcl \
  flow/oct_top/figures.tcl $(METAL_TOP_FLOW_DIR)/settings.tcl flow/common/flow.tcl flow/common/checks.tcl \
  $(wildcard tools/hooks/*.tcl) $(TOP1200_SDC) $(METAL_TOP_SLICE_LIBS) FORCE
	$(synth_stamp)

$(ECO3_TOP_LAYOUT)/eco.odb: $(ECO3_TOP_LAYOUT)/eco.sum
	$(call eco3_top_run,flow/eco/top_eco3_repair.tcl,TOP_DB_IN=$(ECO3_TOP_LAYOUT)/eco_patch.odb \
	  ECO_SPEF_IN=$(ECO3_TOP_LAYOUT)/eco_patch.spef ECO_CHANGES_IN=$(ECO3_TOP_REPORT)/eco_patch_changes.rpt,eco)
	cat $(ECO3_TOP_REPORT)/eco.txt

$(ECO3_TOP_LAYOUT)/eco.def $(ECO3_TOP_LAYOUT)/eco.v $(ECO3_TOP_LAYOUT)/eco.spef: $(ECO3_TOP_LAYOUT)/eco.odb

# Figures of the changed top at the slow and fast corners, by the top's final stage
$(ECO3_TOP_REPORT)/final.sum: flow/oct_top/final.tcl $(ECO3_TOP_LAYOUT)/eco.odb FORCE
	$(synth_stamp)

$(ECO3_TOP_REPORT)/final.txt: $(ECO3_TOP_REPORT)/final.sum
	$(call eco3_top_run,flow/oct_top/final.tcl,TOP_DB_IN=$(ECO3_TOP_LAYOUT)/eco.odb,final)

# GDS, merged with the 2.2 slice
$(ECO3_TOP)/final/gds.sum: flow/common/stream_gds.py $(ECO3_TOP_LAYOUT)/eco.def $(METAL_SLICE_VIEWS)/oct_slice.lef \
  $(METAL_SLICE_FINAL)/oct_slice.gds FORCE
	$(synth_stamp)

$(ECO3_TOP)/final/oct_top.gds: $(ECO3_TOP)/final/gds.sum
	@mkdir -p $(ECO3_TOP_LOGS)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(ECO3_TOP_LAYOUT)/eco.def -rd gds_file=$@ \
	  -rd lefs="$(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(METAL_SLICE_VIEWS)/oct_slice.lef" \
	  -rd cell_gds="$(filter-out $(SLICE_GDS),$(TOP_CELL_GDS)) $(METAL_SLICE_FINAL)/oct_slice.gds" \
	  -rd allow_empty='fakeregfile_.*' -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  > $(ECO3_TOP_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO3_TOP_LOGS)/gds.log; exit 1; }
	tail -3 $(ECO3_TOP_LOGS)/gds.log

# Frozen table
# As in 1.2, a difference rewrites the committed table and fails, so that the new table is seen and committed.
.PHONY: eco3-frozen-tables
eco3-frozen-tables: $(ECO3_TOP_LAYOUT)/eco.odb
	@python3 flow/eco/frozen_table.py --level top_rate --changes $(ECO3_TOP_REPORT)/eco_changes.rpt \
	  --start $(METAL_TOP_LAYOUT)/eco.def --final $(ECO3_TOP_LAYOUT)/eco.def --target eco3-frozen-tables \
	  --out $(ECO3_BUILD)/oct_top_eco3_frozen.toml
	@if cmp -s $(ECO3_BUILD)/oct_top_eco3_frozen.toml signoff/oct_top_eco3_frozen.toml; then \
	  echo "signoff/oct_top_eco3_frozen.toml matches the ECO"; \
	else cp $(ECO3_BUILD)/oct_top_eco3_frozen.toml signoff/oct_top_eco3_frozen.toml; \
	  echo "FAIL signoff/oct_top_eco3_frozen.toml did not match the ECO's changes and was written again"; exit 1; fi

# Picture of the routed 2.3 top
.PHONY: eco3-top-routed-image
eco3-top-routed-image: doc/images/oct_top_eco3_routed.png

doc/images/oct_top_eco3_routed.png: $(ECO3_TOP_LAYOUT)/eco.def flow/oct_top/image.tcl
	@mkdir -p $(ECO3_TOP_LOGS)
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO3_TOP_LAYOUT)/eco.def TOP_IMAGE=$(ECO3_TOP_REPORT)/route_full.png \
	  SLICE_LEF=$(METAL_SLICE_VIEWS)/oct_slice.lef openroad -no_splash -no_init -threads 4 -exit flow/oct_top/image.tcl \
	  > $(ECO3_TOP_LOGS)/image.log 2>&1 || { tail -20 $(ECO3_TOP_LOGS)/image.log; exit 1; }
	convert $(ECO3_TOP_REPORT)/route_full.png -resize 800x -set comment 'Generated by flow/oct_top/image.tcl' $@
