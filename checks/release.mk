# Releases side by side: recorded digests of every release and the speed grade's top abstract against 1.2's
RELEASE_DIGESTS := flow/release_digests
RELEASE_FAULTS  := $(CHECKS_BUILD)/faults/release
RELEASE         ?= 1.2

# Files that each release ships
# The final netlist and DEF of each level, as the release's sign-off configurations and ECO rules name them.
# The 1.0 top's last layout step is its ECO round in the layout folder; its final folder holds only the GDS.
# Release 1.2 ships the 1.1 slice unchanged. The 2.0 top, like the 1.0 top, ends with its ECO round in the
# layout folder, and so do the 2.1 top, the metal change of 2.2 on it, the 2.3 patch on that and the 2.4 patch
# on the 2.3 top. Releases 2.3 and 2.4 ship the 2.2 slice unchanged.
RELEASE_FILES_1.0 := build/oct_slice/final/oct_slice.v build/oct_slice/final/oct_slice.def \
                     build/oct_top/layout/eco.v build/oct_top/layout/eco.def
RELEASE_FILES_1.1 := build/eco/oct_slice/final/oct_slice.v build/eco/oct_slice/final/oct_slice.def \
                     build/eco/oct_top/final/oct_top.v build/eco/oct_top/final/oct_top.def
RELEASE_FILES_1.2 := build/eco/oct_slice/final/oct_slice.v build/eco/oct_slice/final/oct_slice.def \
                     build/eco2/oct_top/final/oct_top.v build/eco2/oct_top/final/oct_top.def
RELEASE_FILES_2.0 := build/oct_slice_1200/final/oct_slice.v build/oct_slice_1200/final/oct_slice.def \
                     build/oct_top_1200/layout/eco.v build/oct_top_1200/layout/eco.def
RELEASE_FILES_2.1 := build/oct_slice_spares/final/oct_slice.v build/oct_slice_spares/final/oct_slice.def \
                     build/oct_top_spares/layout/eco.v build/oct_top_spares/layout/eco.def
RELEASE_FILES_2.2 := build/oct_slice_metal/final/oct_slice.v build/oct_slice_metal/final/oct_slice.def \
                     build/oct_top_metal/layout/eco.v build/oct_top_metal/layout/eco.def
RELEASE_FILES_2.3 := build/oct_slice_metal/final/oct_slice.v build/oct_slice_metal/final/oct_slice.def \
                     build/eco3/oct_top/layout/eco.v build/eco3/oct_top/layout/eco.def
RELEASE_FILES_2.4 := build/oct_slice_metal/final/oct_slice.v build/oct_slice_metal/final/oct_slice.def \
                     build/eco4/oct_top/layout/eco.v build/eco4/oct_top/layout/eco.def

release_digests = python3 checks/release_digests.py check --release $(1) --record $(RELEASE_DIGESTS)/$(1).sha256

.PHONY: check-release-digests check-release-digests-all check-release-digests-fault release-digests-record

# Fails on any file that differs from the record, is missing, or has no record
check-release-digests:
	$(call release_digests,$(RELEASE)) $(RELEASE_FILES_$(RELEASE))

# A build of 1.2 holds the layouts of 1.0, 1.1 and 1.2. A 2.0 sign-off builds 1.2 beside 2.0, so its build holds
# every release: DIGEST_RELEASES="1.0 1.1 1.2 2.0". Sign-off of 2.1 and 2.2 builds 2.0 as well.
DIGEST_RELEASES ?= 1.0 1.1 1.2

check-release-digests-all:
	@status=0; for release in $(DIGEST_RELEASES); do \
	  $(MAKE) --no-print-directory check-release-digests RELEASE=$$release || status=1; done; exit $$status

# A record is written once, from the clean build of the release's own sign-off run, and then committed.
RELEASE_SOURCE ?= the build folder

release-digests-record:
	python3 checks/release_digests.py record --release $(RELEASE) --record $(RELEASE_DIGESTS)/$(RELEASE).sha256 \
	  --source "$(RELEASE_SOURCE)" $(RELEASE_FILES_$(RELEASE))

# Bad inputs
# On the build of 1.2, which must pass first: the 1.1 slice DEF with one byte changed, the record with one
# digest changed, the 1.2 top DEF missing, and a release with no record.
RELEASE_SLICE_DEF := build/eco/oct_slice/final/oct_slice.def
RELEASE_TOP_DEF   := build/eco2/oct_top/final/oct_top.def
FAULT_DIGEST_BYTE    = $(call release_digests,1.2) $(filter-out $(RELEASE_SLICE_DEF),$(RELEASE_FILES_1.2)) \
                         $(RELEASE_SLICE_DEF)=$(RELEASE_FAULTS)/oct_slice.def
FAULT_DIGEST_RECORD  = python3 checks/release_digests.py check --release 1.2 --record $(RELEASE_FAULTS)/1.2.sha256 \
                         $(RELEASE_FILES_1.2)
FAULT_DIGEST_MISSING = $(call release_digests,1.2) $(filter-out $(RELEASE_TOP_DEF),$(RELEASE_FILES_1.2)) \
                         $(RELEASE_TOP_DEF)=$(RELEASE_FAULTS)/absent.def
