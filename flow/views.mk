# Hand-off views of both levels, written from the final routed databases and read back
# The routed databases, DEFs and SPEFs are read here and never built, so they stand in recipes and
# stamps and not as prerequisites. Run the layout flows first.
HANDOFF    := build/handoff
READBACK   := $(HANDOFF)/readback
VIEWS_WORK := build/views
VIEW_STA    = sta -no_splash -no_init -threads $(THREADS) -exit

.PHONY: views views-fault
$(HANDOFF)/% $(VIEWS_WORK)/% views views-fault: override THREADS := 4

# Routed inputs
VIEW_DB_oct_slice   := build/oct_slice/final/oct_slice.odb
VIEW_DEF_oct_slice  := build/oct_slice/final/oct_slice.def
VIEW_SPEF_oct_slice := build/oct_slice/final/oct_slice.spef
VIEW_DB_oct_top     := build/oct_top/layout/eco.odb
VIEW_DEF_oct_top    := build/oct_top/layout/eco.def
VIEW_SPEF_oct_top   := build/oct_top/layout/eco.spef

# Kit views
# Each library group is read in the edition that synthesis and sign-off read. The register files
# have one typical view, which serves every corner.
VIEW_KIT      := $(FLOW_HOME)/platforms/asap7
VIEW_EDITIONS := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SIMPLE:211120.lib.gz SEQ:220123.lib
view_libs = $(foreach vt,RVT LVT SLVT,$(foreach edition,$(VIEW_EDITIONS), \
              $(VIEW_KIT)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(edition)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(edition))))) \
            $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(VIEW_KIT)/lib/NLDM/$(macro).lib)
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
upper = $(shell echo $(1) | tr a-z A-Z)

# Per level
# Constraints of each level by mode, and the scripts that build the top's H-tree. Release 2.0 names its own.
VIEW_CONSTRAINTS_oct_slice ?= constraints/oct_slice
VIEW_CONSTRAINTS_oct_top   ?= constraints/oct_top
VIEW_HTREE_SCRIPTS         ?= flow/oct_top/clock.tcl tools/hooks/oct_top_htree.tcl

# The slice keeps its supply on M5 under its obstructions. The top's supply straps on M8 and M9
# become pin shapes of its abstract, and those layers leave its obstructions.
VIEW_SUPPLY_oct_slice :=
VIEW_SUPPLY_oct_top   := M8 M9
VIEW_GDS_LEFS_oct_slice := $(SLICE_LEFS)
VIEW_GDS_LEFS_oct_top   := $(filter-out %/fakeregfile_128x64.lef %/fakeregfile_64x64.lef,$(SLICE_LEFS)) \
                           $(HANDOFF)/oct_slice/oct_slice.lef
VIEW_CELL_GDS_oct_slice := $(SLICE_CELL_GDS)
VIEW_CELL_GDS_oct_top   := $(SLICE_CELL_GDS) $(HANDOFF)/oct_slice/oct_slice.gds
VIEW_BLOCKS_oct_top     := $(HANDOFF)/oct_slice/oct_slice.lef $(HANDOFF)/oct_slice/oct_slice.gds

# The top's timing model is timed flat, with the slice netlist and one parasitics file read for
# each slice copy by read_spef -path.
VIEW_MODEL_NETLISTS_oct_slice := $(HANDOFF)/oct_slice/oct_slice.v
VIEW_MODEL_NETLISTS_oct_top   := $(HANDOFF)/oct_slice/oct_slice.v $(HANDOFF)/oct_top/oct_top.v
VIEW_MODEL_BLOCK_oct_top      := oct_slice
VIEW_MODEL_INPUTS_oct_slice    = $(VIEW_MODEL_NETLISTS_oct_slice) $(HANDOFF)/oct_slice/oct_slice.spef
VIEW_MODEL_INPUTS_oct_top      = $(VIEW_MODEL_NETLISTS_oct_top) $(HANDOFF)/oct_slice/oct_slice.spef \
                                 $(HANDOFF)/oct_top/oct_top.spef

# Constraints are resolved on the level as sign-off reads it, the top with the slice's timing views.
VIEW_SDC_LIBS_oct_top = $(HANDOFF)/oct_slice/oct_slice_ss.lib $(HANDOFF)/oct_slice/oct_slice_ff.lib

# Checksum stamps
# A stamp is rewritten only when the checksums of its inputs change, so a view is written again on
# new content and not on a new time stamp. The argument names the inputs that have no rule here.
define views_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one session; a failed session shows the end of its log.
define views_run
	@mkdir -p $(@D) $(VIEWS_WORK)/logs
	$(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/logs/$(1).log; exit 1; }
