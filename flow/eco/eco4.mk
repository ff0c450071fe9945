# Release 2.4: the release lanes back in step after a host holds ready, a functional ECO on the routed 2.3 top
ECO4_BUILD   := build/eco4
ECO4_SOURCES := $(ECO4_BUILD)/src
ECO4_PATCHES := $(sort $(wildcard eco/release_2.4/*_rtl.patch)) \
                $(sort $(filter-out %_rtl.patch,$(wildcard eco/release_2.4/*.patch)))

.PHONY: eco4-sources

# Patched sources
# The 2.4 patches apply after those of 1.1, 1.2, 2.2 and 2.3, to a copy of rtl/ and tb/ of its own.
eco4-sources: $(ECO4_SOURCES)/patches.sum

# Each make compares through a stamp file of its own, because CI runs makes side by side.
$(ECO4_SOURCES)/patches.sum: $(ECO_PATCHES) $(ECO2_PATCHES) $(METAL_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) \
  $(wildcard rtl/*/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(ECO4_SOURCES)/rtl $(ECO4_SOURCES)/tb && cp -r rtl tb $(ECO4_SOURCES)/ && \
	  for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(METAL_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES); do echo "applying $$patch"; \
	    patch -p1 -s -d $(ECO4_SOURCES) < $$patch || exit 1; done && \
	  mv $$new $@; fi

ECO4_TOP_SOURCES = $(patsubst %,$(ECO4_SOURCES)/%,$(TOP_SOURCES) $(SLICE_DECLARATION))

$(ECO4_TOP_SOURCES): $(ECO4_SOURCES)/patches.sum ;

# Synthesis of the patched top
# The 2.0 script and settings, with the 2.0 slice's synthesized view, as for the 2.2 and 2.3 tops.
ECO4_TOP_SYNTH := $(ECO4_BUILD)/oct_top/synth

.PHONY: eco4-top-synth
eco4-top-synth: $(ECO4_TOP_SYNTH)/oct_top.v

$(ECO4_TOP_SYNTH)/oct_top.sum: $(ECO4_TOP_SOURCES) $(TOP1200_SLICE_VIEW) $(TOP1200_SDC) $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(ECO4_TOP_SYNTH)/oct_top.v: $(ECO4_TOP_SYNTH)/oct_top.sum
	rm -rf $(ECO4_TOP_SYNTH)/stages
	SYNTH_TOP=oct_top SYNTH_OUT=$(ECO4_TOP_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP1200_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP1200_SLICE_VIEW)" \
	SYNTH_BLACKBOXES=oct_slice SYNTH_SOURCES="$(ECO4_TOP_SOURCES)" SYNTH_SDC=$(TOP1200_SDC) \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(ECO4_TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO4_TOP_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(ECO4_TOP_SYNTH)/synth.log
	cat $(ECO4_TOP_SYNTH)/summary.rpt

# Functional patch
# From the 2.3 top's synthesis to the patched one, with the slices taken as hardened blocks. The routed 2.3
# top keeps the register names of that synthesis, and its ECO copied every changed register's cone from it.
# The change adds no register.
ECO4_TOP        := $(ECO4_BUILD)/oct_top
ECO4_TOP_PATCH  := $(ECO4_TOP)/patch.txt
ECO4_TOP_REPORT := $(ECO4_TOP)/reports
ECO4_LIBRARIES   = $(call asap7_libraries,SS)

.PHONY: eco4-top-patch
eco4-top-patch: $(ECO4_TOP_PATCH)

$(ECO4_TOP)/patch.sum: flow/eco/cone_patch.py $(ECO3_TOP_SYNTH)/oct_top.v $(ECO4_TOP_SYNTH)/oct_top.v FORCE
	$(synth_stamp)

$(ECO4_TOP_PATCH): $(ECO4_TOP)/patch.sum $(METAL_SLICE_VIEWS)/oct_slice.lef
	@mkdir -p $(ECO4_TOP_REPORT)
	python3 flow/eco/cone_patch.py --old $(ECO3_TOP_SYNTH)/oct_top.v --new $(ECO4_TOP_SYNTH)/oct_top.v \
	  --module oct_top --lefs $(ECO_LEFS) $(METAL_SLICE_VIEWS)/oct_slice.lef --libs $(ECO4_LIBRARIES) \
	  --blocks oct_slice --prefix eco_step_ --out $@ --report $(ECO4_TOP_REPORT)/patch.rpt

# Layout
# The routed 2.3 top with the 2.2 slice's views, by the stage scripts of 2.3, at six threads so that the run
# repeats. The chains are those of the 2.3 top.
ECO4_TOP_LAYOUT := $(ECO4_TOP)/layout
ECO4_TOP_LOGS   := $(ECO4_TOP)/logs
ECO4_TOP_CHAINS_IN = $(ECO3_TOP_LAYOUT)/scan_chains.txt
ECO4_TOP_ENV     = $(METAL_TOP_ENV) TOP_LAYOUT_DIR=$(ECO4_TOP_LAYOUT) TOP_REPORT_DIR=$(ECO4_TOP_REPORT)

.PHONY: eco4-top-patched eco4-top-eco eco4-top-final eco4-top-gds eco4-top
eco4-top-patched: $(ECO4_TOP_LAYOUT)/eco_patch.odb
eco4-top-eco: $(ECO4_TOP_LAYOUT)/eco.odb
eco4-top-final: $(ECO4_TOP_REPORT)/final.txt
eco4-top-gds: $(ECO4_TOP)/final/oct_top.gds
eco4-top: eco4-top-final eco4-top-gds

$(ECO4_TOP_LAYOUT)/eco_patch.odb $(ECO4_TOP_LAYOUT)/eco.odb $(ECO4_TOP_REPORT)/final.txt: override THREADS := 6

define eco4_top_run
	@mkdir -p $(ECO4_TOP_LOGS)
	start=$$(date +%s); $(ECO4_TOP_ENV) $(2) $(PNR_RUN) $(1) > $(ECO4_TOP_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(ECO4_TOP_LOGS)/$(3).log; exit 1; }; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(ECO4_TOP_LOGS)/$(3).log
endef

$(ECO4_TOP_LAYOUT)/eco_patch.sum: flow/eco/top_eco3.tcl flow/eco/patch.tcl $(ECO4_TOP_PATCH) $(ECO4_TOP_CHAINS_IN) \
  $(ECO3_TOP_LAYOUT)/eco.odb $(ECO3_TOP_LAYOUT)/eco.spef flow/oct_top/setup.tcl flow/oct_top/figures.tcl \
  $(METAL_TOP_FLOW_DIR)/settings.tcl flow/common/flow.tcl flow/common/checks.tcl $(wildcard tools/hooks/*.tcl) \
  $(TOP1200_SDC) $(METAL_TOP_SLICE_LIBS) FORCE
	$(synth_stamp)

$(ECO4_TOP_LAYOUT)/eco_patch.odb: $(ECO4_TOP_LAYOUT)/eco_patch.sum
	$(call eco4_top_run,flow/eco/top_eco3.tcl,TOP_DB_IN=$(ECO3_TOP_LAYOUT)/eco.odb \
	  TOP_SPEF_IN=$(ECO3_TOP_LAYOUT)/eco.spef ECO_PATCH=$(ECO4_TOP_PATCH) ECO_CHAINS_IN=$(ECO4_TOP_CHAINS_IN),eco_patch)
	cat $(ECO4_TOP_REPORT)/eco_patch.txt

$(ECO4_TOP_LAYOUT)/eco_patch.def $(ECO4_TOP_LAYOUT)/eco_patch.spef $(ECO4_TOP_LAYOUT)/scan_chains.txt: \
  $(ECO4_TOP_LAYOUT)/eco_patch.odb

# Repair on the extracted wires, a stage of its own on the patched database
$(ECO4_TOP_LAYOUT)/eco.sum: flow/eco/top_eco3_repair.tcl $(ECO4_TOP_LAYOUT)/eco_patch.odb flow/oct_top/setup.tcl \
  flow/oct_top/figures.tcl $(METAL_TOP_FLOW_DIR)/settings.tcl flow/common/flow.tcl flow/common/checks.tcl \
  $(wildcard tools/hooks/*.tcl) $(TOP1200_SDC) $(METAL_TOP_SLICE_LIBS) FORCE
	$(synth_stamp)

$(ECO4_TOP_LAYOUT)/eco.odb: $(ECO4_TOP_LAYOUT)/eco.sum
	$(call eco4_top_run,flow/eco/top_eco3_repair.tcl,TOP_DB_IN=$(ECO4_TOP_LAYOUT)/eco_patch.odb \
	  ECO_SPEF_IN=$(ECO4_TOP_LAYOUT)/eco_patch.spef ECO_CHANGES_IN=$(ECO4_TOP_REPORT)/eco_patch_changes.rpt,eco)
	cat $(ECO4_TOP_REPORT)/eco.txt

$(ECO4_TOP_LAYOUT)/eco.def $(ECO4_TOP_LAYOUT)/eco.v $(ECO4_TOP_LAYOUT)/eco.spef: $(ECO4_TOP_LAYOUT)/eco.odb

# Figures of the changed top at the slow and fast corners, by the top's final stage
$(ECO4_TOP_REPORT)/final.sum: flow/oct_top/final.tcl $(ECO4_TOP_LAYOUT)/eco.odb FORCE
	$(synth_stamp)

$(ECO4_TOP_REPORT)/final.txt: $(ECO4_TOP_REPORT)/final.sum
	$(call eco4_top_run,flow/oct_top/final.tcl,TOP_DB_IN=$(ECO4_TOP_LAYOUT)/eco.odb,final)

# GDS, merged with the 2.2 slice
$(ECO4_TOP)/final/gds.sum: flow/common/stream_gds.py $(ECO4_TOP_LAYOUT)/eco.def $(METAL_SLICE_VIEWS)/oct_slice.lef \
  $(METAL_SLICE_FINAL)/oct_slice.gds FORCE
	$(synth_stamp)

$(ECO4_TOP)/final/oct_top.gds: $(ECO4_TOP)/final/gds.sum
	@mkdir -p $(ECO4_TOP_LOGS)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(ECO4_TOP_LAYOUT)/eco.def -rd gds_file=$@ \
	  -rd lefs="$(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(METAL_SLICE_VIEWS)/oct_slice.lef" \
	  -rd cell_gds="$(filter-out $(SLICE_GDS),$(TOP_CELL_GDS)) $(METAL_SLICE_FINAL)/oct_slice.gds" \
	  -rd allow_empty='fakeregfile_.*' -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  > $(ECO4_TOP_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO4_TOP_LOGS)/gds.log; exit 1; }
	tail -3 $(ECO4_TOP_LOGS)/gds.log

# Frozen table
# As in 1.2, a difference rewrites the committed table and fails, so that the new table is seen and committed.
.PHONY: eco4-frozen-tables
eco4-frozen-tables: $(ECO4_TOP_LAYOUT)/eco.odb
	@python3 flow/eco/frozen_table.py --level top_step --changes $(ECO4_TOP_REPORT)/eco_changes.rpt \
	  --start $(ECO3_TOP_LAYOUT)/eco.def --final $(ECO4_TOP_LAYOUT)/eco.def --target eco4-frozen-tables \
	  --out $(ECO4_BUILD)/oct_top_eco4_frozen.toml
	@if cmp -s $(ECO4_BUILD)/oct_top_eco4_frozen.toml signoff/oct_top_eco4_frozen.toml; then \
	  echo "signoff/oct_top_eco4_frozen.toml matches the ECO"; \
	else cp $(ECO4_BUILD)/oct_top_eco4_frozen.toml signoff/oct_top_eco4_frozen.toml; \
	  echo "FAIL signoff/oct_top_eco4_frozen.toml did not match the ECO's changes and was written again"; exit 1; fi

# Picture of the routed 2.4 top
.PHONY: eco4-top-routed-image
eco4-top-routed-image: doc/images/oct_top_eco4_routed.png

doc/images/oct_top_eco4_routed.png: $(ECO4_TOP_LAYOUT)/eco.def flow/oct_top/image.tcl
	@mkdir -p $(ECO4_TOP_LOGS)
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO4_TOP_LAYOUT)/eco.def TOP_IMAGE=$(ECO4_TOP_REPORT)/route_full.png \
	  SLICE_LEF=$(METAL_SLICE_VIEWS)/oct_slice.lef openroad -no_splash -no_init -threads 4 -exit flow/oct_top/image.tcl \
	  > $(ECO4_TOP_LOGS)/image.log 2>&1 || { tail -20 $(ECO4_TOP_LOGS)/image.log; exit 1; }
	convert $(ECO4_TOP_REPORT)/route_full.png -resize 800x -set comment 'Generated by flow/oct_top/image.tcl' $@