FAULT_DIGEST_NONE    = $(call release_digests,0.9) $(RELEASE_FILES_1.2)

check-release-digests-fault:
	@$(MAKE) --no-print-directory check-release-digests RELEASE=1.2 > /dev/null \
	  || { echo "not run: the build does not pass check-release-digests RELEASE=1.2"; exit 1; }
	@mkdir -p $(RELEASE_FAULTS) && rm -f $(RELEASE_FAULTS)/absent.def
	python3 tests/cases/release_digest_faults.py changed-byte $(RELEASE_SLICE_DEF) $(RELEASE_FAULTS)/oct_slice.def
	python3 tests/cases/release_digest_faults.py changed-digest $(RELEASE_DIGESTS)/1.2.sha256 $(RELEASE_FAULTS)/1.2.sha256
	$(call expect_fail,digest_byte,$(FAULT_DIGEST_BYTE),^FAIL release_digests 1.2 $(RELEASE_SLICE_DEF): sha256)
	$(call expect_fail,digest_record,$(FAULT_DIGEST_RECORD),^FAIL release_digests 1.2 [^ ]+: sha256 .* recorded)
	$(call expect_fail,digest_missing,$(FAULT_DIGEST_MISSING),^FAIL release_digests 1.2 $(RELEASE_TOP_DEF): missing)
	$(call expect_fail,digest_no_record,$(FAULT_DIGEST_NONE),^FAIL release_digests 0.9: no record)
	@echo "the digest check rejected every bad input"

# Top abstract of the speed grade
# Its signal pins, outline, routing obstructions and M9 straps must be those of the 1.2 hand-off abstract,
# which make eco2-views writes. A strap may widen about its centre only while its gaps keep the M9 spacing,
# and the 1.2 gaps already stand at that spacing. The reference's digest is recorded, so that the views of
# another release written to the same place never stand in for it. TOP_ABSTRACT names the abstract to compare.
TOP_ABSTRACT_REFERENCE ?= build/handoff/oct_top/oct_top.lef
TOP_ABSTRACT           ?= build/oct_top_1200/views/oct_top.lef
ABSTRACT_TECH_LEF      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ABSTRACT_FAULTS        := $(CHECKS_BUILD)/faults/abstract

abstract_compare = python3 checks/abstract_compare.py --reference $(TOP_ABSTRACT_REFERENCE) --abstract $(1) \
                     --technology $(ABSTRACT_TECH_LEF) --macro oct_top --strap-layer M9

define abstract_reference
	@result=$$(python3 checks/release_digests.py check --release 1.2 --record $(RELEASE_DIGESTS)/1.2_top_abstract.sha256 \
	  build/handoff/oct_top/oct_top.lef=$(TOP_ABSTRACT_REFERENCE)); status=$$?; echo "$$result" | grep -v '^equal'; \
	  [ $$status -eq 0 ] || { echo "FAIL abstract_compare: $(TOP_ABSTRACT_REFERENCE) is not the 1.2 hand-off abstract" \
	  "(make eco2-views writes it)"; exit 1; }
endef

.PHONY: check-top-abstract check-top-abstract-fault top-abstract-reference

# The 1.2 hand-off abstract alone, from the routed 1.2 top, for runs that need no other 1.2 view
top-abstract-reference:
	$(MAKE) --no-print-directory $(TOP_ABSTRACT_REFERENCE) $(ECO2_VIEW_VARS)

check-top-abstract:
	$(abstract_reference)
	$(call abstract_compare,$(TOP_ABSTRACT))