endef

# Copies a file only when its content changed.
define views_copy
	@mkdir -p $(@D)
	@test -f $(1) || { echo "not run: $(1) is missing"; exit 1; }
	@cmp -s $(1) $@ || { cp $(1) $@; echo "copied $(1) to $@"; }
endef

# Views of one level
define level_views
$(VIEWS_WORK)/$(1)/layout.sum: flow/views/layout_views.tcl FORCE
	$$(call views_stamp,$$(VIEW_DB_$(1)))

$(HANDOFF)/$(1)/$(1).lef: $(VIEWS_WORK)/$(1)/layout.sum
	$$(call views_run,$(1)_layout,VIEW_DB=$$(VIEW_DB_$(1)) VIEW_LEF=$$@ VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  VIEW_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v VIEW_SUPPLY_LAYERS="$$(VIEW_SUPPLY_$(1))" \
	  $$(PNR_RUN) flow/views/layout_views.tcl)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF)/$(1)/$(1).lef ;

# The kit has one set of extraction rules, so each level has one SPEF for every corner.
$(HANDOFF)/$(1)/$(1).spef: FORCE
	$$(call views_copy,$$(VIEW_SPEF_$(1)))

$(VIEWS_WORK)/$(1)/gds.sum: flow/common/stream_gds.py $$(VIEW_BLOCKS_$(1)) FORCE
	$$(call views_stamp,$$(VIEW_DEF_$(1)))

# KLayout streams the routed DEF with the cells' layouts, at the top with the slice's GDS. The
# register files have no layout in the kit and stay empty cells.
$(HANDOFF)/$(1)/$(1).gds: $(VIEWS_WORK)/$(1)/gds.sum
	$$(call views_run,$(1)_gds,klayout -zz -r flow/common/stream_gds.py -rd def_file=$$(VIEW_DEF_$(1)) -rd gds_file=$$@ \
	  -rd lefs="$$(VIEW_GDS_LEFS_$(1))" -rd cell_gds="$$(VIEW_CELL_GDS_$(1))" -rd allow_empty='fakeregfile_.*' \
	  -rd tech=$(VIEW_KIT)/KLayout/asap7.lyt)

# Timing models read the functional constraints without their driving cells, because a driver on
# the clock port would be counted into every arc of the model.
$(VIEWS_WORK)/$(1)/model.sdc: $$(VIEW_CONSTRAINTS_$(1))/func.sdc
	@mkdir -p $$(@D)
	@grep -v '^\s*set_driving_cell' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Timing model of one level at one corner, each in a session of its own
# The layout tool writes the models, as it writes the slice views that the top was laid out and signed
# off against. Its arcs take the clock pin's transition as a table index. Through three slice pins of the
# release top, the top timed with its slice model read within 1.3 ps of flat timing, and with OpenSTA's
# model hold arrived 17 to 22 ps late, so OpenSTA's model writer is not used.
define level_model
$(VIEWS_WORK)/$(1)/$(2).lib.sum: flow/views/timing_model.tcl flow/views/parasitics.tcl flow/views.mk tools/tools.mk \
  $(VIEWS_WORK)/$(1)/model.sdc $$(VIEW_MODEL_INPUTS_$(1)) FORCE
	$$(call views_stamp,$$(call view_libs,$(call upper,$(2))) /opt/signoff/sdc.tcl)

$(HANDOFF)/$(1)/$(1)_$(2).lib: $(VIEWS_WORK)/$(1)/$(2).lib.sum
	$$(call views_run,$(1)_model_$(2),VIEW_LIBS="$$(call view_libs,$(call upper,$(2)))" VIEW_TOP=$(1) \
	  VIEW_NETLISTS="$$(VIEW_MODEL_NETLISTS_$(1))" VIEW_SDC=$(VIEWS_WORK)/$(1)/model.sdc \
	  VIEW_SPEF=$(HANDOFF)/$(1)/$(1).spef VIEW_BLOCK=$$(VIEW_MODEL_BLOCK_$(1)) \
	  VIEW_BLOCK_SPEF=$(HANDOFF)/oct_slice/oct_slice.spef VIEW_LIB=$$@ $$(PNR_RUN) flow/views/timing_model.tcl)
endef

