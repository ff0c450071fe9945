# Sign-off of both levels from the RTL
# Release 2.4 builds 2.3 and makes its merge patch on the routed 2.3 top. Release 2.3 builds 2.2 and makes its
# merge patch on the routed 2.2 top. Release 2.2 builds 2.1 and makes its metal change on the routed 2.1 layouts of both levels. Release 2.1 lays
# out the 2.0 netlists afresh with spare clusters. Both build releases 1.2 and 2.0 beside them for the abstract
# comparison and the digests. Release 2.0 builds the 1.2 GHz speed grade from the 1.2 sources, and then release
# 1.2 as the reference that its top abstract must match. Release 1.2 builds 1.0, applies the 1.1 ECOs to its
# layouts and the 1.2 ECO to the 1.1 top, and signs off the 1.2 configurations. RELEASE=1.1 and RELEASE=1.0
# sign off the earlier releases as they were handed off.
RELEASE         ?= 2.4
SIGNOFF_DIR     := build/signoff
SIGNOFF_LOGS    := $(SIGNOFF_DIR)/logs
SIGNOFF_JOBS    := 8
HANDOFF_REPORTS := build/handoff/reports
ifeq ($(RELEASE),1.0)
SIGNOFF_NAMES   := oct_slice oct_top
else ifeq ($(RELEASE),1.1)
SIGNOFF_NAMES   := oct_slice_eco oct_top_eco
else ifeq ($(RELEASE),1.2)
SIGNOFF_NAMES   := oct_slice_eco2 oct_top_eco2
else ifeq ($(RELEASE),2.0)
SIGNOFF_NAMES   := oct_slice_1200 oct_top_1200
HANDOFF_REPORTS  = $(HANDOFF_1200)/reports
else ifeq ($(RELEASE),2.1)
SIGNOFF_NAMES   := oct_slice_spares oct_top_spares
HANDOFF_REPORTS  = $(HANDOFF_SPARES)/reports
else ifeq ($(RELEASE),2.2)
SIGNOFF_NAMES   := oct_slice_metal oct_top_metal
HANDOFF_REPORTS  = $(HANDOFF_METAL)/reports
else ifeq ($(RELEASE),2.3)
SIGNOFF_NAMES   := oct_slice_eco3 oct_top_eco3
HANDOFF_REPORTS  = $(HANDOFF_ECO3)/reports
else ifeq ($(RELEASE),2.4)
SIGNOFF_NAMES   := oct_slice_eco4 oct_top_eco4
HANDOFF_REPORTS  = $(HANDOFF_ECO4)/reports
else
$(error RELEASE is 2.4, 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 or 1.0, not $(RELEASE))
endif
ECO_RELEASE     := $(filter 1.1 1.2,$(RELEASE))
VIEWS_RELEASE   := $(filter 1.1 1.2 2.0 2.1 2.2 2.3 2.4,$(RELEASE))

# A release run leaves nothing open, so a configuration with rows in signoff/pending is run without the
# release bars, and its best verdict is SIGNOFF OPEN, which the summary fails.
signoff_flags = $(if $(shell grep -s -E '^$(1)(:| )' signoff/pending),,--release)

# Parts run their targets one at a time, whatever -j the call was given, so that every tool keeps the
# thread count that its own target pins.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1

.PHONY: signoff signoff-build signoff-reference signoff-runs signoff-checks signoff-reports signoff-summary \
  signoff-summary-fault

# One step
# Arguments: name, command, log file, and "stop" where a failure must end the part. The output goes to the
# screen and the log, and the exit status and wall time to the step's status file, which the summary reads.
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS) $(dir $(or $(3),$(SIGNOFF_LOGS)/$(1).log))
	@rm -f $(SIGNOFF_LOGS)/$(1).status
	@touch $(SIGNOFF_LOGS)/$(1).start
	@echo "== $(1)"
	@start=$$(date +%s); { $(2); } 2>&1 | tee $(or $(3),$(SIGNOFF_LOGS)/$(1).log); status=$${PIPESTATUS[0]}; \
	  echo "exit $$status seconds $$(($$(date +%s) - start))" > $(SIGNOFF_LOGS)/$(1).status; \
	  echo "== $(1): exit $$status"$(if $(4),; exit $$status)