# The 1.2 abstract must pass against itself, and copies with one M9 strap moved by one track, one strap widened
# into its gaps, and one signal pin moved must fail.
FAULT_ABSTRACT_MOVED = python3 tests/cases/lef_move_strap.py $(TOP_ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/moved.lef \
                         --net VDD --layer M9 --left 104.686 --move 0.08 \
                         && $(call abstract_compare,$(ABSTRACT_FAULTS)/moved.lef)
FAULT_ABSTRACT_WIDE  = python3 tests/cases/lef_move_strap.py $(TOP_ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/wide.lef \
                         --net VDD --layer M9 --left 104.686 --widen 0.2 \
                         && $(call abstract_compare,$(ABSTRACT_FAULTS)/wide.lef)
FAULT_ABSTRACT_PIN   = python3 tests/cases/lef_move_pin.py $(TOP_ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/pin.lef \
                         && $(call abstract_compare,$(ABSTRACT_FAULTS)/pin.lef)

check-top-abstract-fault:
	$(abstract_reference)
	@mkdir -p $(ABSTRACT_FAULTS)
	@$(call abstract_compare,$(TOP_ABSTRACT_REFERENCE)) > $(ABSTRACT_FAULTS)/itself.log \
	  && echo "passed: $$(grep '^PASS m9_straps' $(ABSTRACT_FAULTS)/itself.log)" \
	  || { cat $(ABSTRACT_FAULTS)/itself.log; echo "the released abstract fails against itself"; exit 1; }
	$(call expect_fail,abstract_moved_strap,$(FAULT_ABSTRACT_MOVED),^FAIL m9_straps: VDD strap at x 105.4360 is missing)
	$(call expect_fail,abstract_wide_strap,$(FAULT_ABSTRACT_WIDE),^FAIL m9_straps: .* under the 1.000 um spacing of M9)
	$(call expect_fail,abstract_moved_pin,$(FAULT_ABSTRACT_PIN),^FAIL signal_pins: pin cmpl0_data\[0\]: shapes)
	@echo "the abstract comparison rejected every bad copy"

# Release 2.0
# The speed grade's final layouts, constraints and hand-off views, for the project checks and the views rules.
# Its views go to a folder of their own, because the abstract comparison reads the 1.2 top abstract from
# build/handoff. The slice and top flows define the folders named here.
HANDOFF_1200    := build/handoff_1200
VIEWS_WORK_1200 := build/views_1200
SDCS_1200        = $(wildcard constraints/oct_slice_1200/*.sdc constraints/oct_top_1200/*.sdc)

CHECK_VARS_1200 = SLICE_FINAL_DEF=$(SLICE1200_FINAL_DIR)/oct_slice.def SLICE_FINAL_NET=$(SLICE1200_FINAL_DIR)/oct_slice.v \
  SLICE_FINAL_SPEF=$(SLICE1200_FINAL_DIR)/oct_slice.spef SLICE_VIEW_LEF=$(SLICE1200_VIEW_DIR)/oct_slice.lef \
  SLICE_VIEW_SS=$(SLICE1200_VIEW_DIR)/oct_slice_ss.lib SLICE_CHAINS=$(SLICE1200_LAYOUT_DIR)/scan_chains.txt \
  SLICE_PLACED_DB=$(SLICE1200_LAYOUT_DIR)/place.odb SLICE_PLACED_NET=$(SLICE1200_LAYOUT_DIR)/place.v \
  SLICE_SYNTH_NET=$(SLICE1200_NETLIST) TOP_PLACED_DB=$(TOP1200_LAYOUT_DIR)/place.odb \
  TOP_SYNTH_NET=$(TOP1200_SYNTH)/oct_top.v TOP_CHAINS=$(TOP1200_LAYOUT_DIR)/scan_chains.txt \
  TOP_FINAL_DEF=$(TOP1200_LAYOUT_DIR)/eco.def TOP_FINAL_NET=$(TOP1200_LAYOUT_DIR)/eco.v \
  TOP_FINAL_SPEF=$(TOP1200_LAYOUT_DIR)/eco.spef FLAT_FUNC_SDC=constraints/oct_top_1200/func.sdc \
  FLAT_SHIFT_SDC=constraints/oct_top_1200/shift.sdc CLOCK_LIMIT_SDCS="$(SDCS_1200)" \
  POWER_SDC=constraints/oct_top_1200/func.sdc POWER_PLUSARGS="+test=workload +period_ns=0.833" \
  TIMING_VIEWS_TOP=$(HANDOFF_1200)/oct_top TIMING_VIEWS_SLICE=$(HANDOFF_1200)/oct_slice \
  TIMING_VIEWS_SDC=checks/timing_models_1200.sdc SCAN_BALANCE="$(TOP1200_SCAN_BALANCE)"

VIEW_VARS_1200 = HANDOFF=$(HANDOFF_1200) VIEWS_WORK=$(VIEWS_WORK_1200) \
  VIEW_DB_oct_slice=$(SLICE1200_FINAL_DIR)/oct_slice.odb VIEW_DEF_oct_slice=$(SLICE1200_FINAL_DIR)/oct_slice.def \
  VIEW_SPEF_oct_slice=$(SLICE1200_FINAL_DIR)/oct_slice.spef VIEW_DB_oct_top=$(TOP1200_LAYOUT_DIR)/eco.odb \
  VIEW_DEF_oct_top=$(TOP1200_LAYOUT_DIR)/eco.def VIEW_SPEF_oct_top=$(TOP1200_LAYOUT_DIR)/eco.spef \
  VIEW_CONSTRAINTS_oct_slice=constraints/oct_slice_1200 VIEW_CONSTRAINTS_oct_top=constraints/oct_top_1200

.PHONY: views-1200 check-timing-models-1200 check-top-abstract-1200 check-tap-arrival-1200 equiv-oct_slice_1200 \
  check-floorplan-1200-fault

views-1200:
	$(MAKE) --no-print-directory views $(VIEW_VARS_1200)

check-timing-models-1200:
	$(MAKE) --no-print-directory check-timing-models $(CHECK_VARS_1200)

check-top-abstract-1200:
	$(MAKE) --no-print-directory check-top-abstract TOP_ABSTRACT=$(HANDOFF_1200)/oct_top/oct_top.lef

# Tap arrivals of the 2.0 top's tree, timed with the 2.0 slice views
check-tap-arrival-1200:
	@mkdir -p $(TOP1200_REPORT_DIR) $(TOP1200_LOG_DIR)
	@for file in $(TOP1200_LAYOUT_DIR)/eco.def $(TOP1200_LAYOUT_DIR)/eco.spef $(TOP1200_SLICE_LIBS); do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	CHECK_LEFS="$(TOP1200_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(word 1,$(TOP1200_SLICE_LIBS))" \
	  CHECK_LIBS_FF="$(call top_libs,FF) $(word 3,$(TOP1200_SLICE_LIBS))" CHECK_SDC=$(TOP1200_SDC) CHECK_LIMIT_PS=10 \
	  CHECK_DEF=$(TOP1200_LAYOUT_DIR)/eco.def CHECK_SPEF=$(TOP1200_LAYOUT_DIR)/eco.spef \
	  CHECK_REPORT=$(TOP1200_REPORT_DIR)/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(TOP1200_LOG_DIR)/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(TOP1200_LOG_DIR)/tap_check.log; exit $$status

# Equivalence of a 2.0 slice netlist with the 1.2 sources
# Repair may use every flavour, so all three are read.
EQUIV_1200_NETLIST ?= $(SLICE1200_LAYOUT_DIR)/place.v

equiv-oct_slice_1200:
	@for file in $(EQUIV_1200_NETLIST) $(SLICE1200_NETLIST); do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	SYNTH_RUN="$(SYNTH_RUN)" EQUIV_RUN="$(EQUIV_RUN)" EQUIV_TOP=oct_slice EQUIV_NETLIST=$(EQUIV_1200_NETLIST) \
	EQUIV_FOLDER=build/equiv/oct_slice_1200 EQUIV_STAGES=$(SLICE1200_SYNTH)/stages EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) EQUIV_CLOCKS=core_clk \
	EQUIV_LIBS="$(filter-out $(SLICE_MACRO_LIBRARIES),$(call check_libraries,SS))" \
	EQUIV_MACRO_LIBS="$(SLICE_MACRO_LIBRARIES)" EQUIV_MACROS="$(SLICE_MACROS)" EQUIV_MACRO_MODELS="$(SLICE_MACRO_MODELS)" \
	EQUIV_SOURCES="$(SLICE1200_SOURCES)" tclsh $(EQUIV_SCRIPT)

# Bad case of the floorplan and scan check on the placed 2.0 slice
# The check itself, with the chains of the 2.0 top, is make top1200-chain-check.
FLOORPLAN_1200_CASE := $(SLICE1200_BUILD)/cases

check-floorplan-1200-fault:
	@test -f $(SLICE1200_LAYOUT_DIR)/place.def || { echo "not run: $(SLICE1200_LAYOUT_DIR)/place.def is missing"; exit 1; }
	@mkdir -p $(SLICE1200_LOG_DIR) $(FLOORPLAN_1200_CASE)
	CASE_LEFS="$(SLICE_LEFS)" CASE_DEF=$(SLICE1200_LAYOUT_DIR)/place.def CASE_OUT=$(FLOORPLAN_1200_CASE)/place_bad.def \
	  openroad -no_splash -no_init -threads 4 -exit tests/cases/floorplan_bad.tcl > $(SLICE1200_LOG_DIR)/check_case.log 2>&1 \
	  || { tail -20 $(SLICE1200_LOG_DIR)/check_case.log; exit 1; }
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(FLOORPLAN_1200_CASE)/place_bad.def \
	  CHECK_SETTINGS=tests/cases/floorplan_bad_settings.txt \
	  openroad -no_splash -no_init -threads 4 -exit checks/floorplan_check.tcl > $(SLICE1200_LOG_DIR)/check_fault.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS)|passed' $(SLICE1200_LOG_DIR)/check_fault.log; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passed a bad layout"; exit 1; fi; \
	  for fault in macro_orientation pin_sides scan_chains routing_layers keep_outs; do \
	    grep -q "^FAIL $$fault" $(SLICE1200_LOG_DIR)/check_fault.log || { echo "fault $$fault not found"; exit 1; }; \
	  done; echo "the floorplan check rejected the bad case"

# Release 2.1
# The 2.0 netlists laid out afresh with spare clusters. Its views go to a folder of their own as well, and
# its top abstract is compared with 1.2's, since 2.1 is a drop-in for 1.x and 2.0.
HANDOFF_SPARES    := build/handoff_spares
VIEWS_WORK_SPARES := build/views_spares

CHECK_VARS_SPARES = SLICE_FINAL_DEF=$(SLICE_SPARES_FINAL_DIR)/oct_slice.def \
  SLICE_FINAL_NET=$(SLICE_SPARES_FINAL_DIR)/oct_slice.v SLICE_FINAL_SPEF=$(SLICE_SPARES_FINAL_DIR)/oct_slice.spef \
  SLICE_VIEW_LEF=$(SLICE_SPARES_VIEW_DIR)/oct_slice.lef SLICE_VIEW_SS=$(SLICE_SPARES_VIEW_DIR)/oct_slice_ss.lib \
  SLICE_CHAINS=$(SLICE_SPARES_LAYOUT_DIR)/scan_chains.txt SLICE_PLACED_DB=$(SLICE_SPARES_LAYOUT_DIR)/place.odb \
  SLICE_PLACED_NET=$(SLICE_SPARES_LAYOUT_DIR)/place.v SLICE_SYNTH_NET=$(SLICE1200_NETLIST) \
  TOP_PLACED_DB=$(TOP_SPARES_LAYOUT_DIR)/place.odb TOP_SYNTH_NET=$(TOP1200_SYNTH)/oct_top.v \
  TOP_CHAINS=$(TOP_SPARES_LAYOUT_DIR)/scan_chains.txt TOP_FINAL_DEF=$(TOP_SPARES_LAYOUT_DIR)/eco.def \
  TOP_FINAL_NET=$(TOP_SPARES_LAYOUT_DIR)/eco.v TOP_FINAL_SPEF=$(TOP_SPARES_LAYOUT_DIR)/eco.spef \
  FLAT_FUNC_SDC=constraints/oct_top_1200/func.sdc FLAT_SHIFT_SDC=constraints/oct_top_1200/shift.sdc \
  CLOCK_LIMIT_SDCS="$(SDCS_1200)" POWER_SDC=constraints/oct_top_1200/func.sdc \
  POWER_PLUSARGS="+test=workload +period_ns=0.833" TIMING_VIEWS_TOP=$(HANDOFF_SPARES)/oct_top \
  TIMING_VIEWS_SLICE=$(HANDOFF_SPARES)/oct_slice TIMING_VIEWS_SDC=checks/timing_models_1200.sdc \
  SCAN_BALANCE="$(TOP1200_SCAN_BALANCE)"

VIEW_VARS_SPARES = HANDOFF=$(HANDOFF_SPARES) VIEWS_WORK=$(VIEWS_WORK_SPARES) \
  VIEW_DB_oct_slice=$(SLICE_SPARES_FINAL_DIR)/oct_slice.odb VIEW_DEF_oct_slice=$(SLICE_SPARES_FINAL_DIR)/oct_slice.def \
  VIEW_SPEF_oct_slice=$(SLICE_SPARES_FINAL_DIR)/oct_slice.spef VIEW_DB_oct_top=$(TOP_SPARES_LAYOUT_DIR)/eco.odb \
  VIEW_DEF_oct_top=$(TOP_SPARES_LAYOUT_DIR)/eco.def VIEW_SPEF_oct_top=$(TOP_SPARES_LAYOUT_DIR)/eco.spef \
  VIEW_CONSTRAINTS_oct_slice=constraints/oct_slice_1200 VIEW_CONSTRAINTS_oct_top=constraints/oct_top_1200

.PHONY: views-spares check-timing-models-spares check-top-abstract-spares check-tap-arrival-spares

views-spares:
	$(MAKE) --no-print-directory views $(VIEW_VARS_SPARES)

check-timing-models-spares:
	$(MAKE) --no-print-directory check-timing-models $(CHECK_VARS_SPARES)

check-top-abstract-spares:
	$(MAKE) --no-print-directory check-top-abstract TOP_ABSTRACT=$(HANDOFF_SPARES)/oct_top/oct_top.lef

# Tap arrivals of the 2.1 top's tree, timed with the 2.1 slice views
check-tap-arrival-spares:
	@mkdir -p $(TOP_SPARES_REPORT_DIR) $(TOP_SPARES_LOG_DIR)
	@for file in $(TOP_SPARES_LAYOUT_DIR)/eco.def $(TOP_SPARES_LAYOUT_DIR)/eco.spef $(TOP_SPARES_SLICE_LIBS); do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	CHECK_LEFS="$(TOP_SPARES_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(word 1,$(TOP_SPARES_SLICE_LIBS))" \
	  CHECK_LIBS_FF="$(call top_libs,FF) $(word 3,$(TOP_SPARES_SLICE_LIBS))" CHECK_SDC=$(TOP_SPARES_SDC) CHECK_LIMIT_PS=10 \
	  CHECK_DEF=$(TOP_SPARES_LAYOUT_DIR)/eco.def CHECK_SPEF=$(TOP_SPARES_LAYOUT_DIR)/eco.spef \
	  CHECK_REPORT=$(TOP_SPARES_REPORT_DIR)/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(TOP_SPARES_LOG_DIR)/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(TOP_SPARES_LOG_DIR)/tap_check.log; exit $$status

# Chain balance across the 2.1 levels, and the bad cases of the floorplan and scan check
# As for 2.0: the placed 2.1 slice with the 2.1 top's chain report, which must pass, then the same slice with
# the 1.2 top's chains and a slice with the floorplan faults, which must fail.
TOP_SPARES_CHAIN_CHECK  = CHECK_TOP_CHAINS=$(TOP_SPARES_LAYOUT_DIR)/scan_chains.txt CHECK_BLOCK_COPIES=8 \
                          CHECK_BALANCED_CHAINS=0-34
SLICE_SPARES_PLACED_DEF = $(SLICE_SPARES_LAYOUT_DIR)/place.def
FLOORPLAN_SPARES_CASE  := $(SLICE_SPARES_BUILD)/cases

.PHONY: top-spares-chain-check top-spares-chain-check-fault check-floorplan-spares-fault
top-spares-chain-check:
	@for file in $(SLICE_SPARES_PLACED_DEF) $(TOP_SPARES_LAYOUT_DIR)/scan_chains.txt; do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	@mkdir -p $(TOP_SPARES_LOG_DIR)
	$(TOP_SPARES_CHAIN_CHECK) CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(SLICE_SPARES_PLACED_DEF) \
	  CHECK_SETTINGS=$(SLICE_SPARES_REPORT_DIR)/place_settings.txt \
	  openroad -no_splash -no_init -threads 4 -exit checks/floorplan_check.tcl 2>&1 | tee $(TOP_SPARES_LOG_DIR)/chain_check.log; \
	  test $${PIPESTATUS[0]} -eq 0

top-spares-chain-check-fault:
	@test -f $(SLICE_SPARES_PLACED_DEF) || { echo "not run: $(SLICE_SPARES_PLACED_DEF) is missing"; exit 1; }
	@mkdir -p $(TOP_SPARES_LOG_DIR)
	@$(TOP_SPARES_CHAIN_CHECK) CHECK_TOP_CHAINS=$(ECO2_TOP_FINAL)/scan_chains.txt CHECK_LEFS="$(SLICE_LEFS)" \
	  CHECK_DEF=$(SLICE_SPARES_PLACED_DEF) CHECK_SETTINGS=$(SLICE_SPARES_REPORT_DIR)/place_settings.txt \
	  openroad -no_splash -no_init -threads 4 -exit checks/floorplan_check.tcl > $(TOP_SPARES_LOG_DIR)/chain_check_fault.log 2>&1; \
	  status=$$?; line=$$(grep -m1 '^FAIL scan_balance' $(TOP_SPARES_LOG_DIR)/chain_check_fault.log | cut -c1-160); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected the 1.2 chains: $$line"; \
	  else echo "NOT REJECTED the 1.2 chains (exit $$status), see $(TOP_SPARES_LOG_DIR)/chain_check_fault.log"; exit 1; fi

check-floorplan-spares-fault:
	@test -f $(SLICE_SPARES_PLACED_DEF) || { echo "not run: $(SLICE_SPARES_PLACED_DEF) is missing"; exit 1; }
	@mkdir -p $(SLICE_SPARES_LOG_DIR) $(FLOORPLAN_SPARES_CASE)
	CASE_LEFS="$(SLICE_LEFS)" CASE_DEF=$(SLICE_SPARES_PLACED_DEF) CASE_OUT=$(FLOORPLAN_SPARES_CASE)/place_bad.def \
	  openroad -no_splash -no_init -threads 4 -exit tests/cases/floorplan_bad.tcl > $(SLICE_SPARES_LOG_DIR)/check_case.log 2>&1 \
	  || { tail -20 $(SLICE_SPARES_LOG_DIR)/check_case.log; exit 1; }
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_DEF=$(FLOORPLAN_SPARES_CASE)/place_bad.def \
	  CHECK_SETTINGS=tests/cases/floorplan_bad_settings.txt \
	  openroad -no_splash -no_init -threads 4 -exit checks/floorplan_check.tcl > $(SLICE_SPARES_LOG_DIR)/check_fault.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS)|passed' $(SLICE_SPARES_LOG_DIR)/check_fault.log; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passed a bad layout"; exit 1; fi; \
	  for fault in macro_orientation pin_sides scan_chains routing_layers keep_outs; do \
	    grep -q "^FAIL $$fault" $(SLICE_SPARES_LOG_DIR)/check_fault.log || { echo "fault $$fault not found"; exit 1; }; \
	  done; echo "the floorplan check rejected the bad case"

# Release 2.2
# The metal change on the routed 2.1 layouts. The final layouts, netlists, parasitics and views are the
# change's, and the synthesized netlists and the workload's testbench those of the patched sources, since the
# register map revision reads 0x02 from 2.2 on. The change keeps every chain and places no cell, so the chain
# reports and placed databases are those of 2.1. The views go to a folder of their own, and the top abstract
# is compared with 1.2's, since 2.2 keeps the 2.1 pins and outline.
HANDOFF_METAL    := build/handoff_metal
VIEWS_WORK_METAL := build/views_metal
METAL_TOP_LEFS    = $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(METAL_SLICE_VIEWS)/oct_slice.lef

CHECK_VARS_METAL = SLICE_FINAL_DEF=$(METAL_SLICE_FINAL)/oct_slice.def \
  SLICE_FINAL_NET=$(METAL_SLICE_FINAL)/oct_slice.v SLICE_FINAL_SPEF=$(METAL_SLICE_FINAL)/oct_slice.spef \
  SLICE_VIEW_LEF=$(METAL_SLICE_VIEWS)/oct_slice.lef SLICE_VIEW_SS=$(METAL_SLICE_VIEWS)/oct_slice_ss.lib \
  SLICE_CHAINS=$(SLICE_SPARES_LAYOUT_DIR)/scan_chains.txt SLICE_PLACED_DB=$(SLICE_SPARES_LAYOUT_DIR)/place.odb \
  SLICE_PLACED_NET=$(SLICE_SPARES_LAYOUT_DIR)/place.v SLICE_SYNTH_NET=$(METAL_SLICE_SYNTH)/oct_slice.v \
  TOP_PLACED_DB=$(TOP_SPARES_LAYOUT_DIR)/place.odb TOP_SYNTH_NET=$(METAL_TOP_SYNTH)/oct_top.v \
  TOP_CHAINS=$(TOP_SPARES_LAYOUT_DIR)/scan_chains.txt TOP_FINAL_DEF=$(METAL_TOP_LAYOUT)/eco.def \
  TOP_FINAL_NET=$(METAL_TOP_LAYOUT)/eco.v TOP_FINAL_SPEF=$(METAL_TOP_LAYOUT)/eco.spef \
  FLAT_FUNC_SDC=constraints/oct_top_1200/func.sdc FLAT_SHIFT_SDC=constraints/oct_top_1200/shift.sdc \
  CLOCK_LIMIT_SDCS="$(SDCS_1200)" POWER_SDC=constraints/oct_top_1200/func.sdc \
  POWER_PLUSARGS="+test=workload +period_ns=0.833" \
  POWER_BENCH="$(METAL_SOURCES)/tb/oct_ref_model.sv $(METAL_SOURCES)/tb/oct_top_tb.sv" \
  TIMING_VIEWS_TOP=$(HANDOFF_METAL)/oct_top TIMING_VIEWS_SLICE=$(HANDOFF_METAL)/oct_slice \
  TIMING_VIEWS_SDC=checks/timing_models_1200.sdc SCAN_BALANCE="$(TOP1200_SCAN_BALANCE)"

VIEW_VARS_METAL = HANDOFF=$(HANDOFF_METAL) VIEWS_WORK=$(VIEWS_WORK_METAL) \
  VIEW_DB_oct_slice=$(METAL_SLICE_FINAL)/oct_slice.odb VIEW_DEF_oct_slice=$(METAL_SLICE_FINAL)/oct_slice.def \
  VIEW_SPEF_oct_slice=$(METAL_SLICE_FINAL)/oct_slice.spef VIEW_DB_oct_top=$(METAL_TOP_LAYOUT)/eco.odb \
  VIEW_DEF_oct_top=$(METAL_TOP_LAYOUT)/eco.def VIEW_SPEF_oct_top=$(METAL_TOP_LAYOUT)/eco.spef \
  VIEW_CONSTRAINTS_oct_slice=constraints/oct_slice_1200 VIEW_CONSTRAINTS_oct_top=constraints/oct_top_1200

.PHONY: views-metal check-timing-models-metal check-top-abstract-metal check-tap-arrival-metal

views-metal:
	$(MAKE) --no-print-directory views $(VIEW_VARS_METAL)

check-timing-models-metal:
	$(MAKE) --no-print-directory check-timing-models $(CHECK_VARS_METAL)

check-top-abstract-metal:
	$(MAKE) --no-print-directory check-top-abstract TOP_ABSTRACT=$(HANDOFF_METAL)/oct_top/oct_top.lef

# Tap arrivals of the 2.2 top's tree, timed with the 2.2 slice views
check-tap-arrival-metal:
	@mkdir -p $(METAL_TOP_REPORT) $(METAL_TOP_LOGS)
	@for file in $(METAL_TOP_LAYOUT)/eco.def $(METAL_TOP_LAYOUT)/eco.spef $(METAL_TOP_SLICE_LIBS); do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	CHECK_LEFS="$(METAL_TOP_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(word 1,$(METAL_TOP_SLICE_LIBS))" \
	  CHECK_LIBS_FF="$(call top_libs,FF) $(word 3,$(METAL_TOP_SLICE_LIBS))" CHECK_SDC=$(TOP1200_SDC) CHECK_LIMIT_PS=10 \
	  CHECK_DEF=$(METAL_TOP_LAYOUT)/eco.def CHECK_SPEF=$(METAL_TOP_LAYOUT)/eco.spef \
	  CHECK_REPORT=$(METAL_TOP_REPORT)/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(METAL_TOP_LOGS)/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(METAL_TOP_LOGS)/tap_check.log; exit $$status

# Release 2.3
# The merge patch on the routed 2.2 top, with the 2.2 slice unchanged. The top's final layout, netlist,
# parasitics, chain report and synthesized netlist are the patch's, the workload's testbench that of the 2.3
# sources. The patch places cells, but the placed database that the estimates read stays 2.1's, as in 2.2.
HANDOFF_ECO3    := build/handoff_eco3
VIEWS_WORK_ECO3 := build/views_eco3

CHECK_VARS_ECO3 = $(CHECK_VARS_METAL) TOP_SYNTH_NET=$(ECO3_TOP_SYNTH)/oct_top.v \
  TOP_CHAINS=$(ECO3_TOP_LAYOUT)/scan_chains.txt TOP_FINAL_DEF=$(ECO3_TOP_LAYOUT)/eco.def \
  TOP_FINAL_NET=$(ECO3_TOP_LAYOUT)/eco.v TOP_FINAL_SPEF=$(ECO3_TOP_LAYOUT)/eco.spef \
  POWER_BENCH="$(ECO3_SOURCES)/tb/oct_ref_model.sv $(ECO3_SOURCES)/tb/oct_top_tb.sv" \
  TIMING_VIEWS_TOP=$(HANDOFF_ECO3)/oct_top TIMING_VIEWS_SLICE=$(HANDOFF_ECO3)/oct_slice

VIEW_VARS_ECO3 = $(VIEW_VARS_METAL) HANDOFF=$(HANDOFF_ECO3) VIEWS_WORK=$(VIEWS_WORK_ECO3) \
  VIEW_DB_oct_top=$(ECO3_TOP_LAYOUT)/eco.odb VIEW_DEF_oct_top=$(ECO3_TOP_LAYOUT)/eco.def \
  VIEW_SPEF_oct_top=$(ECO3_TOP_LAYOUT)/eco.spef

.PHONY: views-eco3 check-timing-models-eco3 check-top-abstract-eco3 check-tap-arrival-eco3

views-eco3:
	$(MAKE) --no-print-directory views $(VIEW_VARS_ECO3)

check-timing-models-eco3:
	$(MAKE) --no-print-directory check-timing-models $(CHECK_VARS_ECO3)

check-top-abstract-eco3:
	$(MAKE) --no-print-directory check-top-abstract TOP_ABSTRACT=$(HANDOFF_ECO3)/oct_top/oct_top.lef

# Tap arrivals of the 2.3 top's tree, timed with the 2.2 slice views
check-tap-arrival-eco3:
	@mkdir -p $(ECO3_TOP_REPORT) $(ECO3_TOP_LOGS)
	@for file in $(ECO3_TOP_LAYOUT)/eco.def $(ECO3_TOP_LAYOUT)/eco.spef $(METAL_TOP_SLICE_LIBS); do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	CHECK_LEFS="$(METAL_TOP_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(word 1,$(METAL_TOP_SLICE_LIBS))" \
	  CHECK_LIBS_FF="$(call top_libs,FF) $(word 3,$(METAL_TOP_SLICE_LIBS))" CHECK_SDC=$(TOP1200_SDC) CHECK_LIMIT_PS=10 \
	  CHECK_DEF=$(ECO3_TOP_LAYOUT)/eco.def CHECK_SPEF=$(ECO3_TOP_LAYOUT)/eco.spef \
	  CHECK_REPORT=$(ECO3_TOP_REPORT)/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(ECO3_TOP_LOGS)/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(ECO3_TOP_LOGS)/tap_check.log; exit $$status

# Release 2.4
# The merge patch on the routed 2.3 top, with the 2.2 slice unchanged, read as the 2.3 top is.
HANDOFF_ECO4    := build/handoff_eco4
VIEWS_WORK_ECO4 := build/views_eco4

CHECK_VARS_ECO4 = $(CHECK_VARS_METAL) TOP_SYNTH_NET=$(ECO4_TOP_SYNTH)/oct_top.v \
  TOP_CHAINS=$(ECO4_TOP_LAYOUT)/scan_chains.txt TOP_FINAL_DEF=$(ECO4_TOP_LAYOUT)/eco.def \
  TOP_FINAL_NET=$(ECO4_TOP_LAYOUT)/eco.v TOP_FINAL_SPEF=$(ECO4_TOP_LAYOUT)/eco.spef \
  POWER_BENCH="$(ECO4_SOURCES)/tb/oct_ref_model.sv $(ECO4_SOURCES)/tb/oct_top_tb.sv" \
  TIMING_VIEWS_TOP=$(HANDOFF_ECO4)/oct_top TIMING_VIEWS_SLICE=$(HANDOFF_ECO4)/oct_slice

VIEW_VARS_ECO4 = $(VIEW_VARS_METAL) HANDOFF=$(HANDOFF_ECO4) VIEWS_WORK=$(VIEWS_WORK_ECO4) \
  VIEW_DB_oct_top=$(ECO4_TOP_LAYOUT)/eco.odb VIEW_DEF_oct_top=$(ECO4_TOP_LAYOUT)/eco.def \
  VIEW_SPEF_oct_top=$(ECO4_TOP_LAYOUT)/eco.spef

.PHONY: views-eco4 check-timing-models-eco4 check-top-abstract-eco4 check-tap-arrival-eco4

views-eco4:
	$(MAKE) --no-print-directory views $(VIEW_VARS_ECO4)

check-timing-models-eco4:
	$(MAKE) --no-print-directory check-timing-models $(CHECK_VARS_ECO4)

check-top-abstract-eco4:
	$(MAKE) --no-print-directory check-top-abstract TOP_ABSTRACT=$(HANDOFF_ECO4)/oct_top/oct_top.lef

# Tap arrivals of the 2.4 top's tree, timed with the 2.2 slice views
check-tap-arrival-eco4:
	@mkdir -p $(ECO4_TOP_REPORT) $(ECO4_TOP_LOGS)
	@for file in $(ECO4_TOP_LAYOUT)/eco.def $(ECO4_TOP_LAYOUT)/eco.spef $(METAL_TOP_SLICE_LIBS); do \
	  test -f $$file || { echo "not run: $$file is missing"; exit 1; }; done
	CHECK_LEFS="$(METAL_TOP_LEFS)" CHECK_LIBS_SS="$(call top_libs,SS) $(word 1,$(METAL_TOP_SLICE_LIBS))" \
	  CHECK_LIBS_FF="$(call top_libs,FF) $(word 3,$(METAL_TOP_SLICE_LIBS))" CHECK_SDC=$(TOP1200_SDC) CHECK_LIMIT_PS=10 \
	  CHECK_DEF=$(ECO4_TOP_LAYOUT)/eco.def CHECK_SPEF=$(ECO4_TOP_LAYOUT)/eco.spef \
	  CHECK_REPORT=$(ECO4_TOP_REPORT)/tap_arrival.rpt openroad -no_splash -no_init -threads 4 -exit checks/tap_arrival.tcl \
	  > $(ECO4_TOP_LOGS)/tap_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(ECO4_TOP_LOGS)/tap_check.log; exit $$status
