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

# Slice ECO on the routed 2.1 slice
# The change is made of the 2.1 slice's spare cells and wiring. Every 2.1 cell, fill and spares included, keeps
# its master and place. The taps are found again on the 2.1 netlist, whose net names are its own.
METAL_SLICE        := build/oct_slice_metal
METAL_SLICE_LAYOUT := $(METAL_SLICE)/layout
METAL_SLICE_REPORT := $(METAL_SLICE)/reports
METAL_SLICE_FINAL  := $(METAL_SLICE)/final
METAL_SLICE_VIEWS  := $(METAL_SLICE)/views
METAL_SLICE_LOGS   := $(METAL_SLICE)/logs
METAL_SLICE_ENV     = FLOW_COMMON=flow/common FLOW_DIR=$(SLICE_SPARES_FLOW_DIR) FLOW_HOOKS=tools/hooks \
                      SLICE_LAYOUT_DIR=$(METAL_SLICE_LAYOUT) SLICE_REPORT_DIR=$(METAL_SLICE_REPORT) \
                      SLICE_NETLIST= SLICE_SDC=$(SLICE1200_SDC)

.PHONY: metal-slice-taps metal-slice-eco metal-slice-final metal-slice-gds metal-slice-views metal-slice-verify \
  metal-slice-equiv metal-slice
metal-slice-taps: $(METAL_SLICE_REPORT)/taps.txt
metal-slice-eco: $(METAL_SLICE_LAYOUT)/eco.odb
metal-slice-final: $(METAL_SLICE_FINAL)/oct_slice.odb
metal-slice-gds: $(METAL_SLICE_FINAL)/oct_slice.gds
metal-slice-views: $(METAL_SLICE_VIEWS)/oct_slice.lef \
  $(foreach corner,ss tt ff,$(METAL_SLICE_VIEWS)/oct_slice_$(corner).lib)
metal-slice-verify: $(METAL_SLICE_REPORT)/verify.txt
metal-slice: metal-slice-gds metal-slice-views metal-slice-verify

$(METAL_SLICE_LAYOUT)/%.odb $(METAL_SLICE_FINAL)/% $(METAL_SLICE_VIEWS)/%: override THREADS := 6

define metal_slice_run
	@mkdir -p $(METAL_SLICE_LOGS)
	start=$$(date +%s); $(METAL_SLICE_ENV) $(2) $(PNR_RUN) $(1) > $(METAL_SLICE_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(METAL_SLICE_LOGS)/$(3).log; exit 1; }; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(METAL_SLICE_LOGS)/$(3).log
endef

# Taps, each net shown equal to its RTL term over every value of its registers
$(METAL_SLICE_REPORT)/taps.sum: flow/eco/spare_trial_taps.py $(SLICE_SPARES_FINAL_DIR)/oct_slice.v FORCE
	$(synth_stamp)

$(METAL_SLICE_REPORT)/taps.txt: $(METAL_SLICE_REPORT)/taps.sum
	python3 flow/eco/spare_trial_taps.py --netlist $(SLICE_SPARES_FINAL_DIR)/oct_slice.v --module oct_slice \
	  --libs $(TRIAL_LIBRARIES) $(SLICE_MACRO_LIBRARIES) --out $@.new > $(METAL_SLICE_REPORT)/taps.log 2>&1 \
	  || { tail -5 $(METAL_SLICE_REPORT)/taps.log; exit 1; }
	mv $@.new $@

# Change
$(METAL_SLICE_LAYOUT)/eco.sum: flow/eco/metal_eco.tcl $(METAL_SLICE_REPORT)/taps.txt \
  $(SLICE_SPARES_FINAL_DIR)/oct_slice.odb $(SLICE_SPARES_FINAL_DIR)/oct_slice.spef \
  $(SLICE_SPARES_REPORT_DIR)/spares.txt $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(METAL_SLICE_LAYOUT)/eco.odb: $(METAL_SLICE_LAYOUT)/eco.sum
	$(call metal_slice_run,flow/eco/metal_eco.tcl,SLICE_DB_IN=$(SLICE_SPARES_FINAL_DIR)/oct_slice.odb METAL_LEVEL=slice \
	  METAL_LAYOUT_DIR=$(METAL_SLICE_LAYOUT) METAL_REPORT_DIR=$(METAL_SLICE_REPORT) \
	  METAL_SPEF_IN=$(SLICE_SPARES_FINAL_DIR)/oct_slice.spef METAL_TAPS=$(METAL_SLICE_REPORT)/taps.txt \
	  METAL_CLUSTERS=$(SLICE_SPARES_REPORT_DIR)/spares.txt METAL_CHAINS_IN=$(SLICE_SPARES_LAYOUT_DIR)/scan_chains.txt,eco)
	grep -E '^(taken|spares taken|moved|worst|routing)' $(METAL_SLICE_REPORT)/eco.rpt $(METAL_SLICE_REPORT)/spares_taken.rpt

