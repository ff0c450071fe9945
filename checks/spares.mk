# Spare clusters and pin buffers of releases 2.1 and 2.2
# Each level is judged on its latest DEF (the routed one once it exists), with its chain report and the
# spare mix of its setup. The check reads the files and builds nothing. A metal change's list of the
# spares that it took (SPARES_SLICE_TAKEN, SPARES_TOP_TAKEN) exempts those from the tie rules and holds
# them to the rules of used cells.
SPARES_SLICE_BUILD  ?= build/oct_slice_spares
SPARES_TOP_BUILD    ?= build/oct_top_spares
SPARES_SLICE_DEF    ?= $(firstword $(wildcard $(SPARES_SLICE_BUILD)/final/oct_slice.def) \
                         $(SPARES_SLICE_BUILD)/layout/place.def)
SPARES_TOP_DEF      ?= $(firstword $(wildcard $(SPARES_TOP_BUILD)/layout/eco.def) $(SPARES_TOP_BUILD)/layout/place.def)
SPARES_SLICE_CHAINS ?= $(SPARES_SLICE_BUILD)/layout/scan_chains.txt
SPARES_TOP_CHAINS   ?= $(SPARES_TOP_BUILD)/layout/scan_chains.txt
SPARES_SLICE_SETUP  ?= flow/oct_slice_spares/setup.tcl
SPARES_TOP_SETUP    ?= flow/oct_top_spares/settings.tcl
SPARES_SLICE_LEF    ?= $(SPARES_SLICE_BUILD)/views/oct_slice.lef
SPARES_SLICE_TAKEN  ?=
SPARES_TOP_TAKEN    ?=
SPARES_FAULTS       := $(FAULTS)/spares

# The slice's clusters must fill the register files' pin channels and its spare flops hang on its own
# tree. The top's spare flops hang on the spine gate, and every input but the clocks and resets meets
# its pin buffer.
SPARES_SLICE_VARS = CHECK_LEFS="$(CHECK_LEFS)" CHECK_CHAINS=$(SPARES_SLICE_CHAINS) CHECK_SETUP=$(SPARES_SLICE_SETUP) \
                    CHECK_CHANNEL_MACROS='fakeregfile_*' CHECK_CLOCK_SOURCE="port core_clk" \
                    CHECK_TAKEN=$(SPARES_SLICE_TAKEN)
SPARES_TOP_VARS   = CHECK_LEFS="$(CHECK_LEFS) $(SPARES_SLICE_LEF)" CHECK_CHAINS=$(SPARES_TOP_CHAINS) \
                    CHECK_SETUP=$(SPARES_TOP_SETUP) CHECK_CLOCK_SOURCE="u_spine_gate.u_gate GCLK" CHECK_PIN_BUFFERS=1 \
                    CHECK_CLOCK_PORTS="core_clk reg_clk" CHECK_TAKEN=$(SPARES_TOP_TAKEN)

# Arguments: variables of the level, DEF
spare_check = $(1) CHECK_DEF=$(2) openroad -no_splash -no_init -threads 4 -exit checks/spare_check.tcl

.PHONY: check-spares-slice check-spares-top check-spares-fault

check-spares-slice:
	@echo "spare check of $(SPARES_SLICE_DEF)"
	@$(call spare_check,$(SPARES_SLICE_VARS),$(SPARES_SLICE_DEF)) 2>&1 | awk '!/^\[INFO ODB/'; exit $${PIPESTATUS[0]}

check-spares-top:
	@echo "spare check of $(SPARES_TOP_DEF)"
	@$(call spare_check,$(SPARES_TOP_VARS),$(SPARES_TOP_DEF)) 2>&1 | awk '!/^\[INFO ODB/'; exit $${PIPESTATUS[0]}

# Bad layouts
# Each is made from the level's good DEF by its script in tests/cases/. The check must fail on it with the
# expected line, and every item named must pass on the good layout and fail on the bad one. CI, which lays
# out the slice alone, sets SPARES_FAULT_LEVELS to SLICE.
SPARES_FAULT_LEVELS ?= SLICE TOP
SPARES_TOP_LEFS      = $(CHECK_LEFS) $(SPARES_SLICE_LEF)

# Arguments: level
define spare_good
	@mkdir -p $(SPARES_FAULTS)
	@$(call spare_check,$(SPARES_$(1)_VARS),$(SPARES_$(1)_DEF)) > $(SPARES_FAULTS)/$(1)_good.log 2>&1; \
	  grep -q '^PASS spare_count' $(SPARES_FAULTS)/$(1)_good.log \
	  || { grep -v '^\[INFO' $(SPARES_FAULTS)/$(1)_good.log | tail -3; echo "not run: the good layout was not read"; exit 1; }