# Constraints of one level and mode, as sign-off reads them on the routed level
define level_constraints
$(VIEWS_WORK)/$(1)/$(2).sdc.sum: flow/views/constraints.tcl $$(VIEW_CONSTRAINTS_$(1))/$(2).sdc $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/$(1)/$(1).spef $$(VIEW_SDC_LIBS_$(1)) FORCE
	$$(call views_stamp,$$(call view_libs,SS) $$(call view_libs,FF) /opt/signoff/sdc.tcl)

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(VIEWS_WORK)/$(1)/$(2).sdc.sum
	$$(call views_run,$(1)_sdc_$(2),VIEW_LIBS_SS="$$(call view_libs,SS) $$(filter %_ss.lib,$$(VIEW_SDC_LIBS_$(1)))" \
	  VIEW_LIBS_FF="$$(call view_libs,FF) $$(filter %_ff.lib,$$(VIEW_SDC_LIBS_$(1)))" VIEW_TOP=$(1) \
	  VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v VIEW_SPEF=$(HANDOFF)/$(1)/$(1).spef VIEW_SDC=$$(VIEW_CONSTRAINTS_$(1))/$(2).sdc \
	  VIEW_OUT=$$@ $$(VIEW_STA) flow/views/constraints.tcl)
endef

$(foreach level,oct_slice oct_top,$(eval $(call level_views,$(level))))
$(foreach level,oct_slice oct_top,$(foreach corner,$(VIEW_CORNERS),$(eval $(call level_model,$(level),$(corner)))))
$(foreach level,oct_slice oct_top,$(foreach mode,$(VIEW_MODES),$(eval $(call level_constraints,$(level),$(mode)))))

# H-tree script
# The top's clock stage builds the tree, and its hook keeps the branches on M6 and M7.
$(HANDOFF)/oct_top/clock_htree.tcl: $(VIEW_HTREE_SCRIPTS)
	@mkdir -p $(@D)
	@for file in $^; do echo "# $$file"; cat $$file; echo; done > $@

VIEW_FILES = $(foreach level,oct_slice oct_top,$(addprefix $(HANDOFF)/$(level)/$(level), \
               .gds .lef .v _pg.v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
               $(foreach mode,$(VIEW_MODES),_$(mode).sdc))) \
             $(HANDOFF)/oct_top/clock_htree.tcl

# Read-back
# Every session prints a marker before each file that it reads. The judge charges each error or
# warning to the view read last, adds the session's own failed checks, and fails every view of a
# session that stopped early.
RB_KIT_LEFS := $(foreach lef,$(SLICE_LEFS),kit lef $(lef))
RB_LAYOUT   = RB_SUPPLY_NETLIST=$(1) RB_MASTER= RB_ALL_CONNECTED=0 $(PNR_RUN) flow/views/readback_layout.tcl

# Arguments: session, command, views judged, folder
define readback
	@mkdir -p $(4)
	@$(2) > $(4)/$(1).log 2>&1; python3 flow/views/judge.py session $(1) $(4)/$(1).log $$? $(3) > $(4)/$(1).result
	@cat $(4)/$(1).result
endef

$(VIEWS_WORK)/oct_top/wrapper.v: flow/views/wrapper.py $(HANDOFF)/oct_top/oct_top.v
	python3 flow/views/wrapper.py $(HANDOFF)/oct_top/oct_top.v oct_top oct_top_chip $@

# Abstracts: the slice's with the top netlist, which places eight copies, and the top's with a
# netlist that holds one copy of the top.
RB_SLICE_LEF = RB_READS="$(RB_KIT_LEFS) oct_slice.lef lef $(1) oct_top.v verilog $(HANDOFF)/oct_top/oct_top.v" \
  RB_TOP=oct_top RB_LINK_VIEW=oct_top.v RB_SUPPLY_NETLIST=0 RB_MASTER=oct_slice RB_MASTER_VIEW=oct_slice.lef \
  RB_PIN_EDGES=west RB_SUPPLY_LAYERS=M5 RB_OBS_LAYERS="M1 M2 M3 M4 M5" RB_COPIES=8 RB_ALL_CONNECTED=0 \
  $(PNR_RUN) flow/views/readback_layout.tcl
RB_TOP_LEF = RB_READS="$(RB_KIT_LEFS) oct_slice.lef lef $(HANDOFF)/oct_slice/oct_slice.lef oct_top.lef lef $(1) \
  oct_top.lef verilog $(VIEWS_WORK)/oct_top/wrapper.v" RB_TOP=oct_top_chip RB_LINK_VIEW=oct_top.lef \
  RB_SUPPLY_NETLIST=0 RB_MASTER=oct_top RB_MASTER_VIEW=oct_top.lef RB_PIN_EDGES="north south" \
  RB_SUPPLY_LAYERS="M8 M9" RB_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7" RB_COPIES=1 RB_ALL_CONNECTED=1 \
  $(PNR_RUN) flow/views/readback_layout.tcl

