# Proofs for the mutants that no bench run can catch
MUTANT_PROOF_DIR := build/formal/mutants
MUTANT_TASKS     := clear_done.gold_1_0 clear_done.gold_1_1 clear_done.mutant_1_0 clear_done.mutant_1_1 \
                    clear_done.equiv_1_0 clear_done.equiv_1_1 \
                    cfg_capture.we_1_0 cfg_capture.we_1_1 cfg_capture.addr_1_0 cfg_capture.addr_1_1 \
                    cfg_capture.spine_1_0 cfg_capture.spine_1_1 \
                    out_record.bit21_1_0 out_record.bit21_1_1 out_record.load_1_0 out_record.load_1_1 \
                    out_record.station

.PHONY: mutant-proofs mutant-sources

mutant-proofs: $(MUTANT_TASKS:%=mutant-proof-%)

# Mutated copies
# Each patch in formal/mutants makes one mutant of a file under rtl/. It is applied to the 1.0 sources and to
# the patched 1.1 sources. Release 1.2 keeps the 1.1 slice, register core, stations and return stations, so the
# 1.1 tasks cover it.
mutant-sources: eco-sources
	@test -d build/eco/src/rtl || { echo "mutant proofs: build/eco/src is missing, run make eco-sources first"; exit 1; }
	@for patch in formal/mutants/*.patch; do \
	  name=$$(basename $$patch .patch); file=$$(sed -n 's|^+++ b/rtl/||p' $$patch); \
	  for release in 1_0 1_1; do \
	    if [ $$release = 1_0 ]; then source=rtl/$$file; else source=build/eco/src/rtl/$$file; fi; \
	    mkdir -p $(MUTANT_PROOF_DIR)/$$release/$$name; \
	    patch -s -o - $$source < $$patch > $(MUTANT_PROOF_DIR)/$$release/$$name/$$(basename $$file) || exit 1; \
	  done; \
	done

# One proof task, which passes only when the solver proves every assertion
mutant-proof-%: mutant-sources
	@proof=$(word 1,$(subst ., ,$*)); task=$(word 2,$(subst ., ,$*)); \
	sby -f -d $(MUTANT_PROOF_DIR)/$${proof}_$$task formal/mutants/$$proof.sby $$task > $(MUTANT_PROOF_DIR)/$${proof}_$$task.log 2>&1; \
	status=$$?; line=$$(grep -m1 'DONE (' $(MUTANT_PROOF_DIR)/$${proof}_$$task.log); \
	echo "$$proof $$task: $${line:-no result, see $(MUTANT_PROOF_DIR)/$${proof}_$$task.log}"; exit $$status
