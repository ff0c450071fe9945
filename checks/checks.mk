# Project checks beyond the sign-off command
include tools/checks_sim.mk

CHECKS_BUILD  := build/checks
CHECK_THREADS := 3
CHECK_TARGETS := checks checks-faults check-slvt check-hold-buffers check-utilization check-flat-timing \
                 check-flat-timing-estimate check-estimates check-clock-tree check-idle-power \
                 check-idle-power-estimate check-scan-shift check-xprop check-timing-models fault-timing-models
.PHONY: $(CHECK_TARGETS)
$(CHECK_TARGETS): override THREADS := $(CHECK_THREADS)

# Kit views
ASAP7           := $(FLOW_HOME)/platforms/asap7
CHECK_MACROS    := fakeregfile_128x64 fakeregfile_64x64
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS      := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) \
                   $(foreach macro,$(CHECK_MACROS),$(ASAP7)/lef/$(macro).lef)
check_libraries = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                    $(lastword $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))))) \
                  $(foreach macro,$(CHECK_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
MACRO_MODELS    := $(foreach macro,$(CHECK_MACROS),macros/$(macro).sv)

# Inputs from the flows
# The checks read these files and never build them, so they stand in recipes and not as prerequisites.
# ASAP7 has one set of wire values, so one extracted SPEF a level serves every corner.
SLICE_PLACED_DB  ?= build/oct_slice/layout/place.odb
SLICE_PLACED_NET ?= build/oct_slice/layout/place.v
SLICE_SYNTH_NET  ?= build/oct_slice/synth/oct_slice.v
SLICE_CHAINS     ?= build/oct_slice/layout/scan_chains.txt
SLICE_VIEW_LEF   ?= build/oct_slice/views/oct_slice.lef
SLICE_VIEW_SS    ?= build/oct_slice/views/oct_slice_ss.lib
SLICE_FINAL_DEF  ?= build/oct_slice/final/oct_slice.def
SLICE_FINAL_NET  ?= build/oct_slice/final/oct_slice.v
SLICE_FINAL_SPEF ?= build/oct_slice/final/oct_slice.spef
TOP_PLACED_DB    ?= build/oct_top/layout/place.odb
TOP_SYNTH_NET    ?= build/oct_top/synth/oct_top.v
TOP_CHAINS       ?= build/oct_top/layout/scan_chains.txt
TOP_FINAL_DEF    ?= build/oct_top/layout/eco.def
TOP_FINAL_NET    ?= build/oct_top/layout/eco.v
TOP_FINAL_SPEF   ?= build/oct_top/layout/eco.spef
ROUTED_INPUTS    := $(SLICE_FINAL_DEF) $(SLICE_FINAL_NET) $(SLICE_FINAL_SPEF) \
                    $(TOP_FINAL_DEF) $(TOP_FINAL_NET) $(TOP_FINAL_SPEF)

# A check that needs routed levels stops here until both are routed.
define routed_inputs
	@for file in $(ROUTED_INPUTS); do \
	  if [ ! -f $$file ]; then echo "not run: no routed layout ($$file is missing)"; exit 1; fi; \
	done
endef

checks: check-slvt check-hold-buffers check-utilization check-flat-timing check-clock-tree check-idle-power \
        check-scan-shift check-xprop

# Cell and area shares
# Each level is judged on its routed DEF, and a level that is not routed yet is reported as not run.
check-slvt:
	python3 checks/slvt_share.py --routed $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF)

check-hold-buffers:
	python3 checks/hold_buffers.py --routed --lef "$(CHECK_LEFS) $(SLICE_VIEW_LEF)" $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF)

check-utilization:
	python3 checks/utilization.py --routed --lef "$(CHECK_LEFS)" --slice $(SLICE_FINAL_DEF) --top $(TOP_FINAL_DEF) \
	  --slice-lef $(SLICE_VIEW_LEF)

# Estimated parasitics
# Before routing, the flat checks read netlists and wire estimates written from the placed databases.
ESTIMATE_DIR := $(CHECKS_BUILD)/estimate

ESTIMATE_TOP_NET    := $(ESTIMATE_DIR)/oct_top.v
ESTIMATE_SLICE_NET  := $(ESTIMATE_DIR)/oct_slice.v
ESTIMATE_TOP_SPEF   := $(ESTIMATE_DIR)/oct_top.spef
ESTIMATE_SLICE_SPEF := $(ESTIMATE_DIR)/oct_slice.spef

