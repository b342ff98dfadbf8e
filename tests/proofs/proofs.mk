# ============================================================================
# proofs.mk : equivalence proofs of the surviving mutants
# ============================================================================

PROOF_OUT     = $(BUILD)/proofs
PROOF_MUTANTS = $(PROOF_OUT)/mutants

# Revision 2's mutants of line_unit.v that eco/mutants.txt gives as
# equivalent, each a task of line_copy.sby
LINE_MUTANTS := miss_read_blocked_dropped miss_line_blocked_dropped finish_copy_read_dropped \
                rx_wait_clear_copy_run_dropped rx_wait_clear_copy_read_dropped

# Each run is SCRIPT:TASK; a proof must end in PASS, a negative run in FAIL.
PROOF_RUNS     := chain_grant:reset colq_push:shadow step_finish:reset \
                  $(addprefix line_copy:,$(LINE_MUTANTS))
PROOF_NEGATIVE := chain_grant:no_reset colq_push:head_while_empty step_finish:no_reset \
                  $(addprefix line_copy:,$(addsuffix _no_reset,$(LINE_MUTANTS))) \
                  line_copy:miss_read_blocked_dropped_host_free line_copy:miss_line_blocked_dropped_host_free

PROOF_COPIES := $(PROOF_MUTANTS)/refac_colq_mutant.v $(PROOF_MUTANTS)/step_seq_mutant.v \
                $(LINE_MUTANTS:%=$(PROOF_MUTANTS)/line_unit_%.v)

.PHONY: proofs proofs-negative
proofs: $(PROOF_COPIES)
	@$(call proof_loop,$(PROOF_RUNS),PASS)

proofs-negative: $(PROOF_COPIES)
	@$(call proof_loop,$(PROOF_NEGATIVE),FAIL)

$(PROOF_MUTANTS)/refac_colq_mutant.v: rtl/refac_colq.v tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $< $@ \
	    'module refac_colq (' 'module refac_colq_mutant (' \
	    'if (push && push_slot == position)' "if (1'b1 && push_slot == position)"

# Revision 2's mutants are cut from the patched copy. eco-src is phony, so
# they are written again on every run.
$(PROOF_MUTANTS)/step_seq_mutant.v: eco-src tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $(ECO_SRC)/rtl/step_seq.v $@ \
	    'module step_seq (' 'module step_seq_mutant (' \
	    'wire step_finish  = (step_state == S_BRANCH) & branch_done;' "wire step_finish  = 1'b1 & branch_done;"

$(PROOF_MUTANTS)/line_unit_%.v: eco-src eco/mutants.txt tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py --list eco/mutants.txt $* $(ECO_SRC)/rtl/line_unit.v $@ \
	    'module line_unit (' 'module line_unit_mutant ('

# The tasks set sby's expect option, so sby exits 0 on the verdict wanted
# there. The first word of the status file must also name that verdict. A
# timeout, an error or an undecided induction leaves another word, so it
# fails either target.
proof_loop = failed=0; \
    for run in $(1); do \
        script=$${run%%:*}; task=$${run\#*:}; \
        dir=$(PROOF_OUT)/$${script}_$$task; log=$$dir.log; \
        begin=$$(date +%s); \
        PROOF_MUTANTS=$(abspath $(PROOF_MUTANTS)) ECO_SRC=$(abspath $(ECO_SRC)) sby -f -j 2 -d $$dir tests/proofs/$$script.sby $$task \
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
