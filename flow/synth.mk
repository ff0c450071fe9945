# Synthesis and equivalence rules

ASAP7_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libraries = $(foreach vt,LVT RVT, \
  $(ASAP7_LIBRARY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBRARY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIBRARY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBRARY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIBRARY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBRARIES := $(call asap7_libraries,SS)

SLICE_MACROS := fakeregfile_128x64 fakeregfile_64x64
SLICE_MACRO_LIBRARIES := $(foreach macro,$(SLICE_MACROS),$(ASAP7_LIBRARY)/$(macro).lib)
SLICE_MACRO_MODELS := $(foreach macro,$(SLICE_MACROS),macros/$(macro).sv)
SLICE_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)

# The top holds no register file, so it leaves out their wrapper.
TOP_SOURCES = $(filter-out rtl/common/oct_sram_1r1w.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)

# The top reads the slice's module only for its ports and parameter. The slice itself is a
# hardened block that the top takes from its Liberty view.
SLICE_DECLARATION := rtl/slice/oct_slice.sv

SLICE_SYNTH := build/oct_slice/synth
SLICE_VIEWS := $(foreach corner,SS TT FF,$(SLICE_SYNTH)/oct_slice_$(corner).lib)
TOP_SYNTH := build/oct_top/synth

.PHONY: synth-oct_slice synth-oct_top equiv-oct_slice equiv-oct_slice-fault

# Slice
synth-oct_slice: $(SLICE_SYNTH)/oct_slice.v $(SLICE_VIEWS)

# Checksum stamps
# A stamp is rewritten only when the checksums of its inputs change, so synthesis runs again on new
# content and not on a new time stamp.
define synth_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SLICE_SYNTH)/oct_slice.sum: $(SLICE_SOURCES) constraints/oct_slice/func.sdc $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(SLICE_SYNTH)/oct_slice.v: $(SLICE_SYNTH)/oct_slice.sum
	rm -rf $(SLICE_SYNTH)/stages
	SYNTH_TOP=oct_slice SYNTH_OUT=$(SLICE_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBRARIES)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBRARIES)" \
	SYNTH_BLACKBOXES="" SYNTH_SOURCES="$(SLICE_SOURCES)" SYNTH_SDC=constraints/oct_slice/func.sdc \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(SLICE_SYNTH)/synth.log
	cat $(SLICE_SYNTH)/summary.rpt

# The top reads these views of the slice until the slice layout writes its own. They come from
# the synthesized netlist with ideal clocks, so every figure that rests on them is an estimate.
# Each corner is written in a session of its own, since a session with several corners mixes
# their clock-to-output times.
define slice_view_script
foreach library {$(call asap7_libraries,$(1)) $(SLICE_MACRO_LIBRARIES)} {
  read_liberty $$library
}
read_verilog $(SLICE_SYNTH)/oct_slice.v
link_design oct_slice
set timing_views 1
read_sdc constraints/oct_slice/func.sdc
report_checks -path_delay min_max -group_path_count 5 -format end
write_timing_model -library_name oct_slice_synthesis_$(1) -cell_name oct_slice $(SLICE_SYNTH)/view_$(1).lib
endef

$(SLICE_SYNTH)/oct_slice_%.lib: $(SLICE_SYNTH)/oct_slice.v constraints/oct_slice/func.sdc
	$(file >$(SLICE_SYNTH)/view_$*.tcl,$(call slice_view_script,$*))
	sta -no_splash -exit $(SLICE_SYNTH)/view_$*.tcl > $(SLICE_SYNTH)/view_$*.log 2>&1 || (tail -20 $(SLICE_SYNTH)/view_$*.log; exit 1)
	grep -v '^Warning' $(SLICE_SYNTH)/view_$*.log
	(echo '/* Estimate of the slice at $* from its synthesized netlist with ideal clocks */'; cat $(SLICE_SYNTH)/view_$*.lib) > $@

# Top
synth-oct_top: $(TOP_SYNTH)/oct_top.v

$(TOP_SYNTH)/oct_top.sum: $(TOP_SOURCES) $(SLICE_DECLARATION) $(SLICE_SYNTH)/oct_slice_SS.lib constraints/oct_top/func.sdc \
  $(SYNTH_SCRIPT) FORCE
	$(synth_stamp)

$(TOP_SYNTH)/oct_top.v: $(TOP_SYNTH)/oct_top.sum
	rm -rf $(TOP_SYNTH)/stages
	SYNTH_TOP=oct_top SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBRARIES)" SYNTH_MACRO_LIBS="$(SLICE_SYNTH)/oct_slice_SS.lib" \
	SYNTH_BLACKBOXES=oct_slice SYNTH_SOURCES="$(TOP_SOURCES) $(SLICE_DECLARATION)" SYNTH_SDC=constraints/oct_top/func.sdc \
	$(SYNTH_RUN) $(SYNTH_SCRIPT) > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	$(SYNTH_LOG_SUMMARY) $(TOP_SYNTH)/synth.log
	cat $(TOP_SYNTH)/summary.rpt

# Equivalence
# EQUIV_NETLIST may name a later netlist of the slice, such as the one after scan insertion and
# global placement. The stages of the synthesis run guide the proof in either case.
EQUIV_NETLIST ?= $(SLICE_SYNTH)/oct_slice.v

define equiv_slice
SYNTH_RUN="$(SYNTH_RUN)" EQUIV_RUN="$(EQUIV_RUN)" EQUIV_TOP=oct_slice EQUIV_NETLIST=$(1) EQUIV_FOLDER=$(2) EQUIV_STAGES=$(SLICE_SYNTH)/stages \
EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) EQUIV_CLOCKS=core_clk \
EQUIV_LIBS="$(SLOW_LIBRARIES)" EQUIV_MACRO_LIBS="$(SLICE_MACRO_LIBRARIES)" EQUIV_MACROS="$(SLICE_MACROS)" \
EQUIV_MACRO_MODELS="$(SLICE_MACRO_MODELS)" EQUIV_SOURCES="$(SLICE_SOURCES)" \
tclsh $(EQUIV_SCRIPT)
endef

equiv-oct_slice: $(EQUIV_NETLIST) $(SLICE_SYNTH)/oct_slice.v
	$(call equiv_slice,$(EQUIV_NETLIST),build/equiv/oct_slice)

# The same check must reject a copy of the netlist with one inverter turned into a buffer.
equiv-oct_slice-fault: $(SLICE_SYNTH)/oct_slice.v
	mkdir -p build/equiv
	tclsh tests/cases/equiv_inverted_gate.tcl $< build/equiv/oct_slice_inverted.v
	$(call equiv_slice,build/equiv/oct_slice_inverted.v,build/equiv/oct_slice_fault); \
	status=$$?; echo "exit status $$status, 1 expected"; test $$status -eq 1