$(READBACK)/layout_slice_lef.result: flow/views/readback_layout.tcl flow/views/judge.py \
  $(HANDOFF)/oct_slice/oct_slice.lef $(HANDOFF)/oct_top/oct_top.v
	$(call readback,layout_slice_lef,$(call RB_SLICE_LEF,$(HANDOFF)/oct_slice/oct_slice.lef),oct_slice.lef oct_top.v,$(READBACK))

$(READBACK)/layout_top_lef.result: flow/views/readback_layout.tcl flow/views/judge.py \
  $(HANDOFF)/oct_slice/oct_slice.lef $(HANDOFF)/oct_top/oct_top.lef $(VIEWS_WORK)/oct_top/wrapper.v
	$(call readback,layout_top_lef,$(call RB_TOP_LEF,$(HANDOFF)/oct_top/oct_top.lef),oct_slice.lef oct_top.lef,$(READBACK))

# Netlists in the layout tool; those with supply pins must join every cell's supply.
$(READBACK)/layout_slice_netlist.result: flow/views/readback_layout.tcl flow/views/judge.py $(HANDOFF)/oct_slice/oct_slice.v
	$(call readback,layout_slice_netlist,RB_READS="$(RB_KIT_LEFS) oct_slice.v verilog $(HANDOFF)/oct_slice/oct_slice.v" \
	  RB_TOP=oct_slice RB_LINK_VIEW=oct_slice.v $(call RB_LAYOUT,0),oct_slice.v,$(READBACK))

$(READBACK)/layout_slice_pg.result: flow/views/readback_layout.tcl flow/views/judge.py $(HANDOFF)/oct_slice/oct_slice_pg.v
	$(call readback,layout_slice_pg,RB_READS="$(RB_KIT_LEFS) oct_slice_pg.v verilog $(HANDOFF)/oct_slice/oct_slice_pg.v" \
	  RB_TOP=oct_slice RB_LINK_VIEW=oct_slice_pg.v $(call RB_LAYOUT,1),oct_slice_pg.v,$(READBACK))

$(READBACK)/layout_top_pg.result: flow/views/readback_layout.tcl flow/views/judge.py $(HANDOFF)/oct_slice/oct_slice.lef \
  $(HANDOFF)/oct_top/oct_top_pg.v
	$(call readback,layout_top_pg,RB_READS="$(RB_KIT_LEFS) oct_slice.lef lef $(HANDOFF)/oct_slice/oct_slice.lef \
	  oct_top_pg.v verilog $(HANDOFF)/oct_top/oct_top_pg.v" RB_TOP=oct_top RB_LINK_VIEW=oct_top_pg.v \
	  $(call RB_LAYOUT,1),oct_slice.lef oct_top_pg.v,$(READBACK))

# Timing: netlist, parasitics and constraints of each level at each corner and mode, the top with the
# slice's timing view of that corner. Arguments: level, mode, corner, SPEF file. A path through a slice
# is asked for in functional mode only. In shift mode the slice clocks pass the root gates with their
# scan enable held high, which the timer treats as passing no rising edge, so it finds no path there.
RB_TIMING = RB_KIT_LIBS="$(call view_libs,$(call upper,$(3)))" \
  RB_LIBS="$(if $(filter oct_top,$(1)),oct_slice_$(3).lib $(HANDOFF)/oct_slice/oct_slice_$(3).lib)" \
  RB_NETLIST="$(1).v $(HANDOFF)/$(1)/$(1).v" RB_TOP=$(1) RB_SPEF="$(1).spef $(4)" \
  RB_SDC="$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_$(2).sdc" \
  RB_BLOCK="$(if $(filter oct_top,$(1)),$(if $(filter func,$(2)),oct_slice_$(3).lib oct_slice))" \
  $(VIEW_STA) flow/views/readback_timing.tcl

define timing_readback
$(READBACK)/timing_$(1)_$(2)_$(3).result: flow/views/readback_timing.tcl flow/views/parasitics.tcl flow/views/judge.py \
  $(addprefix $(HANDOFF)/$(1)/$(1),.v .spef _$(2).sdc) $(if $(filter oct_top,$(1)),$(HANDOFF)/oct_slice/oct_slice_$(3).lib)
	$$(call readback,timing_$(1)_$(2)_$(3),$$(call RB_TIMING,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).spef), \
	  $(1).v $(1).spef $(1)_$(2).sdc $(if $(filter oct_top,$(1)),oct_slice_$(3).lib),$(READBACK))