endef

# Arguments: case, script, level, case variables
define spare_case
	@CASE_LEFS="$(if $(filter TOP,$(3)),$(SPARES_TOP_LEFS),$(CHECK_LEFS))" CASE_DEF=$(SPARES_$(3)_DEF) \
	  CASE_OUT=$(SPARES_FAULTS)/$(1).def $(4) openroad -no_splash -no_init -threads 4 -exit tests/cases/$(2).tcl \
	  > $(SPARES_FAULTS)/$(1).log 2>&1 || { tail -5 $(SPARES_FAULTS)/$(1).log; echo "the bad layout $(1) was not made"; exit 1; }
endef

# Arguments: case, level, expected line, items
define spare_reject
	$(call expect_fail,spares_$(1),$(call spare_check,$(SPARES_$(2)_VARS),$(SPARES_FAULTS)/$(1).def),$(3))
	@for item in $(4); do grep -q "^FAIL $$item " $(FAULTS)/spares_$(1).log && \
	  grep -q "^PASS $$item " $(SPARES_FAULTS)/$(2)_good.log \
	  || { echo "NOT REJECTED $(1): $$item does not pass on the good layout and fail on the bad one"; exit 1; }; done
endef

# The slice without its channel clusters (E2), and a slice with a wrong cell, an open input, a driven output
# and a flop's open data input
define spare_faults_SLICE
	$(call spare_good,SLICE)
	$(call spare_case,no_channel,spare_no_channel,SLICE)
	$(call spare_reject,no_channel,SLICE,^FAIL spare_channels .*no cluster in the pin channel of u_ctx_lo,spare_channels spare_reach)
	$(call spare_case,cluster_broken,spare_cluster_broken,SLICE)
	$(call spare_reject,cluster_broken,SLICE,^FAIL spare_mix .*c00 nand2_0 is NOR2,spare_mix spare_ties spare_scan)
endef

# The top with a spine spare flop on a slice branch (E3), on the always-on buffer and on reg_clk, and
# with a pin buffer moved away from its pin
define spare_faults_TOP
	$(call spare_good,TOP)
	$(call spare_case,slice_branch,spare_clock_moved,TOP,CASE_CLOCK="u_slice_gate0.u_gate GCLK")
	$(call spare_reject,slice_branch,TOP,^FAIL spare_clock .* is clocked from u_slice_gate0.u_gate GCLK,spare_clock)
	$(call spare_case,always_on,spare_clock_moved,TOP,CASE_CLOCK="u_always_buffer.u_buffer Y")
	$(call spare_reject,always_on,TOP,^FAIL spare_clock .* is clocked from port core_clk,spare_clock)
	$(call spare_case,reg_clk,spare_clock_moved,TOP,CASE_CLOCK="port reg_clk")
	$(call spare_reject,reg_clk,TOP,^FAIL spare_clock .* is clocked from port reg_clk,spare_clock)
	$(call spare_case,pin_buffer,spare_pin_buffer_moved,TOP,CASE_PORT=desc0_valid)
	$(call spare_reject,pin_buffer,TOP,^FAIL pin_buffers .* stands [0-9.]+ um from desc0_valid,pin_buffers)
endef

# Bad lists of taken spares
# With a change's list, the good layout is checked again against a copy of the list made by
# tests/cases/spare_taken_list.py: a taken cell left out must fail the tie or scan rule, and a whole
# cluster's cell added must fail the taken rule. Arguments: case, level, script case, expected line, item.
define spare_list_reject
	@python3 tests/cases/spare_taken_list.py $(SPARES_$(2)_TAKEN) $(SPARES_FAULTS)/$(1)_taken.rpt $(3) \
	  > $(SPARES_FAULTS)/$(1)_cell.txt || { echo "the bad list $(1) was not made"; exit 1; }
	$(call expect_fail,spares_$(1),$(call spare_check,$(SPARES_$(2)_VARS) CHECK_TAKEN=$(SPARES_FAULTS)/$(1)_taken.rpt,$(SPARES_$(2)_DEF)),$(4))
	@cell=$$(cat $(SPARES_FAULTS)/$(1)_cell.txt); grep -q "^FAIL $(5) .*$$cell " $(FAULTS)/spares_$(1).log && \
	  grep -q "^PASS $(5) " $(SPARES_FAULTS)/$(2)_good.log \
	  || { echo "NOT REJECTED $(1): $(5) does not pass on the good list and fail on $$cell"; exit 1; }