endef

# Ends a part with a failure where one of its steps failed or left no status
define signoff_part_result
	@failed=""; for step in $(1); do grep -qx 'exit 0 seconds [0-9]*' $(SIGNOFF_LOGS)/$$step.status 2>/dev/null \
	  || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "failed steps:$$failed"; exit 1; fi
endef

# Whole run
# A failed part is judged by the summary, so the recipe goes on to it in every case. The checks and the
# sign-off runs need the new layouts, so a failed build leaves them out, and the summary shows them as not run.
signoff:
	@rm -rf $(SIGNOFF_LOGS) $(HANDOFF_REPORTS)
	@mkdir -p $(SIGNOFF_LOGS) $(HANDOFF_REPORTS)
	@touch $(SIGNOFF_LOGS)/signoff.start
	@if $(SIGNOFF_MAKE) signoff-build; then \
	  $(if $(filter 2.0 2.1 2.2 2.3 2.4,$(RELEASE)),$(SIGNOFF_MAKE) signoff-reference;) \
	  $(SIGNOFF_MAKE) signoff-runs; $(SIGNOFF_MAKE) signoff-checks; $(SIGNOFF_MAKE) signoff-reports; \
	else echo "the build failed, so neither sign-off nor the checks ran"; fi; true
	@$(SIGNOFF_MAKE) signoff-summary
	$(if $(filter 1.0,$(RELEASE)),$(MAKE) views)

# Build
# Each level from its RTL to GDS, the slice's views from its routed layout, and the top with its ECO round.
# Release 2.2 then synthesizes its patched sources, which the change's proofs are taken against, and makes
# the change on the 2.1 slice and top, each with its final figures, GDS and net proof. Release 2.3 then
# synthesizes its own patched top, makes the patch on the routed 2.2 top and writes its frozen table, and
# release 2.4 does the same on the routed 2.3 top.
ifneq ($(filter 2.1 2.2 2.3 2.4,$(RELEASE)),)
signoff-build:
	$(call signoff_step,synth_oct_slice_1200,$(SIGNOFF_MAKE) eco2-sources synth-oct_slice_1200,,stop)
	$(call signoff_step,synth_oct_top_1200,$(SIGNOFF_MAKE) synth-oct_top_1200,,stop)
	$(call signoff_step,slice_spares_flow,$(SIGNOFF_MAKE) slice-spares-gds,,stop)
	$(call signoff_step,slice_spares_views,$(SIGNOFF_MAKE) slice-spares-views,,stop)
	$(call signoff_step,top_spares_flow,$(SIGNOFF_MAKE) top-spares-final,,stop)
	$(call signoff_step,top_spares_gds,$(SIGNOFF_MAKE) top-spares-gds,,stop)
ifneq ($(filter 2.2 2.3 2.4,$(RELEASE)),)
	$(call signoff_step,metal_synth,$(SIGNOFF_MAKE) metal-sources metal-slice-synth metal-top-synth,,stop)
	$(call signoff_step,metal_slice,$(SIGNOFF_MAKE) metal-slice-final metal-slice-gds,,stop)
	$(call signoff_step,metal_slice_views,$(SIGNOFF_MAKE) metal-slice-views,,stop)
	$(call signoff_step,metal_slice_verify,$(SIGNOFF_MAKE) metal-slice-verify,,stop)
	$(call signoff_step,metal_top,$(SIGNOFF_MAKE) metal-top-final metal-top-gds,,stop)
	$(call signoff_step,metal_top_verify,$(SIGNOFF_MAKE) metal-top-verify,,stop)
