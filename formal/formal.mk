# Completion merge proof
include tools/formal_sim.mk

FORMAL_BUILD  := build/formal
MERGE_SBY     := formal/merge/merge.sby
MERGE_REPLAY  := tests/cases/merge_counterexample_1_1.txt

.PHONY: merge-proof merge-bound-proof merge-bound-lane0 merge-bound-lane1 merge-proof-fault

# One task of the merge proof
# Arguments: task, and PASS or a pattern of the assertions of which one must fail.
# A proof passes only with its DONE (PASS) line, so a timeout or an undecided induction fails. A search that
# must fail writes its trace as a table, cut at the failing step.
define merge_task
	@mkdir -p $(FORMAL_BUILD)
	@sby -f -d $(FORMAL_BUILD)/$(1) $(MERGE_SBY) $(1) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	  done_line=$$(grep -m1 'DONE (' $(FORMAL_BUILD)/$(1).log); \
	  if [ "$(2)" = PASS ]; then \
	    if echo "$$done_line" | grep -q 'DONE (PASS'; then echo "PASS merge_proof $(1): $$(grep -m1 -E 'successful proof|returned PASS' $(FORMAL_BUILD)/$(1).log | sed 's/.*summary: //')"; \
	    else echo "FAIL merge_proof $(1): not proved, $${done_line:-no result}, see $(FORMAL_BUILD)/$(1).log"; exit 1; fi; \
	  else \
	    failed=$$(grep -m1 'summary: *failed assertion' $(FORMAL_BUILD)/$(1).log); \
	    step=$$(echo "$$failed" | sed -n 's/.* step \([0-9]*\)$$/\1/p'); \
	    if echo "$$done_line" | grep -q 'DONE (FAIL' && echo "$$failed" | grep -Eq 'merge_proof\.($(2)) ' && [ -n "$$step" ]; then \
	      name=$$(echo "$$failed" | sed -n 's/.*merge_proof\.\([a-z0-9_]*\) .*/\1/p'); \
	      python3 formal/merge/trace_table.py $(FORMAL_BUILD)/$(1)/engine_0/trace.vcd --steps $$((step + 1)) \
	        --failed "$$name in cycle $$step" --extra watched_slice > $(FORMAL_BUILD)/$(1)/trace_table.txt || exit 1; \
	      echo "PASS merge_proof $(1): $$name fails in cycle $$step as expected, trace in $(FORMAL_BUILD)/$(1)/trace_table.txt"; \
	    else echo "FAIL merge_proof $(1): no expected failure, $${done_line:-no result} $${failed:+($$failed)}, see $(FORMAL_BUILD)/$(1).log"; exit 1; fi; \
	  fi
endef

# Replay of the 1.1 counterexample
# Arguments: task, sources, defines and the line that the run must print. The table in tests/cases is a copy of
# the counterexample that the search of the 1.1 merge wrote, so the replay stays fixed when a solver finds
# another trace. The merge's own assertions are read as well, and a replay that must pass fails on any.
define merge_replay
	@mkdir -p $(FORMAL_BUILD)/$(1)
	@python3 formal/merge/trace_vectors.py $(MERGE_REPLAY) $(FORMAL_BUILD)/$(1)/vectors.txt > /dev/null
	@printf '%s\n' $(2)/rtl/top/oct_cmpl_output.sv $(2)/rtl/top/oct_cmpl_merge.sv formal/merge/merge_harness.sv \
	  formal/merge/merge_replay_tb.sv > $(FORMAL_BUILD)/$(1)/files.f
	@$(call REPLAY_SIM,$(FORMAL_BUILD)/$(1)/files.f,merge_replay_tb,$(3)) +vectors=$(FORMAL_BUILD)/$(1)/vectors.txt \
	  > $(FORMAL_BUILD)/$(1).log 2>&1; status=$$?; \
	  result=$$(grep -m1 '^REPLAY ' $(FORMAL_BUILD)/$(1).log); expected=$$(grep -m1 -E '$(4)' $(FORMAL_BUILD)/$(1).log); \
	  asserted=$$(grep -c 'assertion failed' $(FORMAL_BUILD)/$(1).log); \
	  if [ $$status -eq 0 ] && [ -n "$$expected" ] && { [ "$(4)" != "REPLAY PASS" ] || [ $$asserted -eq 0 ]; }; then \
	    echo "PASS merge_proof $(1): $$expected"; \
	  else echo "FAIL merge_proof $(1): exit $$status, $${result:-no REPLAY line}, see $(FORMAL_BUILD)/$(1).log"; exit 1; fi