endef

define spare_list_faults_SLICE
	$(call spare_list_reject,slice_unlisted,SLICE,leave-out-flop,^FAIL spare_scan .* D is on ,spare_scan)
	$(call spare_list_reject,slice_unused,SLICE,add-unused,^FAIL spare_taken .* drives nothing,spare_taken)
endef

define spare_list_faults_TOP
	$(call spare_list_reject,top_unlisted,TOP,leave-out-gate,^FAIL spare_ties .* is on ,spare_ties)
endef

check-spares-fault:
	$(if $(filter SLICE,$(SPARES_FAULT_LEVELS)),$(spare_faults_SLICE))
	$(if $(and $(filter SLICE,$(SPARES_FAULT_LEVELS)),$(SPARES_SLICE_TAKEN)),$(spare_list_faults_SLICE))
	$(if $(filter TOP,$(SPARES_FAULT_LEVELS)),$(spare_faults_TOP))
	$(if $(and $(filter TOP,$(SPARES_FAULT_LEVELS)),$(SPARES_TOP_TAKEN)),$(spare_list_faults_TOP))
	@echo "the spare check rejected every bad layout of $(SPARES_FAULT_LEVELS)"

# Release 2.2
# The metal change's final layouts, with the 2.1 chain reports and setups, since the change keeps every
# chain and cluster, and the change's lists of the spares that it took.
SPARES_VARS_METAL = SPARES_SLICE_DEF=$(METAL_SLICE_FINAL)/oct_slice.def SPARES_TOP_DEF=$(METAL_TOP_LAYOUT)/eco.def \
  SPARES_SLICE_CHAINS=$(SLICE_SPARES_LAYOUT_DIR)/scan_chains.txt \
  SPARES_TOP_CHAINS=$(TOP_SPARES_LAYOUT_DIR)/scan_chains.txt SPARES_SLICE_LEF=$(METAL_SLICE_VIEWS)/oct_slice.lef \
  SPARES_SLICE_TAKEN=$(METAL_SLICE_REPORT)/spares_taken.rpt SPARES_TOP_TAKEN=$(METAL_TOP_REPORT)/spares_taken.rpt

.PHONY: check-spares-metal check-spares-metal-fault
check-spares-metal:
	$(MAKE) --no-print-directory check-spares-slice $(SPARES_VARS_METAL) && \
	  $(MAKE) --no-print-directory check-spares-top $(SPARES_VARS_METAL)

check-spares-metal-fault:
	$(MAKE) --no-print-directory check-spares-fault $(SPARES_VARS_METAL)

# Release 2.3
# The 2.3 top, whose patch takes no spare and moves no cell, with the 2.2 lists of the spares taken and the
# patch's chain report. The slice is the 2.2 slice.
SPARES_VARS_ECO3 = $(SPARES_VARS_METAL) SPARES_TOP_DEF=$(ECO3_TOP_LAYOUT)/eco.def \
  SPARES_TOP_CHAINS=$(ECO3_TOP_LAYOUT)/scan_chains.txt

.PHONY: check-spares-eco3 check-spares-eco3-fault
check-spares-eco3:
	$(MAKE) --no-print-directory check-spares-slice $(SPARES_VARS_ECO3) && \
	  $(MAKE) --no-print-directory check-spares-top $(SPARES_VARS_ECO3)

check-spares-eco3-fault:
	$(MAKE) --no-print-directory check-spares-fault $(SPARES_VARS_ECO3)

# Release 2.4
# The 2.4 top, whose patch, like that of 2.3, takes no spare and moves no cell, with the 2.2 lists of the spares
# taken and the chain report. The slice is the 2.2 slice.
SPARES_VARS_ECO4 = $(SPARES_VARS_METAL) SPARES_TOP_DEF=$(ECO4_TOP_LAYOUT)/eco.def \
  SPARES_TOP_CHAINS=$(ECO4_TOP_LAYOUT)/scan_chains.txt

.PHONY: check-spares-eco4 check-spares-eco4-fault
check-spares-eco4:
	$(MAKE) --no-print-directory check-spares-slice $(SPARES_VARS_ECO4) && \
	  $(MAKE) --no-print-directory check-spares-top $(SPARES_VARS_ECO4)

check-spares-eco4-fault:
	$(MAKE) --no-print-directory check-spares-fault $(SPARES_VARS_ECO4)