# A file is replaced only when its content changes, so that the netlist simulations are not rebuilt.
define estimate_run
	@test -f $(2) || { echo "not run: $(2) is missing"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)/new
	@ESTIMATE_LIBS="$(call check_libraries,SS) $(3)" ESTIMATE_DB=$(2) ESTIMATE_OUT=$(ESTIMATE_DIR)/new/$(1) \
	  $(PNR_RUN) checks/estimate_parasitics.tcl > $(ESTIMATE_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(ESTIMATE_DIR)/$(1).log; exit 1; }
	@for kind in v spef; do cmp -s $(ESTIMATE_DIR)/new/$(1).$$kind $(ESTIMATE_DIR)/$(1).$$kind \
	  || mv $(ESTIMATE_DIR)/new/$(1).$$kind $(ESTIMATE_DIR)/$(1).$$kind; done
	@echo "estimate of $(1) from $(2)"
endef

check-estimates:
	$(call estimate_run,oct_slice,$(SLICE_PLACED_DB))
	$(call estimate_run,oct_top,$(TOP_PLACED_DB),$(SLICE_VIEW_SS))


# Flat sessions
# Each session reads one mode at one corner, as sign-off does. Arguments: script, log folder, stage,
# modes, corners and the constraint files read for limits. The stage picks the netlists and SPEFs.
TOP_NET_routed    = $(TOP_FINAL_NET)
SLICE_NET_routed  = $(SLICE_FINAL_NET)
TOP_SPEF_routed   = $(TOP_FINAL_SPEF)
SLICE_SPEF_routed = $(SLICE_FINAL_SPEF)
TOP_NET_placed    = $(ESTIMATE_TOP_NET)
SLICE_NET_placed  = $(ESTIMATE_SLICE_NET)
TOP_SPEF_placed   = $(ESTIMATE_TOP_SPEF)
SLICE_SPEF_placed = $(ESTIMATE_SLICE_SPEF)
FLAT_FUNC_SDC  ?= constraints/oct_top/func.sdc
FLAT_SHIFT_SDC ?= constraints/oct_top/shift.sdc
FLAT_SUMMARY = ESTIMATE|PASS|FAIL|flat timing|setup|hold|registers|flops|insertion|skew|clock-path|no constraint
FLAT_ENV = FLAT_LEFS="$(CHECK_LEFS)" FLAT_TOP=oct_top FLAT_BLOCK=oct_slice FLAT_BLOCK_COUNT=8 FLAT_CLOCK=core_clk

define flat_run
	@mkdir -p $(CHECKS_BUILD)/$(2)
	@status=0; for mode in $(4); do for corner in $(5); do \
	  case $$corner in SS) libraries="$(call check_libraries,SS)";; TT) libraries="$(call check_libraries,TT)";; \
	    *) libraries="$(call check_libraries,FF)";; esac; \
	  log=$(CHECKS_BUILD)/$(2)/$(3)_$${mode}_$$corner.log; \
	  $(FLAT_ENV) FLAT_LIBS="$$libraries" FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_STAGE=$(3) \
	    FLAT_SDC=$$([ $$mode = func ] && echo $(FLAT_FUNC_SDC) || echo $(FLAT_SHIFT_SDC)) FLAT_LIMIT_SDCS="$(6)" \
	    FLAT_TOP_NETLIST=$(TOP_NET_$(3)) FLAT_BLOCK_NETLIST=$(SLICE_NET_$(3)) FLAT_TOP_SPEF=$(TOP_SPEF_$(3)) \
	    FLAT_BLOCK_SPEF=$(SLICE_SPEF_$(3)) \
	    $(PNR_RUN) checks/$(1) > $$log 2>&1; \
	  code=$$?; grep -E "^($(FLAT_SUMMARY))" $$log; \
	  grep -qE '^(PASS|FAIL|ESTIMATE: .* meets)' $$log || tail -3 $$log; \
	  [ $$code -eq 0 ] || status=1; \
	done; done; exit $$status
endef

# Flat timing
check-flat-timing:
	$(routed_inputs)
	$(call flat_run,flat_timing.tcl,flat,routed,func shift,SS FF,)