endef

# The 1.0 and 1.2 merges meet every rule, and a lane of 1.2 reaches six passes. The 1.1 merge must fail work
# conservation, since its bars hold back a lane that has space.
merge-proof: eco2-sources
	$(call merge_task,prove_1_2,PASS)
	$(call merge_task,reach_lane0_1_2,reach_passes_lane0)
	$(call merge_task,reach_lane1_1_2,reach_passes_lane1)
	$(call merge_task,prove_1_0,PASS)
	$(call merge_replay,replay_1_2,build/eco2/src,,REPLAY PASS)

# No lane reaches seven passes on 1.2. PDR takes about eight minutes a lane, so make signoff runs the two lanes
# side by side, and CI leaves them out.
merge-bound-proof: merge-bound-lane0 merge-bound-lane1

merge-bound-lane0: eco2-sources
	$(call merge_task,bound_lane0_1_2,PASS)

merge-bound-lane1: eco2-sources
	$(call merge_task,bound_lane1_1_2,PASS)

merge-proof-fault: eco-sources
	$(call merge_task,search_1_1,(work_conservation|pass_bound)_lane[01])
	$(call merge_replay,replay_1_1,build/eco/src,-DMERGE_PASS_COUNTS,work_conservation_lane[01] broken)
	@mkdir -p $(FORMAL_BUILD)/merge_1.1
	@cp $(FORMAL_BUILD)/search_1_1/trace_table.txt $(FORMAL_BUILD)/merge_1.1/counterexample.txt
	@echo "counterexample of the 1.1 merge in $(FORMAL_BUILD)/merge_1.1/counterexample.txt"

# Bounded searches on the 2.3 merge
# The 2.3 merge lets either lane take a slice that the other lane holds, behind the record count that its output
# queue waits for. rules_2_3 searches eight cycles from reset for a break of the order, conservation, work
# conservation, rate and valid rules, and must find none. The pass searches must reach eight passes on each lane,
# more than the round robin's seven, which the specification's pass bound allows for. The 2.2 merge must fail
# the rate rule, and the 2.3 merge with the output queue's wait taken out (tests/cases/eco3_order_ignored.patch)
# the order rules. A search is no proof, so make signoff and CI leave these out.
MERGE_SBY_2_3 := formal/merge/merge_2_3.sby
MERGE_SBY_2_4 := formal/merge/merge_2_4.sby

# Each target names its release's task file and proof module.
merge-proof-2-3 merge-search-2-3: MERGE_SBY = $(MERGE_SBY_2_3)
merge-proof-2-3 merge-search-2-3: MERGE_MODULE = merge_proof_2_3
merge-proof-2-4 merge-search-2-4: MERGE_SBY = $(MERGE_SBY_2_4)
merge-proof-2-4 merge-search-2-4: MERGE_MODULE = merge_proof_2_4

define merge_search
	@mkdir -p $(FORMAL_BUILD)
	@sby -f -d $(FORMAL_BUILD)/$(1) $(MERGE_SBY) $(1) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	  done_line=$$(grep -m1 'DONE (' $(FORMAL_BUILD)/$(1).log); \
	  failed=$$(grep -m1 'summary: *failed assertion' $(FORMAL_BUILD)/$(1).log); \
	  if [ "$(2)" = PASS ]; then \
	    if echo "$$done_line" | grep -q 'DONE (PASS'; then echo "PASS merge_search $(1): no break within the search depth"; \
	    else echo "FAIL merge_search $(1): $${done_line:-no result} $${failed:+($$failed)}, see $(FORMAL_BUILD)/$(1).log"; exit 1; fi; \
	  elif echo "$$done_line" | grep -q 'DONE (FAIL' && echo "$$failed" | grep -Eq '$(MERGE_MODULE)\.($(2)) '; then \
	    name=$$(echo "$$failed" | sed -n 's/.*$(MERGE_MODULE)\.\([a-z_0-9]*\) .*/\1/p'); \
	    step=$$(echo "$$failed" | sed -n 's/.* step \([0-9]*\)$$/\1/p'); \
	    echo "PASS merge_search $(1): $$name fails in cycle $$step as expected"; \
	  else echo "FAIL merge_search $(1): no expected failure, $${done_line:-no result} $${failed:+($$failed)}"; exit 1; fi