# Final database, netlist and parasitics, by the slice's final stage
$(METAL_SLICE_FINAL)/final.sum: $(SLICE_FLOW_DIR)/final.tcl $(METAL_SLICE_LAYOUT)/eco.odb $(SLICE_SPARES_SCRIPTS) \
  $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(METAL_SLICE_FINAL)/oct_slice.odb: $(METAL_SLICE_FINAL)/final.sum
	$(call metal_slice_run,$(SLICE_FLOW_DIR)/final.tcl,SLICE_DB_IN=$(METAL_SLICE_LAYOUT)/eco.odb \
	  SLICE_FINAL_DIR=$(METAL_SLICE_FINAL) SLICE_CORNERS="SS TT FF",final)
	cat $(METAL_SLICE_REPORT)/final.corners

$(METAL_SLICE_FINAL)/oct_slice.def $(METAL_SLICE_FINAL)/oct_slice.v $(METAL_SLICE_FINAL)/oct_slice.spef: \
  $(METAL_SLICE_FINAL)/oct_slice.odb

# GDS, with the register files as empty cells of their abstract's name
$(METAL_SLICE_FINAL)/gds.sum: flow/common/stream_gds.py $(METAL_SLICE_FINAL)/oct_slice.def FORCE
	$(synth_stamp)

$(METAL_SLICE_FINAL)/oct_slice.gds: $(METAL_SLICE_FINAL)/gds.sum
	@mkdir -p $(METAL_SLICE_LOGS)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(METAL_SLICE_FINAL)/oct_slice.def -rd gds_file=$@ \
	  -rd lefs="$(SLICE_LEFS)" -rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(METAL_SLICE_LOGS)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(METAL_SLICE_LOGS)/gds.log; exit 1; }
	tail -3 $(METAL_SLICE_LOGS)/gds.log

# Views for the top, one corner a session, from constraints without driving cells
METAL_SLICE_VIEW_INPUTS = SLICE_DB_IN=$(METAL_SLICE_FINAL)/oct_slice.odb SLICE_SPEF=$(METAL_SLICE_FINAL)/oct_slice.spef \
                          SLICE_VIEW_DIR=$(METAL_SLICE_VIEWS)

$(METAL_SLICE_VIEWS)/views.sum: $(SLICE_FLOW_DIR)/views.tcl $(METAL_SLICE_FINAL)/oct_slice.odb \
  $(METAL_SLICE_FINAL)/oct_slice.spef $(SLICE_SPARES_SCRIPTS) $(SLICE1200_SDC) FORCE
	$(synth_stamp)

$(METAL_SLICE_VIEWS)/oct_slice.lef: $(METAL_SLICE_VIEWS)/views.sum
	$(call metal_slice_run,$(SLICE_FLOW_DIR)/views.tcl,$(METAL_SLICE_VIEW_INPUTS) SLICE_CORNER=SS,views_ss)

$(METAL_SLICE_VIEWS)/oct_slice_ss.lib: $(METAL_SLICE_VIEWS)/oct_slice.lef

$(METAL_SLICE_VIEWS)/oct_slice_tt.lib: $(METAL_SLICE_VIEWS)/views.sum
	$(call metal_slice_run,$(SLICE_FLOW_DIR)/views.tcl,$(METAL_SLICE_VIEW_INPUTS) SLICE_CORNER=TT,views_tt)

$(METAL_SLICE_VIEWS)/oct_slice_ff.lib: $(METAL_SLICE_VIEWS)/views.sum
	$(call metal_slice_run,$(SLICE_FLOW_DIR)/views.tcl,$(METAL_SLICE_VIEW_INPUTS) SLICE_CORNER=FF,views_ff)

