# Releases side by side: recorded digests of 1.x and the speed grade's top abstract against 1.2's
RELEASE_DIGESTS := flow/release_digests
RELEASE_FAULTS  := $(CHECKS_BUILD)/faults/release
RELEASE         ?= 1.2

# Files that each release ships
# The final netlist and DEF of each level, as the release's sign-off configurations and ECO rules name them.
# The 1.0 top's last layout step is its ECO round in the layout folder; its final folder holds only the GDS.
# Release 1.2 ships the 1.1 slice unchanged.
RELEASE_FILES_1.0 := build/oct_slice/final/oct_slice.v build/oct_slice/final/oct_slice.def \
                     build/oct_top/layout/eco.v build/oct_top/layout/eco.def
RELEASE_FILES_1.1 := build/eco/oct_slice/final/oct_slice.v build/eco/oct_slice/final/oct_slice.def \
                     build/eco/oct_top/final/oct_top.v build/eco/oct_top/final/oct_top.def
RELEASE_FILES_1.2 := build/eco/oct_slice/final/oct_slice.v build/eco/oct_slice/final/oct_slice.def \
                     build/eco2/oct_top/final/oct_top.v build/eco2/oct_top/final/oct_top.def

release_digests = python3 checks/release_digests.py check --release $(1) --record $(RELEASE_DIGESTS)/$(1).sha256

.PHONY: check-release-digests check-release-digests-all check-release-digests-fault release-digests-record

# Fails on any file that differs from the record, is missing, or has no record
check-release-digests:
	$(call release_digests,$(RELEASE)) $(RELEASE_FILES_$(RELEASE))

# A build of 1.2 holds the layouts of all three releases.
check-release-digests-all:
	@status=0; for release in 1.0 1.1 1.2; do \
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

.PHONY: check-top-abstract check-top-abstract-fault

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