endef

# Proofs on the 2.3 merge
# PDR proves lanes apart, work conservation and the rate rule, and the valid rules, on the 2.3 merge from reset
# with no invariant of ours, so a proof rests on the harness alone (5 minutes in all for the target). The same
# proof of the work rules must fail on the 2.2 merge, which breaks the rate rule. A proof passes only with its
# DONE (PASS) line, so a timeout (half an hour a task) fails. The order, conservation and pass rules of 2.3 are
# not proved. CI runs the target; make signoff does not.
define merge_prove
	@mkdir -p $(FORMAL_BUILD)
	@sby -f -d $(FORMAL_BUILD)/$(1) $(MERGE_SBY) $(1) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	  done_line=$$(grep -m1 'DONE (' $(FORMAL_BUILD)/$(1).log); \
	  if echo "$$done_line" | grep -q 'DONE (PASS'; then echo "PASS merge_proof $(1): $$(grep -m1 'returned PASS' $(FORMAL_BUILD)/$(1).log | sed 's/.*summary: //')"; \
	  else echo "FAIL merge_proof $(1): not proved, $${done_line:-no result}, see $(FORMAL_BUILD)/$(1).log"; exit 1; fi
endef

.PHONY: merge-proof-2-3
merge-proof-2-3: eco3-sources metal-sources
	$(call merge_prove,prove_work_2_3)
	$(call merge_prove,prove_valid_2_3)
	$(call merge_search,prove_work_2_2,rate_both_lanes)

.PHONY: merge-search-2-3
merge-search-2-3: eco3-sources metal-sources
	$(call merge_search,rules_2_3,PASS)
	$(call merge_search,reach_lane0_2_3,reach_passes_lane0)
	$(call merge_search,reach_lane1_2_3,reach_passes_lane1)
	$(call merge_search,rate_2_2,rate_both_lanes)
	@rm -rf $(FORMAL_BUILD)/order_fault_rtl && mkdir -p $(FORMAL_BUILD)/order_fault_rtl/rtl/top && \
	  cp $(ECO3_SOURCES)/rtl/top/oct_cmpl_merge.sv $(ECO3_SOURCES)/rtl/top/oct_cmpl_output.sv \
	    $(FORMAL_BUILD)/order_fault_rtl/rtl/top/ && \
	  patch -s -p4 -d $(FORMAL_BUILD)/order_fault_rtl < tests/cases/eco3_order_ignored.patch
	$(call merge_search,order_fault,order_[a-z_0-9]+|valid_[a-z_0-9]+)

# Proofs and searches on the 2.4 merge
# The 2.4 harness takes the "may take" term of 2.4, in which a lane takes a slice that the other lane holds only
# while the other lane is in step. PDR proves the work rules with the 2.3 rate rule and the valid rules as for
# 2.3, and the recovery rule: after four cycles in which both hosts held ready high, both lanes are in step and
# take records of two slices whenever two or more slices have records waiting. The rule with two cycles must
# fail, as must the 2.3 merge in the 2.4 harness, whose lanes can stay out of step. PDR proved the rule with
# three cycles once in 400 s and ran out of its half hour on the same model under more load, so the target
# proves four, which takes seconds. The searches check the order, conservation, work, rate, valid and recovery
# rules eight cycles deep and must reach seven passes on each lane, the round robin's own bound. CI runs the
# proofs; make signoff does not.
.PHONY: merge-proof-2-4 merge-search-2-4
merge-proof-2-4: eco4-sources eco3-sources
	$(call merge_prove,prove_work_2_4)
	$(call merge_prove,prove_valid_2_4)
	$(call merge_prove,prove_recovery_2_4)
	$(call merge_search,recovery_short_2_4,recovery_in_step)
	$(call merge_search,recovery_2_3,recovery_in_step)

merge-search-2-4: eco4-sources
	$(call merge_search,rules_2_4,PASS)
	$(call merge_search,reach_lane0_2_4,reach_passes_lane0)
	$(call merge_search,reach_lane1_2_4,reach_passes_lane1)