# The change's nets in the final netlist against the 2.2 terms, cut at the moved pins' old nets, whose own
# terms the tap list proves on the 2.1 netlist
$(METAL_SLICE_REPORT)/verify.txt: $(METAL_SLICE_FINAL)/oct_slice.v $(METAL_SLICE_REPORT)/taps.txt flow/eco/spare_trial_taps.py
	flag=$$(awk '$$1 == "taken" && $$7 == "error_seen_n" {print $$2}' $(METAL_SLICE_REPORT)/spares_taken.rpt); \
	test -n "$$flag" || { echo "no flop for error_seen_n in $(METAL_SLICE_REPORT)/spares_taken.rpt"; exit 1; }; \
	python3 flow/eco/spare_trial_taps.py --netlist $< --module oct_slice --libs $(TRIAL_LIBRARIES) \
	  $(SLICE_MACRO_LIBRARIES) --verify $(METAL_SLICE_REPORT)/taps.txt --prefix eco_ --flag $$flag --out $@.new
	mv $@.new $@

# Equivalence of the final netlist with the patched RTL
# The netlist keeps the names of the 2.0 synthesis and holds the flag on a spare flop, so the checker takes
# the hints of that synthesis and of the patched one.
define metal_slice_equiv
SYNTH_RUN="$(SYNTH_RUN)" EQUIV_RUN="$(EQUIV_RUN)" EQUIV_TOP=oct_slice EQUIV_NETLIST=$(1) EQUIV_FOLDER=$(2) \
EQUIV_STAGES="$(SLICE1200_SYNTH)/stages $(METAL_SLICE_SYNTH)/stages" EQUIV_THREADS=$(EQUIV_THREADS) \
EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) EQUIV_CLOCKS=core_clk \
EQUIV_LIBS="$(filter-out $(SLICE_MACRO_LIBRARIES),$(call check_libraries,SS))" \
EQUIV_MACRO_LIBS="$(SLICE_MACRO_LIBRARIES)" EQUIV_MACROS="$(SLICE_MACROS)" EQUIV_MACRO_MODELS="$(SLICE_MACRO_MODELS)" \
EQUIV_SOURCES="$(METAL_SLICE_SOURCES)" tclsh $(EQUIV_SCRIPT)
endef

metal-slice-equiv: $(METAL_SLICE_FINAL)/oct_slice.v $(SLICE1200_NETLIST) $(METAL_SLICE_SYNTH)/oct_slice.v
	$(call metal_slice_equiv,$(METAL_SLICE_FINAL)/oct_slice.v,build/equiv/oct_slice_metal)

# Bad case of the proofs
# The spare NOR2 that drives the flag's data input becomes an OR2 in a copy of the final netlist. The net proof
# and the equivalence check must each reject the copy.
METAL_SLICE_CASE := $(METAL_SLICE)/cases/oct_slice_flag_inverted.v

.PHONY: metal-slice-fault
metal-slice-fault: $(METAL_SLICE_REPORT)/verify.txt $(SLICE1200_NETLIST) $(METAL_SLICE_SYNTH)/oct_slice.v
	@mkdir -p $(dir $(METAL_SLICE_CASE))
	gate=$$(awk '$$1 == "taken" && $$7 == "error_next" {print $$2}' $(METAL_SLICE_REPORT)/spares_taken.rpt); \
	test -n "$$gate" || { echo "no gate for error_next in $(METAL_SLICE_REPORT)/spares_taken.rpt"; exit 1; }; \
	sed -E "s/^(\s*)NOR2x1_ASAP7_75t_R(\s+$$gate\s)/\1OR2x2_ASAP7_75t_R\2/" $(METAL_SLICE_FINAL)/oct_slice.v > $(METAL_SLICE_CASE); \
	test $$(diff $(METAL_SLICE_FINAL)/oct_slice.v $(METAL_SLICE_CASE) | grep -c '^>') -eq 1 \
	  || { echo "the case does not change exactly one line"; exit 1; }; \
	flag=$$(awk '$$1 == "taken" && $$7 == "error_seen_n" {print $$2}' $(METAL_SLICE_REPORT)/spares_taken.rpt); \
	if python3 flow/eco/spare_trial_taps.py --netlist $(METAL_SLICE_CASE) --module oct_slice --libs $(TRIAL_LIBRARIES) \
	  $(SLICE_MACRO_LIBRARIES) --verify $(METAL_SLICE_REPORT)/taps.txt --prefix eco_ --flag $$flag \
	  --out $(METAL_SLICE)/cases/verify.txt; then echo "NOT REJECTED: the net proof passed the inverted flag"; exit 1; fi
	@if ( $(call metal_slice_equiv,$(METAL_SLICE_CASE),build/equiv/oct_slice_metal_fault) ) > $(METAL_SLICE)/cases/equiv.log 2>&1; then \
	  echo "NOT REJECTED: the equivalence check passed the inverted flag"; exit 1; fi; \
	  grep -m1 'Verdict' $(METAL_SLICE)/cases/equiv.log; echo "the net proof and the equivalence check rejected the inverted flag"