endef

# The top's own timing view, with a netlist that holds one copy of the top
define model_readback
$(READBACK)/timing_oct_top_lib_$(1).result: flow/views/readback_timing.tcl flow/views/judge.py \
  $(HANDOFF)/oct_top/oct_top_$(1).lib $(VIEWS_WORK)/oct_top/wrapper.v
	$$(call readback,timing_oct_top_lib_$(1),RB_KIT_LIBS= RB_LIBS="oct_top_$(1).lib $(HANDOFF)/oct_top/oct_top_$(1).lib" \
	  RB_NETLIST="oct_top_$(1).lib $(VIEWS_WORK)/oct_top/wrapper.v" RB_TOP=oct_top_chip RB_SPEF= RB_SDC= RB_BLOCK= \
	  $$(VIEW_STA) flow/views/readback_timing.tcl,oct_top_$(1).lib,$(READBACK))
endef

$(foreach level,oct_slice oct_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call timing_readback,$(level),$(mode),$(corner))))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_readback,$(corner))))

# GDS: one top cell with the abstract's outline, the top with eight slices that bring their layout
define gds_readback
$(READBACK)/gds_$(1).result: flow/views/readback_gds.py flow/views/judge.py $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef
	$$(call readback,gds_$(1),klayout -zz -r flow/views/readback_gds.py -rd gds_file=$(HANDOFF)/$(1)/$(1).gds \
	  -rd lef_file=$(HANDOFF)/$(1)/$(1).lef -rd top=$(1) -rd block=$(2) -rd copies=$(3) -rd allow_empty='fakeregfile_.*', \
	  $(1).gds,$(READBACK))
endef
$(eval $(call gds_readback,oct_slice,,0))
$(eval $(call gds_readback,oct_top,oct_slice,8))

READBACK_RESULTS = $(addprefix $(READBACK)/,layout_slice_lef.result layout_top_lef.result layout_slice_netlist.result \
                     layout_slice_pg.result layout_top_pg.result gds_oct_slice.result gds_oct_top.result \
                     $(foreach level,oct_slice oct_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                       timing_$(level)_$(mode)_$(corner).result))) \
                     $(foreach corner,$(VIEW_CORNERS),timing_oct_top_lib_$(corner).result))
READBACK_VIEWS = $(notdir $(filter-out %.tcl,$(VIEW_FILES)))

$(READBACK)/readback_summary.txt: $(READBACK_RESULTS) flow/views/judge.py FORCE
	python3 flow/views/judge.py summary $@ $(READBACK_RESULTS) -- $(READBACK_VIEWS)

views: $(VIEW_FILES) $(READBACK)/readback_summary.txt
	@cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(VIEW_FILES)) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# Bad views
# A truncated top abstract and a slice SPEF with one net renamed must each fail their read-back.
VIEWS_FAULTS := $(VIEWS_WORK)/faults

views-fault: $(HANDOFF)/oct_top/oct_top.lef $(HANDOFF)/oct_slice/oct_slice.spef $(HANDOFF)/oct_slice/oct_slice_func.sdc \
  $(HANDOFF)/oct_slice/oct_slice.v $(HANDOFF)/oct_slice/oct_slice.lef $(VIEWS_WORK)/oct_top/wrapper.v
	@mkdir -p $(VIEWS_FAULTS)
	python3 tests/cases/views_broken.py lef $(HANDOFF)/oct_top/oct_top.lef $(VIEWS_FAULTS)/oct_top.lef
	python3 tests/cases/views_broken.py spef $(HANDOFF)/oct_slice/oct_slice.spef $(VIEWS_FAULTS)/oct_slice.spef
	$(call readback,layout_top_lef,$(call RB_TOP_LEF,$(VIEWS_FAULTS)/oct_top.lef),oct_top.lef,$(VIEWS_FAULTS))
	$(call readback,timing_oct_slice_func_ss,$(call RB_TIMING,oct_slice,func,ss,$(VIEWS_FAULTS)/oct_slice.spef), \
	  oct_slice.spef,$(VIEWS_FAULTS))
	@grep -q '^FAIL oct_top.lef ' $(VIEWS_FAULTS)/layout_top_lef.result \
	  || { echo "the read-back passed a truncated abstract"; exit 1; }
	@grep -q '^FAIL oct_slice.spef ' $(VIEWS_FAULTS)/timing_oct_slice_func_ss.result \
	  || { echo "the read-back passed a SPEF with a renamed net"; exit 1; }
	@echo "the read-back rejected both bad views"