endif
ifneq ($(filter 2.3 2.4,$(RELEASE)),)
	$(call signoff_step,eco3_synth,$(SIGNOFF_MAKE) eco3-sources eco3-top-synth eco3-top-patch,,stop)
	$(call signoff_step,eco3_top,$(SIGNOFF_MAKE) eco3-top-final eco3-top-gds,,stop)
	$(call signoff_step,eco3_frozen_tables,$(SIGNOFF_MAKE) eco3-frozen-tables,,stop)
endif
ifeq ($(RELEASE),2.4)
	$(call signoff_step,eco4_synth,$(SIGNOFF_MAKE) eco4-sources eco4-top-synth eco4-top-patch,,stop)
	$(call signoff_step,eco4_top,$(SIGNOFF_MAKE) eco4-top-final eco4-top-gds,,stop)
	$(call signoff_step,eco4_frozen_tables,$(SIGNOFF_MAKE) eco4-frozen-tables,,stop)
endif
else ifeq ($(RELEASE),2.0)
signoff-build:
	$(call signoff_step,synth_oct_slice_1200,$(SIGNOFF_MAKE) eco2-sources synth-oct_slice_1200,,stop)
	$(call signoff_step,synth_oct_top_1200,$(SIGNOFF_MAKE) synth-oct_top_1200,,stop)
	$(call signoff_step,slice_1200_flow,$(SIGNOFF_MAKE) slice1200-gds,,stop)
	$(call signoff_step,slice_1200_views,$(SIGNOFF_MAKE) slice1200-views,,stop)
	$(call signoff_step,top_1200_flow,$(SIGNOFF_MAKE) top1200-final,,stop)
	$(call signoff_step,top_1200_gds,$(SIGNOFF_MAKE) top1200-gds,,stop)
else
signoff-build:
	$(call signoff_step,synth_oct_slice,$(SIGNOFF_MAKE) synth-oct_slice,,stop)
	$(call signoff_step,synth_oct_top,$(SIGNOFF_MAKE) synth-oct_top,,stop)
	$(call signoff_step,slice_flow,$(SIGNOFF_MAKE) slice-gds,,stop)
	$(call signoff_step,slice_views,$(SIGNOFF_MAKE) slice-views,,stop)
	$(call signoff_step,top_flow,$(SIGNOFF_MAKE) top-eco top-final,,stop)
	$(call signoff_step,top_gds,$(SIGNOFF_MAKE) top-gds,,stop)
ifneq ($(ECO_RELEASE),)
	$(call signoff_step,eco_synth,$(SIGNOFF_MAKE) eco-sources eco-synth eco-patch eco-top-synth eco-top-patch,,stop)
	$(call signoff_step,eco_slice,$(SIGNOFF_MAKE) eco-slice eco-slice-final eco-slice-gds,,stop)
	$(call signoff_step,eco_slice_views,$(SIGNOFF_MAKE) eco-slice-views,,stop)
	$(call signoff_step,eco_lef_check,$(SIGNOFF_MAKE) eco-lef-check,,stop)
	$(call signoff_step,eco_top,$(SIGNOFF_MAKE) eco-top eco-top-gds,,stop)
	$(call signoff_step,eco_frozen_tables,$(SIGNOFF_MAKE) eco-frozen-tables,,stop)
endif
ifeq ($(RELEASE),1.2)
	$(call signoff_step,eco2_synth,$(SIGNOFF_MAKE) eco2-sources eco2-top-synth eco2-top-patch,,stop)
	$(call signoff_step,eco2_top,$(SIGNOFF_MAKE) eco2-top eco2-top-gds,,stop)
	$(call signoff_step,eco2_frozen_tables,$(SIGNOFF_MAKE) eco2-frozen-tables,,stop)
endif
endif