# Top ECO on the routed 2.1 top
# The top takes the 2.2 slice's views and GDS, and raises ID [7:0] on its own spare cells. METAL_TOP_BASE is
# the build folder of the 2.1 top, METAL_TOP_FLOW_DIR its settings.
METAL_TOP_BASE     ?= build/oct_top_spares
METAL_TOP_FLOW_DIR ?= flow/oct_top_spares
METAL_TOP          := build/oct_top_metal
METAL_TOP_LAYOUT   := $(METAL_TOP)/layout
METAL_TOP_REPORT   := $(METAL_TOP)/reports
METAL_TOP_LOGS     := $(METAL_TOP)/logs
METAL_TOP_SLICE_LIBS = $(foreach corner,ss tt ff,$(METAL_SLICE_VIEWS)/oct_slice_$(corner).lib)
METAL_TOP_ENV       = FLOW_COMMON=flow/common FLOW_HOOKS=tools/hooks TOP_FLOW_DIR=$(METAL_TOP_FLOW_DIR) \
                      TOP_LAYOUT_DIR=$(METAL_TOP_LAYOUT) TOP_REPORT_DIR=$(METAL_TOP_REPORT) TOP_NETLIST= \
                      TOP_SDC=$(TOP1200_SDC) SLICE_LEF=$(METAL_SLICE_VIEWS)/oct_slice.lef \
                      SLICE_LIB=$(word 1,$(METAL_TOP_SLICE_LIBS)) SLICE_LIB_TT=$(word 2,$(METAL_TOP_SLICE_LIBS)) \
                      SLICE_LIB_FF=$(word 3,$(METAL_TOP_SLICE_LIBS)) \
                      SLICE_CHAINS=$(SLICE_SPARES_LAYOUT_DIR)/scan_chains.txt

.PHONY: metal-top-taps metal-top-eco metal-top-final metal-top-gds metal-top-verify metal-top
metal-top-taps: $(METAL_TOP_REPORT)/taps.txt
metal-top-eco: $(METAL_TOP_LAYOUT)/eco.odb
metal-top-final: $(METAL_TOP_REPORT)/final.txt
metal-top-gds: $(METAL_TOP)/final/oct_top.gds
metal-top-verify: $(METAL_TOP_REPORT)/verify.txt
metal-top: metal-top-final metal-top-gds metal-top-verify

$(METAL_TOP_LAYOUT)/eco.odb $(METAL_TOP_REPORT)/final.txt: override THREADS := 6

define metal_top_run
	@mkdir -p $(METAL_TOP_LOGS)
	start=$$(date +%s); $(METAL_TOP_ENV) $(2) $(PNR_RUN) $(1) > $(METAL_TOP_LOGS)/$(3).log 2>&1 \
	  || { tail -20 $(METAL_TOP_LOGS)/$(3).log; exit 1; }; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(METAL_TOP_LOGS)/$(3).log
endef

# Taps on the 2.1 top's netlist
$(METAL_TOP_REPORT)/taps.sum: flow/eco/spare_trial_taps.py $(METAL_TOP_BASE)/layout/eco.v FORCE
	$(synth_stamp)

$(METAL_TOP_REPORT)/taps.txt: $(METAL_TOP_REPORT)/taps.sum $(METAL_SLICE_VIEWS)/oct_slice_ss.lib
	python3 flow/eco/spare_trial_taps.py --netlist $(METAL_TOP_BASE)/layout/eco.v --module oct_top \
	  --libs $(TRIAL_LIBRARIES) $(METAL_SLICE_VIEWS)/oct_slice_ss.lib --out $@.new > $(METAL_TOP_REPORT)/taps.log 2>&1 \
	  || { tail -5 $(METAL_TOP_REPORT)/taps.log; exit 1; }
	mv $@.new $@

