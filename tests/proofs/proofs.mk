# ============================================================================
# proofs.mk : equivalence proofs of the surviving mutants
# ============================================================================

PROOF_OUT     = $(BUILD)/proofs
PROOF_MUTANTS = $(PROOF_OUT)/mutants

# Each run is SCRIPT:TASK; a proof must end in PASS, a negative run in FAIL.
PROOF_RUNS     := chain_grant:reset colq_push:shadow
PROOF_NEGATIVE := chain_grant:no_reset colq_push:head_while_empty

.PHONY: proofs proofs-negative
proofs: $(PROOF_MUTANTS)/refac_colq_mutant.v
	@$(call proof_loop,$(PROOF_RUNS),PASS)

proofs-negative: $(PROOF_MUTANTS)/refac_colq_mutant.v
	@$(call proof_loop,$(PROOF_NEGATIVE),FAIL)

$(PROOF_MUTANTS)/refac_colq_mutant.v: rtl/refac_colq.v tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $< $@ \
	    'module refac_colq (' 'module refac_colq_mutant (' \
	    'if (push && push_slot == position)' "if (1'b1 && push_slot == position)"

# The tasks set sby's expect option, so sby exits 0 on the verdict wanted
# there. The first word of the status file must also name that verdict. A
# timeout, an error or an undecided induction leaves another word, so it
# fails either target.
proof_loop = failed=0; \
    for run in $(1); do \
        script=$${run%%:*}; task=$${run\#*:}; \
        dir=$(PROOF_OUT)/$${script}_$$task; log=$$dir.log; \
        begin=$$(date +%s); \
        PROOF_MUTANTS=$(abspath $(PROOF_MUTANTS)) sby -f -j 2 -d $$dir tests/proofs/$$script.sby $$task \
            > $$log 2>&1; \
        status=$$?; \
        verdict=$$(cut -d ' ' -f 1 $$dir/status 2>/dev/null); \
        seconds=$$(( $$(date +%s) - begin )); \
        if [ $$status -eq 0 ] && [ "$$verdict" = "$(2)" ]; then \
            echo "proof $$script $$task: $$verdict ($$seconds s)"; \
        else \
            echo "proof $$script $$task: $${verdict:-ERROR}, expected $(2), sby exit $$status ($$seconds s, log $$log)"; \
            failed=$$((failed + 1)); \
        fi; \
    done; \
    test $$failed -eq 0