# Reference of release 2.0
# The 2.0 top abstract is compared with the one that 1.2 hands off, so a 2.0 run builds release 1.2 with its
# own steps and writes its top abstract to build/handoff. The 1.2 build adds a few minutes to a run, and the
# comparison then reads the abstract that 1.2 ships, whose digest is recorded, with no copy of it kept in the
# tree. The same build holds the layouts of 1.0, 1.1 and 1.2, whose digests the checks compare. Releases 2.1
# to 2.4 build 2.0 as well.
signoff-reference:
	@$(SIGNOFF_MAKE) signoff-build RELEASE=1.2 || echo "the 1.2 build failed"
ifneq ($(filter 2.1 2.2 2.3 2.4,$(RELEASE)),)
	@$(SIGNOFF_MAKE) signoff-build RELEASE=2.0 || echo "the 2.0 build failed"
endif
	$(call signoff_step,top_abstract_1_2,$(SIGNOFF_MAKE) top-abstract-reference RELEASE=1.2)
	$(call signoff_part_result,top_abstract_1_2)

# Bump feed points
# The top's power-grid stage writes them, and the top's sign-off configuration reads this copy.
TOP_BUMPS := signoff/oct_top_bumps.toml

$(TOP_BUMPS): $(TOP_LAYOUT_DIR)/pdn.odb FORCE
	@grep -q '^sources.VDD = ' $(TOP_REPORT_DIR)/power_sources.toml && grep -q '^sources.VSS = ' $(TOP_REPORT_DIR)/power_sources.toml \
	  || { echo "no VDD and VSS feed points in $(TOP_REPORT_DIR)/power_sources.toml"; exit 1; }
	@{ echo "# Bump feed points of the top's M8 and M9 mesh, written by flow/oct_top/pdn.tcl into"; \
	  echo "# $(TOP_REPORT_DIR)/power_sources.toml and copied here by make signoff."; \
	  echo "[power]"; cat $(TOP_REPORT_DIR)/power_sources.toml; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "$@ matches the layout"; \
	  else mv $@.new $@; echo "$@ rewritten from $(TOP_REPORT_DIR)/power_sources.toml"; fi

# Sign-off runs
# One level after the other, never side by side, since a whole run of the top takes most of the machine's
# memory. The top's run waits for its bump file, which must match the layout. The 2.2, 2.3 and 2.4 tops keep
# the 2.1 grid and read the 2.1 bump file.
SLICE_NAME := $(word 1,$(SIGNOFF_NAMES))
TOP_NAME   := $(word 2,$(SIGNOFF_NAMES))

BUMPS_TARGET = $(if $(filter 2.0,$(RELEASE)),top1200-bumps,$(if $(filter 2.1 2.2 2.3 2.4,$(RELEASE)),top-spares-bumps,$(TOP_BUMPS)))

signoff-runs:
	$(call signoff_step,signoff_$(SLICE_NAME),signoff run signoff/$(SLICE_NAME).toml $(call signoff_flags,$(SLICE_NAME)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(SLICE_NAME),$(HANDOFF_REPORTS)/signoff_$(SLICE_NAME).txt)
	$(call signoff_step,top_bumps,$(SIGNOFF_MAKE) $(BUMPS_TARGET),,stop)
	$(call signoff_step,signoff_$(TOP_NAME),signoff run signoff/$(TOP_NAME).toml $(call signoff_flags,$(TOP_NAME)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP_NAME),$(HANDOFF_REPORTS)/signoff_$(TOP_NAME).txt)
	$(call signoff_part_result,signoff_$(SLICE_NAME) top_bumps signoff_$(TOP_NAME))

# Project checks
# Every check reads the final layouts and netlists of both levels, those of the ECOs in releases 1.1 and 1.2.
# There and in 2.0 the hand-off views are written first, since the timing models are compared with flat
# timing. In 1.2 and 2.0, whose sources are those of 1.2, the merge's proof runs as well. Each release
# compares the digests of its shipped netlists and DEFs with its record, and 2.0, whose build holds every
# 1.x layout as well, those of all four releases. 2.0 also compares its top abstract with 1.2's. 2.1 and 2.2
# add the spare check, 2.2 with the lists of the spares that its change took, and compare the digests of
# every release before them. 2.3 runs the spare check on its top with the 2.2 lists, since its patch takes no
# spare and moves no cell, and compares the digests of 1.0 to 2.2. 2.4 does the same on its top and compares
# those of 1.0 to 2.3.
SIGNOFF_CHECK_STEPS := check_flat_timing check_clock_tree check_tap_arrival check_utilization check_slvt \
                       check_hold_buffers check_idle_power check_scan_shift check_xprop
DIGESTS_TARGET      := check-release-digests RELEASE=$(RELEASE)
ifeq ($(RELEASE),2.1)
CHECK_VARS           = $(CHECK_VARS_SPARES)
CHECK_FINAL_SLICE    = $(SLICE_SPARES_FINAL_DIR)/oct_slice.v
CHECK_FINAL_TOP      = $(TOP_SPARES_LAYOUT_DIR)/eco.v
TAP_CHECK_TARGET    := check-tap-arrival-spares
TAP_REPORT           = $(TOP_SPARES_REPORT_DIR)/tap_arrival.rpt
VIEWS_TARGET        := views-spares
TIMING_MODELS_TARGET := check-timing-models-spares
DIGESTS_TARGET      := check-release-digests-all DIGEST_RELEASES="1.0 1.1 1.2 2.0 2.1"
SIGNOFF_CHECK_STEPS := handoff_views $(SIGNOFF_CHECK_STEPS) check_timing_models check_merge_proof \
                       check_spares check_spares_fault check_release_digests check_top_abstract
else ifeq ($(RELEASE),2.2)
CHECK_VARS           = $(CHECK_VARS_METAL)
CHECK_FINAL_SLICE    = $(METAL_SLICE_FINAL)/oct_slice.v
CHECK_FINAL_TOP      = $(METAL_TOP_LAYOUT)/eco.v
TAP_CHECK_TARGET    := check-tap-arrival-metal
TAP_REPORT           = $(METAL_TOP_REPORT)/tap_arrival.rpt
VIEWS_TARGET        := views-metal
TIMING_MODELS_TARGET := check-timing-models-metal
DIGESTS_TARGET      := check-release-digests-all DIGEST_RELEASES="1.0 1.1 1.2 2.0 2.1"
SIGNOFF_CHECK_STEPS := handoff_views $(SIGNOFF_CHECK_STEPS) check_timing_models check_merge_proof \
                       check_spares check_spares_fault check_masks check_release_digests check_top_abstract
else ifeq ($(RELEASE),2.3)
CHECK_VARS           = $(CHECK_VARS_ECO3)
CHECK_FINAL_SLICE    = $(METAL_SLICE_FINAL)/oct_slice.v
CHECK_FINAL_TOP      = $(ECO3_TOP_LAYOUT)/eco.v
TAP_CHECK_TARGET    := check-tap-arrival-eco3
TAP_REPORT           = $(ECO3_TOP_REPORT)/tap_arrival.rpt
VIEWS_TARGET        := views-eco3
TIMING_MODELS_TARGET := check-timing-models-eco3
DIGESTS_TARGET      := check-release-digests-all DIGEST_RELEASES="1.0 1.1 1.2 2.0 2.1 2.2"
SIGNOFF_CHECK_STEPS := handoff_views $(SIGNOFF_CHECK_STEPS) check_timing_models check_merge_proof \
                       check_spares check_spares_fault check_release_digests check_top_abstract
else ifeq ($(RELEASE),2.4)
CHECK_VARS           = $(CHECK_VARS_ECO4)
CHECK_FINAL_SLICE    = $(METAL_SLICE_FINAL)/oct_slice.v
CHECK_FINAL_TOP      = $(ECO4_TOP_LAYOUT)/eco.v
TAP_CHECK_TARGET    := check-tap-arrival-eco4
TAP_REPORT           = $(ECO4_TOP_REPORT)/tap_arrival.rpt
VIEWS_TARGET        := views-eco4
TIMING_MODELS_TARGET := check-timing-models-eco4
DIGESTS_TARGET      := check-release-digests-all DIGEST_RELEASES="1.0 1.1 1.2 2.0 2.1 2.2 2.3"
SIGNOFF_CHECK_STEPS := handoff_views $(SIGNOFF_CHECK_STEPS) check_timing_models check_merge_proof \
                       check_spares check_spares_fault check_release_digests check_top_abstract
else ifeq ($(RELEASE),2.0)
CHECK_VARS           = $(CHECK_VARS_1200)
CHECK_FINAL_SLICE    = $(SLICE1200_FINAL_DIR)/oct_slice.v
CHECK_FINAL_TOP      = $(TOP1200_LAYOUT_DIR)/eco.v
TAP_CHECK_TARGET    := check-tap-arrival-1200
TAP_REPORT           = $(TOP1200_REPORT_DIR)/tap_arrival.rpt
VIEWS_TARGET        := views-1200
TIMING_MODELS_TARGET := check-timing-models-1200
DIGESTS_TARGET      := check-release-digests-all DIGEST_RELEASES="1.0 1.1 1.2 2.0"
SIGNOFF_CHECK_STEPS := handoff_views $(SIGNOFF_CHECK_STEPS) check_timing_models check_merge_proof \
                       check_release_digests check_top_abstract
else ifeq ($(RELEASE),1.2)
CHECK_VARS           = $(ECO2_CHECK_VARS)
CHECK_FINAL_SLICE    = $(ECO_SLICE_FINAL)/oct_slice.v
CHECK_FINAL_TOP      = $(ECO2_TOP_FINAL)/oct_top.v
TAP_CHECK_TARGET    := eco2-tap-check
TAP_REPORT           = $(ECO2_TOP_REPORT)/tap_arrival.rpt
VIEWS_TARGET        := eco2-views
TIMING_MODELS_TARGET := eco2-timing-models
SIGNOFF_CHECK_STEPS := handoff_views $(SIGNOFF_CHECK_STEPS) check_timing_models check_merge_proof check_slice_kept \
                       check_release_digests
else ifeq ($(RELEASE),1.1)
CHECK_VARS           = $(ECO_CHECK_VARS)
CHECK_FINAL_SLICE    = $(ECO_SLICE_FINAL)/oct_slice.v
CHECK_FINAL_TOP      = $(ECO_TOP_FINAL)/oct_top.v
TAP_CHECK_TARGET    := eco-tap-check
TAP_REPORT           = $(ECO_BUILD)/oct_top/reports/tap_arrival.rpt
VIEWS_TARGET        := eco-views
TIMING_MODELS_TARGET := eco-timing-models
SIGNOFF_CHECK_STEPS := handoff_views $(SIGNOFF_CHECK_STEPS) check_timing_models check_release_digests
else
SIGNOFF_CHECK_STEPS := $(SIGNOFF_CHECK_STEPS) check_release_digests
CHECK_VARS          :=
CHECK_FINAL_SLICE    = $(SLICE_FINAL_NET)
CHECK_FINAL_TOP      = $(TOP_FINAL_NET)
TAP_CHECK_TARGET    := top-tap-check
TAP_REPORT           = $(TOP_REPORT_DIR)/tap_arrival.rpt
endif

signoff-checks:
ifneq ($(VIEWS_RELEASE),)
	$(call signoff_step,handoff_views,$(SIGNOFF_MAKE) $(VIEWS_TARGET))
endif
	$(call signoff_step,check_flat_timing,$(SIGNOFF_MAKE) check-flat-timing $(CHECK_VARS))
	$(call signoff_step,check_clock_tree,$(SIGNOFF_MAKE) check-clock-tree $(CHECK_VARS))
	$(call signoff_step,check_tap_arrival,$(SIGNOFF_MAKE) $(TAP_CHECK_TARGET))
	$(call signoff_step,check_utilization,$(SIGNOFF_MAKE) check-utilization $(CHECK_VARS))
	$(call signoff_step,check_slvt,$(SIGNOFF_MAKE) check-slvt $(CHECK_VARS))
	$(call signoff_step,check_hold_buffers,$(SIGNOFF_MAKE) check-hold-buffers $(CHECK_VARS))
	$(call signoff_step,check_idle_power,$(SIGNOFF_MAKE) check-idle-power $(CHECK_VARS))
	$(call signoff_step,check_scan_shift,$(SIGNOFF_MAKE) check-scan-shift $(CHECK_VARS) SCAN_SLICE_NET=$(CHECK_FINAL_SLICE) SCAN_TOP_NET=$(CHECK_FINAL_TOP))
	$(call signoff_step,check_xprop,$(SIGNOFF_MAKE) check-xprop $(CHECK_VARS) XPROP_SLICE_NET=$(CHECK_FINAL_SLICE) XPROP_TOP_NET=$(CHECK_FINAL_TOP))
ifneq ($(VIEWS_RELEASE),)
	$(call signoff_step,check_timing_models,$(SIGNOFF_MAKE) $(TIMING_MODELS_TARGET))
endif
ifneq ($(filter 1.2 2.0 2.1 2.2 2.3 2.4,$(RELEASE)),)
	$(call signoff_step,check_merge_proof,$(SIGNOFF_MAKE) merge-proof && $(SIGNOFF_MAKE) -j2 merge-bound-proof && $(SIGNOFF_MAKE) merge-proof-fault)
endif
ifeq ($(RELEASE),1.2)
	$(call signoff_step,check_slice_kept,$(SIGNOFF_MAKE) eco2-slice-kept)
endif
ifeq ($(RELEASE),2.1)
	$(call signoff_step,check_spares,$(SIGNOFF_MAKE) check-spares-slice && $(SIGNOFF_MAKE) check-spares-top)
	$(call signoff_step,check_spares_fault,$(SIGNOFF_MAKE) check-spares-fault)
endif
ifeq ($(RELEASE),2.2)
	$(call signoff_step,check_spares,$(SIGNOFF_MAKE) check-spares-metal)
	$(call signoff_step,check_spares_fault,$(SIGNOFF_MAKE) check-spares-metal-fault)
	$(call signoff_step,check_masks,$(SIGNOFF_MAKE) metal-mask-check && $(SIGNOFF_MAKE) metal-mask-check-fault)
endif
ifeq ($(RELEASE),2.3)
	$(call signoff_step,check_spares,$(SIGNOFF_MAKE) check-spares-eco3)
	$(call signoff_step,check_spares_fault,$(SIGNOFF_MAKE) check-spares-eco3-fault)
endif
ifeq ($(RELEASE),2.4)
	$(call signoff_step,check_spares,$(SIGNOFF_MAKE) check-spares-eco4)
	$(call signoff_step,check_spares_fault,$(SIGNOFF_MAKE) check-spares-eco4-fault)
endif
	$(call signoff_step,check_release_digests,$(SIGNOFF_MAKE) $(DIGESTS_TARGET))
ifeq ($(RELEASE),2.0)
	$(call signoff_step,check_top_abstract,$(SIGNOFF_MAKE) check-top-abstract-1200)
endif
ifeq ($(RELEASE),2.1)
	$(call signoff_step,check_top_abstract,$(SIGNOFF_MAKE) check-top-abstract-spares)
endif
ifeq ($(RELEASE),2.2)
	$(call signoff_step,check_top_abstract,$(SIGNOFF_MAKE) check-top-abstract-metal)
endif
ifeq ($(RELEASE),2.3)
	$(call signoff_step,check_top_abstract,$(SIGNOFF_MAKE) check-top-abstract-eco3)
endif
ifeq ($(RELEASE),2.4)
	$(call signoff_step,check_top_abstract,$(SIGNOFF_MAKE) check-top-abstract-eco4)
endif
	$(call signoff_part_result,$(SIGNOFF_CHECK_STEPS))

# Hand-off reports
lowercase = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Entries are NAME=SOURCE=STEP. A source counts only when the step that writes it ran in this sign-off, so
# an older copy never stands in for a missing one.
HANDOFF_COPIES  = tap_arrival.rpt=$(TAP_REPORT)=check_tap_arrival \
  idle_power.rpt=$(SIGNOFF_LOGS)/check_idle_power.log=check_idle_power \
  $(foreach mode,func shift,$(foreach corner,SS FF, \
    flat_$(mode)_$(call lowercase,$(corner)).rpt=$(CHECKS_BUILD)/flat/routed_$(mode)_$(corner).log=check_flat_timing)) \
  $(foreach mode,func shift,$(foreach corner,SS TT FF, \
    clock_tree_$(mode)_$(call lowercase,$(corner)).rpt=$(CHECKS_BUILD)/clock/routed_$(mode)_$(corner).log=check_clock_tree)) \
  $(if $(VIEWS_RELEASE),$(foreach level,oct_top oct_slice,$(foreach corner,SS FF, \
    timing_models_$(level)_$(call lowercase,$(corner)).rpt=$(CHECKS_BUILD)/timing_models/$(level)_$(corner).rpt=check_timing_models)))

handoff_copy = status=0; for entry in $(HANDOFF_COPIES); do \
  IFS== read -r name source step <<< "$$entry"; \
  if [ -s $$source ] && [ -f $(SIGNOFF_LOGS)/$$step.start ] && [ $$source -nt $(SIGNOFF_LOGS)/$$step.start ]; then \
    cp $$source $(HANDOFF_REPORTS)/$$name && echo "copied $$name from $$source"; \
  else echo "FAIL report $$name: $$source is missing or older than the step $$step of this run"; status=1; fi; \
  done; exit $$status

signoff-reports:
	@mkdir -p $(HANDOFF_REPORTS)
	$(call signoff_step,handoff_reports,$(handoff_copy))
	$(call signoff_part_result,handoff_reports)

# Summary
signoff-summary:
	@python3 flow/signoff_summary.py --release $(RELEASE) --logs $(SIGNOFF_LOGS) --reports $(HANDOFF_REPORTS) \
	  --out $(HANDOFF_REPORTS)/checks_summary.txt

# The summary must fail a check whose figure line is missing even where its PASS line is there. It runs on
# the logs of the last sign-off, once as they are and once with one line taken out.
SUMMARY_CASE := build/signoff/cases/missing_line

signoff-summary-fault:
	@test -f $(SIGNOFF_LOGS)/check_flat_timing.log || { echo "not run: no check logs in $(SIGNOFF_LOGS)"; exit 1; }
	@python3 tests/cases/signoff_summary_missing_line.py $(SIGNOFF_LOGS) $(SUMMARY_CASE)/logs
	@python3 flow/signoff_summary.py --logs $(SIGNOFF_LOGS) --reports $(HANDOFF_REPORTS) \
	  --out $(SUMMARY_CASE)/unchanged.txt > /dev/null; \
	  line=$$(grep -E '^flat_timing func FF +setup WNS .* hold WNS .* PASS$$' $(SUMMARY_CASE)/unchanged.txt) \
	  && echo "unchanged: $$line" || { echo "the unchanged logs do not pass flat_timing func FF"; exit 1; }
	@python3 flow/signoff_summary.py --logs $(SUMMARY_CASE)/logs --reports $(HANDOFF_REPORTS) \
	  --out $(SUMMARY_CASE)/summary.txt > /dev/null; status=$$?; \
	  line=$$(grep -E '^flat_timing func FF .* FAIL \(no hold WNS line\)$$' $(SUMMARY_CASE)/summary.txt); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "rejected: $$line"; grep '^SUMMARY' $(SUMMARY_CASE)/summary.txt; \
	  else echo "NOT REJECTED (exit $$status), see $(SUMMARY_CASE)/summary.txt"; exit 1; fi