# Change, routed below M6, with the database, netlist and parasitics that the final figures read
$(METAL_TOP_LAYOUT)/eco.sum: flow/eco/metal_eco.tcl $(METAL_TOP_REPORT)/taps.txt $(METAL_TOP_BASE)/layout/eco.odb \
  $(METAL_TOP_BASE)/layout/eco.spef $(METAL_TOP_BASE)/reports/spares.txt flow/oct_top/setup.tcl \
  flow/oct_top/figures.tcl $(METAL_TOP_FLOW_DIR)/settings.tcl $(TOP1200_SDC) $(METAL_TOP_SLICE_LIBS) FORCE
	$(synth_stamp)

$(METAL_TOP_LAYOUT)/eco.odb: $(METAL_TOP_LAYOUT)/eco.sum
	$(call metal_top_run,flow/eco/metal_eco.tcl,TOP_DB_IN=$(METAL_TOP_BASE)/layout/eco.odb METAL_LEVEL=top \
	  METAL_LAYOUT_DIR=$(METAL_TOP_LAYOUT) METAL_REPORT_DIR=$(METAL_TOP_REPORT) \
	  METAL_SPEF_IN=$(METAL_TOP_BASE)/layout/eco.spef METAL_TAPS=$(METAL_TOP_REPORT)/taps.txt \
	  METAL_CLUSTERS=$(METAL_TOP_BASE)/reports/spares.txt METAL_CHAINS_IN=$(METAL_TOP_BASE)/layout/scan_chains.txt,eco)
	grep -E '^(taken|spares taken|moved|worst|routing)' $(METAL_TOP_REPORT)/eco.rpt $(METAL_TOP_REPORT)/spares_taken.rpt

$(METAL_TOP_LAYOUT)/eco.def $(METAL_TOP_LAYOUT)/eco.v $(METAL_TOP_LAYOUT)/eco.spef: $(METAL_TOP_LAYOUT)/eco.odb

# Figures of the changed top at the slow and fast corners, by the top's final stage
$(METAL_TOP_REPORT)/final.sum: flow/oct_top/final.tcl $(METAL_TOP_LAYOUT)/eco.odb FORCE
	$(synth_stamp)

$(METAL_TOP_REPORT)/final.txt: $(METAL_TOP_REPORT)/final.sum
	$(call metal_top_run,flow/oct_top/final.tcl,TOP_DB_IN=$(METAL_TOP_LAYOUT)/eco.odb,final)

# GDS, merged with the 2.2 slice
$(METAL_TOP)/final/gds.sum: flow/common/stream_gds.py $(METAL_TOP_LAYOUT)/eco.def $(METAL_SLICE_VIEWS)/oct_slice.lef \
  $(METAL_SLICE_FINAL)/oct_slice.gds FORCE
	$(synth_stamp)

$(METAL_TOP)/final/oct_top.gds: $(METAL_TOP)/final/gds.sum
	@mkdir -p $(METAL_TOP_LOGS)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(METAL_TOP_LAYOUT)/eco.def -rd gds_file=$@ \
	  -rd lefs="$(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(METAL_SLICE_VIEWS)/oct_slice.lef" \
	  -rd cell_gds="$(filter-out $(SLICE_GDS),$(TOP_CELL_GDS)) $(METAL_SLICE_FINAL)/oct_slice.gds" \
	  -rd allow_empty='fakeregfile_.*' -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  > $(METAL_TOP_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(METAL_TOP_LOGS)/gds.log; exit 1; }
	tail -3 $(METAL_TOP_LOGS)/gds.log

# The change's nets in the top's netlist against the 2.2 terms
$(METAL_TOP_REPORT)/verify.txt: $(METAL_TOP_LAYOUT)/eco.v $(METAL_TOP_REPORT)/taps.txt flow/eco/spare_trial_taps.py
	python3 flow/eco/spare_trial_taps.py --netlist $< --module oct_top --libs $(TRIAL_LIBRARIES) \
	  $(METAL_SLICE_VIEWS)/oct_slice_ss.lib --verify $(METAL_TOP_REPORT)/taps.txt --prefix eco_ --out $@.new
	mv $@.new $@

