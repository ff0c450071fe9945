# Release 2.2: the metal-only ECO on the routed layouts of release 2.1
METAL_BUILD   := build/metal
METAL_SOURCES := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/release_2.2/*_rtl.patch)) \
                 $(sort $(filter-out %_rtl.patch,$(wildcard eco/release_2.2/*.patch)))

.PHONY: metal-sources

# Patched sources
# The 2.2 patches apply after those of 1.1 and 1.2, to a copy of rtl/ and tb/ of its own.
metal-sources: $(METAL_SOURCES)/patches.sum

# Each make compares through a stamp file of its own, because CI runs makes side by side.
$(METAL_SOURCES)/patches.sum: $(ECO_PATCHES) $(ECO2_PATCHES) $(METAL_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb && cp -r rtl tb $(METAL_SOURCES)/ && \
	  for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(METAL_PATCHES); do echo "applying $$patch"; \
	    patch -p1 -s -d $(METAL_SOURCES) < $$patch || exit 1; done && \
	  mv $$new $@; fi

METAL_SLICE_SOURCES = $(patsubst %,$(METAL_SOURCES)/%,$(SLICE_SOURCES))
METAL_TOP_SOURCES   = $(patsubst %,$(METAL_SOURCES)/%,$(TOP_SOURCES) $(SLICE_DECLARATION))

$(sort $(METAL_SLICE_SOURCES) $(METAL_TOP_SOURCES)): $(METAL_SOURCES)/patches.sum ;

# Synthesis of the patched slice and top
# The 2.0 scripts and settings on the patched copy. The change is made in metal on the routed layouts, so these
# netlists are the reference that the final netlists are proven against, and their cell counts show what the
# change would cost if it were synthesized.
METAL_SLICE_SYNTH := $(METAL_BUILD)/oct_slice/synth
METAL_TOP_SYNTH   := $(METAL_BUILD)/oct_top/synth

.PHONY: metal-synth metal-slice-synth metal-top-synth
metal-synth: metal-slice-synth metal-top-synth
metal-slice-synth: $(METAL_SLICE_SYNTH)/oct_slice.v
metal-top-synth: $(METAL_TOP_SYNTH)/oct_top.v

$(METAL_SLICE_SYNTH)/oct_slice.sum: $(METAL_SLICE_SOURCES) $(SLICE1200_SDC) $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(METAL_SLICE_SYNTH)/oct_slice.v: $(METAL_SLICE_SYNTH)/oct_slice.sum
	rm -rf $(METAL_SLICE_SYNTH)/stages
	SYNTH_TOP=oct_slice SYNTH_OUT=$(METAL_SLICE_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLICE1200_LIBRARIES)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBRARIES)" \
	SYNTH_BLACKBOXES="" SYNTH_SOURCES="$(METAL_SLICE_SOURCES)" SYNTH_SDC=$(SLICE1200_SDC) \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(METAL_SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(METAL_SLICE_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(METAL_SLICE_SYNTH)/synth.log
	cat $(METAL_SLICE_SYNTH)/summary.rpt

# The slice keeps its pins, so the top reads the 2.0 slice's synthesized view.
$(METAL_TOP_SYNTH)/oct_top.sum: $(METAL_TOP_SOURCES) $(TOP1200_SLICE_VIEW) $(TOP1200_SDC) $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(METAL_TOP_SYNTH)/oct_top.v: $(METAL_TOP_SYNTH)/oct_top.sum
	rm -rf $(METAL_TOP_SYNTH)/stages
	SYNTH_TOP=oct_top SYNTH_OUT=$(METAL_TOP_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP1200_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP1200_SLICE_VIEW)" \
	SYNTH_BLACKBOXES=oct_slice SYNTH_SOURCES="$(METAL_TOP_SOURCES)" SYNTH_SDC=$(TOP1200_SDC) \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(METAL_TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(METAL_TOP_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(METAL_TOP_SYNTH)/synth.log
	cat $(METAL_TOP_SYNTH)/summary.rpt

# Trial of the change on the routed 2.0 layouts
# The change is mapped by hand onto spare places of the 2.1 plan in a scratch copy of each routed 2.0 database,
# to set the cluster mix before the 2.1 clusters are fixed. TRIAL_BASE is the build folder that holds the 2.0
# layouts, and TRIAL_SLICE_CLUSTERS and TRIAL_TOP_CLUSTERS the cluster lists of a 2.1 spare stage; without
# them the trial takes the plan's 20 um grid.
TRIAL_BASE           ?= build
TRIAL_BUILD          := $(METAL_BUILD)/trial
TRIAL_SLICE_CLUSTERS ?= build/oct_slice_spares/reports/spares.txt
TRIAL_TOP_CLUSTERS   ?= build/oct_top_spares/reports/spares.txt
TRIAL_LIBRARIES       = $(foreach vt,RVT LVT SLVT, \
                          $(wildcard $(ASAP7_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: trial-slice trial-top trial-taps
trial-taps: $(TRIAL_BUILD)/oct_slice/taps.txt $(TRIAL_BUILD)/oct_top/taps.txt
trial-slice: $(TRIAL_BUILD)/oct_slice/trial.rpt
trial-top: $(TRIAL_BUILD)/oct_top/trial.rpt

$(TRIAL_BUILD)/oct_slice/taps.txt: flow/eco/spare_trial_taps.py $(TRIAL_BASE)/oct_slice_1200/final/oct_slice.v
	@mkdir -p $(@D)
	python3 flow/eco/spare_trial_taps.py --netlist $(TRIAL_BASE)/oct_slice_1200/final/oct_slice.v --module oct_slice \
	  --libs $(TRIAL_LIBRARIES) $(SLICE_MACRO_LIBRARIES) --out $@

$(TRIAL_BUILD)/oct_top/taps.txt: flow/eco/spare_trial_taps.py $(TRIAL_BASE)/oct_top_1200/layout/eco.v
	@mkdir -p $(@D)
	python3 flow/eco/spare_trial_taps.py --netlist $(TRIAL_BASE)/oct_top_1200/layout/eco.v --module oct_top \
	  --libs $(TRIAL_LIBRARIES) $(TRIAL_BASE)/oct_slice_1200/views/oct_slice_ss.lib --out $@

$(TRIAL_BUILD)/%/trial.rpt: override THREADS := 6

$(TRIAL_BUILD)/oct_slice/trial.rpt: flow/eco/spare_trial.tcl $(TRIAL_BUILD)/oct_slice/taps.txt \
  $(TRIAL_BASE)/oct_slice_1200/final/oct_slice.odb $(TRIAL_BASE)/oct_slice_1200/final/oct_slice.spef
	FLOW_COMMON=flow/common FLOW_DIR=$(SLICE1200_FLOW_DIR) FLOW_HOOKS=tools/hooks \
	SLICE_LAYOUT_DIR=$(@D) SLICE_REPORT_DIR=$(@D) SLICE_NETLIST= SLICE_SDC=$(SLICE1200_SDC) \
	SLICE_DB_IN=$(TRIAL_BASE)/oct_slice_1200/final/oct_slice.odb TRIAL_LEVEL=slice TRIAL_DIR=$(@D) \
	TRIAL_SPEF_IN=$(TRIAL_BASE)/oct_slice_1200/final/oct_slice.spef TRIAL_TAPS=$(@D)/taps.txt \
	TRIAL_CLUSTERS=$(TRIAL_SLICE_CLUSTERS) $(PNR_RUN) flow/eco/spare_trial.tcl > $(@D)/trial.log 2>&1 \
	  || { tail -20 $(@D)/trial.log; exit 1; }

$(TRIAL_BUILD)/oct_top/trial.rpt: flow/eco/spare_trial.tcl $(TRIAL_BUILD)/oct_top/taps.txt \
  $(TRIAL_BASE)/oct_top_1200/layout/eco.odb $(TRIAL_BASE)/oct_top_1200/layout/eco.spef
	FLOW_COMMON=flow/common FLOW_HOOKS=tools/hooks TOP_FLOW_DIR=$(TOP1200_FLOW_DIR) TOP_LAYOUT_DIR=$(@D) \
	TOP_REPORT_DIR=$(@D) TOP_NETLIST= TOP_SDC=$(TOP1200_SDC) SLICE_LEF=$(TRIAL_BASE)/oct_slice_1200/views/oct_slice.lef \
	SLICE_LIB=$(TRIAL_BASE)/oct_slice_1200/views/oct_slice_ss.lib SLICE_LIB_TT=$(TRIAL_BASE)/oct_slice_1200/views/oct_slice_tt.lib \
	SLICE_LIB_FF=$(TRIAL_BASE)/oct_slice_1200/views/oct_slice_ff.lib SLICE_CHAINS= \
	TOP_DB_IN=$(TRIAL_BASE)/oct_top_1200/layout/eco.odb TRIAL_LEVEL=top TRIAL_DIR=$(@D) \
	TRIAL_SPEF_IN=$(TRIAL_BASE)/oct_top_1200/layout/eco.spef TRIAL_TAPS=$(@D)/taps.txt \
	TRIAL_CLUSTERS=$(TRIAL_TOP_CLUSTERS) $(PNR_RUN) flow/eco/spare_trial.tcl > $(@D)/trial.log 2>&1 \
	  || { tail -20 $(@D)/trial.log; exit 1; }

# The change's nets in each trial netlist against the 2.2 terms
.PHONY: trial-verify
trial-verify: $(TRIAL_BUILD)/oct_slice/verify.txt $(TRIAL_BUILD)/oct_top/verify.txt

$(TRIAL_BUILD)/oct_slice/verify.txt: $(TRIAL_BUILD)/oct_slice/trial.rpt
	python3 flow/eco/spare_trial_taps.py --netlist $(@D)/trial.v --module oct_slice \
	  --libs $(TRIAL_LIBRARIES) $(SLICE_MACRO_LIBRARIES) --verify $(@D)/taps.txt --out $@

$(TRIAL_BUILD)/oct_top/verify.txt: $(TRIAL_BUILD)/oct_top/trial.rpt
	python3 flow/eco/spare_trial_taps.py --netlist $(@D)/trial.v --module oct_top \
	  --libs $(TRIAL_LIBRARIES) $(TRIAL_BASE)/oct_slice_1200/views/oct_slice_ss.lib --verify $(@D)/taps.txt --out $@