check-flat-timing-estimate: check-estimates
	$(call flat_run,flat_timing.tcl,flat,placed,func shift,SS FF,)

# Clock tree
# Insertion and skew at every corner in both modes, and the clock-path slew wherever a constraint file of
# either level limits it. Release 2.0 names its own constraint files.
CLOCK_LIMIT_SDCS ?= $(wildcard constraints/oct_slice/*.sdc constraints/oct_top/*.sdc)

check-clock-tree:
	$(routed_inputs)
	$(call flat_run,clock_tree.tcl,clock,routed,func shift,SS TT FF,$(CLOCK_LIMIT_SDCS))

# Cell models for two-state netlist simulation
# Liberty gives the function of every cell but the clock gates and the physical cells, whose models
# stand in checks/cell_models.sv.
CHECK_CELL_MODELS := $(CHECKS_BUILD)/cells/cells.v checks/cell_models.sv
CELL_LIBRARIES     = $(filter-out $(foreach macro,$(CHECK_MACROS),%$(macro).lib),$(call check_libraries,TT))

$(CHECKS_BUILD)/cells/cells.v: checks/checks.mk
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach library,$(CELL_LIBRARIES),read_liberty -ignore_miss_func $(library);) \
	  write_verilog -noattr $@" \
	  > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }

# Scan shift
# The latest netlist of each level: the routed one once it exists, else the placed one.
SCAN_SLICE_NET ?= $(firstword $(wildcard $(SLICE_FINAL_NET)) $(SLICE_PLACED_NET))
SCAN_TOP_NET   ?= $(firstword $(wildcard $(TOP_FINAL_NET)) $(ESTIMATE_TOP_NET))
SCAN_MODELS     = $(addprefix --model ,$(CHECK_CELL_MODELS) $(MACRO_MODELS))
# Release 2.0 also holds its core-clock chains within a bar of their mean.
SCAN_BALANCE   ?=

check-scan-shift: $(CHECKS_BUILD)/cells/cells.v $(if $(filter $(ESTIMATE_TOP_NET),$(SCAN_TOP_NET)),check-estimates)
	python3 checks/scan_shift.py --top oct_slice --netlist $(SCAN_SLICE_NET) $(SCAN_MODELS) \
	  --report $(SLICE_CHAINS) --build $(CHECKS_BUILD)/scan/oct_slice --threads $(CHECK_THREADS)
	python3 checks/scan_shift.py --top oct_top --netlist $(SCAN_TOP_NET) --netlist $(SCAN_SLICE_NET) $(SCAN_MODELS) \
	  --report $(SLICE_CHAINS)@0,4,8,12,16,20,24,28 --report $(TOP_CHAINS) \
	  --build $(CHECKS_BUILD)/scan/oct_top --threads $(CHECK_THREADS) $(SCAN_BALANCE)

# Four-state run from an unknown start
KIT_CELLS  := $(ASAP7)/verilog/stdcell
KIT_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_CELLS)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
              $(KIT_CELLS)/empty.v

$(CHECKS_BUILD)/cells/kit.v: checks/kit_models.py
	@mkdir -p $(@D)
	python3 checks/kit_models.py $@ $(KIT_MODELS)

# One level's harness: the simulator's exit and the harness's verdict both count. Arguments: level,
# name of the run, its netlists.
define xprop_run
	@for file in $(3); do test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHECKS_BUILD)/xprop
	@printf '%s\n' $(CHECKS_BUILD)/cells/kit.v $(MACRO_MODELS) $(3) checks/xprop_$(1)_tb.sv > $(CHECKS_BUILD)/xprop/$(2).f
	@$(call XPROP_SIM,$(CHECKS_BUILD)/xprop/$(2).f,xprop_$(1)_tb) > $(CHECKS_BUILD)/xprop/$(2).log 2>&1; \
	  status=$$?; grep -E 'XPROP|unknown control|records' $(CHECKS_BUILD)/xprop/$(2).log; \
	  grep -q '^XPROP PASS' $(CHECKS_BUILD)/xprop/$(2).log && [ $$status -eq 0 ] || \
	  { tail -3 $(CHECKS_BUILD)/xprop/$(2).log; echo "FAIL xprop $(2) (exit $$status)"; exit 1; }
endef

# The synthesized netlists by default. Sign-off names the routed ones, whose tap, fill and decap cells the
# kit models cover too.
XPROP_SLICE_NET ?= $(SLICE_SYNTH_NET)
XPROP_TOP_NET   ?= $(TOP_SYNTH_NET)

check-xprop: $(CHECKS_BUILD)/cells/kit.v
	$(call xprop_run,slice,slice,$(XPROP_SLICE_NET))
	$(call xprop_run,top,top,$(XPROP_TOP_NET) $(XPROP_SLICE_NET))

# Idle power
# The testbench's workload runs on both levels' netlists in the simulator, and the power of its steady
# window and its idle tail is read at the typical corner in the functional mode.
# Release 2.0 names its own constraints and clock period, and 2.2 its patched testbench, whose model reads the
# new register map revision.
POWER_SDC      ?= constraints/oct_top/func.sdc
POWER_PLUSARGS ?= +test=workload +period_ns=0.943
POWER_BENCH    ?= tb/oct_ref_model.sv tb/oct_top_tb.sv

define power_run
	@mkdir -p $(CHECKS_BUILD)/power/$(1)
	@printf '%s\n' $(CHECKS_BUILD)/cells/kit.v $(MACRO_MODELS) $(TOP_NET_$(1)) $(SLICE_NET_$(1)) \
	  $(POWER_BENCH) checks/power_window.sv > $(CHECKS_BUILD)/power/$(1)/files.f
	@$(FLAT_ENV) FLAT_LIBS="$(call check_libraries,TT)" FLAT_MODE=func FLAT_CORNER=TT FLAT_STAGE=$(1) \
	  FLAT_SDC=$(POWER_SDC) FLAT_TOP_NETLIST=$(TOP_NET_$(1)) FLAT_BLOCK_NETLIST=$(SLICE_NET_$(1)) \
	  FLAT_TOP_SPEF=$(TOP_SPEF_$(1)) FLAT_BLOCK_SPEF=$(SLICE_SPEF_$(1)) python3 checks/idle_power.py $(2) \
	  --plusargs "$(POWER_PLUSARGS)" \
	  --netlist $(TOP_NET_$(1)) --netlist $(SLICE_NET_$(1)) \
	  --simulate "$(call POWER_SIM,$(CHECKS_BUILD)/power/$(1)/files.f)" --build $(CHECKS_BUILD)/power/$(1) \
	  --power "$(PNR_RUN) checks/power_report.tcl" $(POWER_WINDOWS)
endef

check-idle-power: $(CHECKS_BUILD)/cells/kit.v
	$(routed_inputs)
	$(call power_run,routed)

check-idle-power-estimate: $(CHECKS_BUILD)/cells/kit.v check-estimates
	$(call power_run,placed,--estimate)

# Bad inputs
# Each check runs on its case in tests/cases/ and must fail with the expected line. The flat, scan and
# power cases start from the placed levels, since a bad design of that size cannot be kept as a file.
FAULTS := $(CHECKS_BUILD)/faults

define expect_fail
	@mkdir -p $(FAULTS)
	@$(2) > $(FAULTS)/$(1).log 2>&1; status=$$?; \
	  line=$$(grep -m1 -E '$(3)' $(FAULTS)/$(1).log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected $(1): $$line"; \
	  else echo "NOT REJECTED $(1) (exit $$status), see $(FAULTS)/$(1).log"; exit 1; fi
endef

FAULT_SLVT        = python3 checks/slvt_share.py tests/cases/check_slvt_share.def
FAULT_HOLD        = python3 checks/hold_buffers.py --lef "$(CHECK_LEFS)" tests/cases/check_hold_buffers.def
FAULT_UTILIZATION = python3 checks/utilization.py --routed --lef "$(CHECK_LEFS)" --copies 4 \
                      --slice tests/cases/check_utilization_slice.def --top tests/cases/check_utilization_top.def \
                      --slice-lef tests/cases/check_utilization_block.lef
FAULT_FLAT        = $(MAKE) --no-print-directory check-flat-timing-estimate \
                      FLAT_FUNC_SDC=tests/cases/check_flat_timing.sdc
FAULT_CLOCK       = $(MAKE) --no-print-directory fault-clock-tree
FAULT_SCAN        = python3 tests/cases/check_scan_shift.py $(SLICE_PLACED_NET) $(SLICE_CHAINS) 2 100 \
                      $(FAULTS)/scan_bypass.v && python3 checks/scan_shift.py --top oct_slice \
                      --netlist $(FAULTS)/scan_bypass.v $(SCAN_MODELS) --report $(SLICE_CHAINS) \
                      --build $(FAULTS)/scan --threads $(CHECK_THREADS)
FAULT_XPROP       = python3 tests/cases/check_xprop_reset.py $(SLICE_SYNTH_NET) $(FAULTS)/xprop_reset.v && \
                      $(MAKE) --no-print-directory fault-xprop
FAULT_POWER       = $(MAKE) --no-print-directory check-idle-power-estimate \
                      POWER_WINDOWS=--windows=tests/cases/check_idle_power_windows.txt 

FAULT_MODELS      = $(MAKE) --no-print-directory fault-timing-models
FAULT_LIMIT_SDCS  = $(CLOCK_LIMIT_SDCS) tests/cases/check_clock_slew.sdc

.PHONY: fault-clock-tree fault-xprop
fault-clock-tree: check-estimates
	$(call flat_run,clock_tree.tcl,faults,placed,func,SS,$(FAULT_LIMIT_SDCS))

fault-xprop: $(CHECKS_BUILD)/cells/kit.v
	$(call xprop_run,slice,slice_reset,$(FAULTS)/xprop_reset.v)

checks-faults: $(CHECKS_BUILD)/cells/cells.v $(CHECKS_BUILD)/cells/kit.v
	$(call expect_fail,slvt,$(FAULT_SLVT),^FAIL slvt_share .*30.0%)
	$(call expect_fail,hold_buffers,$(FAULT_HOLD),^FAIL hold_buffers .*18.67%)
	$(call expect_fail,utilization,$(FAULT_UTILIZATION),^FAIL utilization .*9.0%)
	$(call expect_fail,channels,$(FAULT_UTILIZATION),^FAIL channel u_slice0 u_slice2: 15.000 um)
	$(call expect_fail,flat_timing,$(FAULT_FLAT),^FAIL flat_timing func SS: setup WNS .* hold WNS)
	$(call expect_fail,clock_tree,$(FAULT_CLOCK),^FAIL clock_tree func SS: .*over the slew limit)
	$(call expect_fail,scan_shift,$(FAULT_SCAN),^FAIL chain 2: .* in the chain report)
	$(call expect_fail,xprop,$(FAULT_XPROP),XPROP FAIL slice)
	$(call expect_fail,idle_power,$(FAULT_POWER),^FAIL idle_power: .*100.0%)
	$(call expect_fail,timing_models,$(FAULT_MODELS),^over: cmpl input hold optimistic by 1[01]\.[0-9] ps at cmpl0_ready)
	@echo "every check rejected its bad input"

# Timing models against flat timing
# Each corner times the routed design flat, the top's model in a netlist of one copy, and the top netlist
# with the slice's model in every copy, all with one set of port constraints. Slacks are compared through
# every top port and every pin of one slice copy. A model may be 3 ps optimistic, which covers the
# interpolation in its tables, and 10 ps pessimistic. The default views are the hand-off's; release 1.1
# names its own netlists, parasitics and views through the same variables.
TIMING_VIEWS_TOP         ?= build/handoff/oct_top
TIMING_VIEWS_SLICE       ?= build/handoff/oct_slice
TIMING_VIEWS_SDC         ?= checks/timing_models.sdc
TIMING_VIEWS_CORNERS     ?= SS FF
TIMING_VIEWS_COPY        ?= u_slice0
TIMING_VIEWS_BUILD       ?= $(CHECKS_BUILD)/timing_models
TIMING_VIEWS_OPTIMISTIC  := 3
TIMING_VIEWS_PESSIMISTIC := 10
TIMING_VIEWS_TOP_GROUPS   = resets='core_rst_n|reg_rst_n' desc='desc.*' cmpl='cmpl.*' reg='reg_.*' scan='scan_.*'
TIMING_VIEWS_SLICE_GROUPS = descriptor='in_.*' record='out_.*' config='cfg_.*' reset=rst_n status=busy scan='scan_.*'

define timing_views_session
	$(FLAT_ENV) FLAT_LIBS="$(call check_libraries,$(2))" FLAT_MODE=func FLAT_CORNER=$(2) FLAT_STAGE=routed \
	  FLAT_SDC=$(TIMING_VIEWS_SDC) FLAT_TOP_NETLIST=$(TOP_FINAL_NET) FLAT_BLOCK_NETLIST=$(SLICE_FINAL_NET) \
	  FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_BLOCK_SPEF=$(SLICE_FINAL_SPEF) COMPARE_KIND=$(1) \
	  COMPARE_INSTANCE=$(TIMING_VIEWS_COPY) COMPARE_CLOCK_PINS=core_clk COMPARE_OUT=$(3)/$(1)_$(2).tsv $(4) \
	  $(PNR_RUN) checks/timing_model_ports.tcl > $(3)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(3)/$(1)_$(2).log; echo "FAIL timing_models $(1) $(2): the session stopped"; exit 1; }
endef

# Arguments: corner, folder of the top's models, folder of the slice's models, work folder
define timing_views_corner
	@mkdir -p $(4)
	@python3 flow/views/wrapper.py $(TOP_FINAL_NET) oct_top oct_top_chip $(4)/oct_top_chip.v > /dev/null
	@$(call timing_views_session,flat,$(1),$(4))
	@$(call timing_views_session,top_model,$(1),$(4),COMPARE_VIEW=$(2)/oct_top_$(call lowercase,$(1)).lib \
	  COMPARE_VIEW_CELL=oct_top COMPARE_NETLIST=$(4)/oct_top_chip.v COMPARE_NETLIST_TOP=oct_top_chip)
	@$(call timing_views_session,slice_model,$(1),$(4),COMPARE_VIEW=$(3)/oct_slice_$(call lowercase,$(1)).lib \
	  COMPARE_VIEW_CELL=oct_slice COMPARE_NETLIST=$(TOP_FINAL_NET) COMPARE_NETLIST_TOP=oct_top)
	@status=0; \
	python3 checks/timing_model_compare.py --flat $(4)/flat_$(1).tsv --model $(4)/top_model_$(1).tsv --kind port \
	  --label "oct_top $(1)" $(addprefix --group ,$(TIMING_VIEWS_TOP_GROUPS)) --optimistic $(TIMING_VIEWS_OPTIMISTIC) \
	  --pessimistic $(TIMING_VIEWS_PESSIMISTIC) | tee $(4)/oct_top_$(1).rpt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 checks/timing_model_compare.py --flat $(4)/flat_$(1).tsv --model $(4)/slice_model_$(1).tsv --kind pin \
	  --label "oct_slice $(1) at $(TIMING_VIEWS_COPY)" $(addprefix --group ,$(TIMING_VIEWS_SLICE_GROUPS)) \
	  --optimistic $(TIMING_VIEWS_OPTIMISTIC) --pessimistic $(TIMING_VIEWS_PESSIMISTIC) \
	  | tee $(4)/oct_slice_$(1).rpt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; exit $$status
endef

check-timing-models:
	$(routed_inputs)
	@status=0; for corner in $(TIMING_VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory timing-models-$$corner || status=1; done; exit $$status

define timing_views_target
.PHONY: timing-models-$(1)
timing-models-$(1): override THREADS := $(CHECK_THREADS)
timing-models-$(1):
	$$(call timing_views_corner,$(1),$$(TIMING_VIEWS_TOP),$$(TIMING_VIEWS_SLICE),$$(TIMING_VIEWS_BUILD))
endef
$(foreach corner,SS TT FF,$(eval $(call timing_views_target,$(corner))))

# The top's SS model with the hold requirement of cmpl0_ready lowered by 10 ps must fail at that port.
TIMING_VIEWS_FAULTS := $(FAULTS)/timing_models

fault-timing-models:
	@mkdir -p $(TIMING_VIEWS_FAULTS)/views
	python3 tests/cases/timing_model_shifted.py $(TIMING_VIEWS_TOP)/oct_top_ss.lib $(TIMING_VIEWS_FAULTS)/views/oct_top_ss.lib \
	  cmpl0_ready hold_rising -10
	$(call timing_views_corner,SS,$(TIMING_VIEWS_FAULTS)/views,$(TIMING_VIEWS_SLICE),$(TIMING_VIEWS_FAULTS))