# Masks of 2.2 against 2.1
# Each level's GDS is compared with 2.1's layer by layer, the top's without its slices, which the slice's own
# comparison covers. Only the layers that the change reroutes, V1 to M5, may differ.
METAL_MASKS      := V1 M2 V2 M3 V3 M4 V4 M5
METAL_MASK_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
METAL_MASK_CASES := $(METAL_BUILD)/mask_cases

.PHONY: metal-mask-check metal-mask-check-fault
metal-mask-check: $(METAL_SLICE_FINAL)/oct_slice.gds $(METAL_TOP)/final/oct_top.gds \
  $(SLICE_SPARES_FINAL_DIR)/oct_slice.gds $(TOP_SPARES_BUILD)/final/oct_top.gds
	$$PYTHON_EXE checks/mask_diff.py --before $(SLICE_SPARES_FINAL_DIR)/oct_slice.gds \
	  --after $(METAL_SLICE_FINAL)/oct_slice.gds --cell oct_slice --layers $(METAL_MASK_LAYERS) \
	  --may-change $(METAL_MASKS) | tee $(METAL_SLICE_REPORT)/masks.rpt; test $${PIPESTATUS[0]} -eq 0
	$$PYTHON_EXE checks/mask_diff.py --before $(TOP_SPARES_BUILD)/final/oct_top.gds \
	  --after $(METAL_TOP)/final/oct_top.gds --cell oct_top --skip oct_slice --layers $(METAL_MASK_LAYERS) \
	  --may-change $(METAL_MASKS) | tee $(METAL_TOP_REPORT)/masks.rpt; test $${PIPESTATUS[0]} -eq 0

# The comparison must reject a copy of the 2.2 slice with one M1 rectangle more, and the 2.2 slice against
# itself, where no mask differs.
metal-mask-check-fault: $(METAL_SLICE_FINAL)/oct_slice.gds
	@mkdir -p $(METAL_MASK_CASES)
	$$PYTHON_EXE tests/cases/mask_diff_extra_shape.py $(METAL_SLICE_FINAL)/oct_slice.gds oct_slice \
	  $(METAL_MASK_CASES)/extra_m1.gds
	@$$PYTHON_EXE checks/mask_diff.py --before $(METAL_SLICE_FINAL)/oct_slice.gds --after $(METAL_MASK_CASES)/extra_m1.gds \
	  --cell oct_slice --layers $(METAL_MASK_LAYERS) --may-change $(METAL_MASKS) > $(METAL_MASK_CASES)/extra_m1.log; \
	  status=$$?; line=$$(grep -m1 '^FAIL masks: M1 ' $(METAL_MASK_CASES)/extra_m1.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected extra_m1: $$line"; \
	  else echo "NOT REJECTED extra_m1 (exit $$status)"; exit 1; fi
	@$$PYTHON_EXE checks/mask_diff.py --before $(METAL_SLICE_FINAL)/oct_slice.gds --after $(METAL_SLICE_FINAL)/oct_slice.gds \
	  --cell oct_slice --layers $(METAL_MASK_LAYERS) --may-change $(METAL_MASKS) > $(METAL_MASK_CASES)/same.log; \
	  status=$$?; line=$$(grep -m1 '^FAIL masks: no mask' $(METAL_MASK_CASES)/same.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected same: $$line"; \
	  else echo "NOT REJECTED same (exit $$status)"; exit 1; fi

# Picture of the slice's change: the wires that differ from 2.1 and the spares taken
.PHONY: metal-slice-image
metal-slice-image: doc/images/oct_slice_metal_changes.png

doc/images/oct_slice_metal_changes.png: flow/eco/metal_image.py $(METAL_SLICE_FINAL)/oct_slice.gds \
  $(SLICE_SPARES_FINAL_DIR)/oct_slice.gds $(METAL_SLICE_REPORT)/spares_taken.rpt
	@mkdir -p $(METAL_SLICE)/images
	$$PYTHON_EXE flow/eco/metal_image.py $(SLICE_SPARES_FINAL_DIR)/oct_slice.gds $(METAL_SLICE_FINAL)/oct_slice.gds \
	  $(METAL_SLICE_REPORT)/spares_taken.rpt $(METAL_SLICE)/images/oct_slice_changes.png
	convert $(METAL_SLICE)/images/oct_slice_changes.png -resize 800x -set comment 'Generated by flow/eco/metal_image.py' $@
