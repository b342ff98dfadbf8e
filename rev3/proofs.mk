# ============================================================================
# proofs.mk : proof of revision 3's surviving mutant
# ============================================================================

# The flags' clear without step_error, proved equal to the original by
# rev3_waits.sby in two parts; the twins must fail.
PROOF_RUNS     += rev3_waits:quiet rev3_waits:clear_step_error_dropped
PROOF_NEGATIVE += rev3_waits:quiet_no_reset rev3_waits:clear_copy_start_dropped \
                  rev3_waits:clear_step_error_dropped_free_waits

REV3_PROOF_MUTANTS := clear_step_error_dropped clear_copy_start_dropped
REV3_PROOF_COPIES  := $(PROOF_MUTANTS)/rev3_rtl.v $(PROOF_MUTANTS)/rev3_step_seq.v \
                      $(REV3_PROOF_MUTANTS:%=$(PROOF_MUTANTS)/rev3_step_seq_%.v)

proofs proofs-negative: $(REV3_PROOF_COPIES)

# The copies are cut from the patched folder. rev3-src is phony, so they
# are written again on every run.
$(PROOF_MUTANTS)/rev3_rtl.v: rev3-src
	@mkdir -p $(@D)
	cat $(sort $(wildcard $(REV3_SRC)/rtl/*.v)) $(sort $(wildcard $(REV3_SRC)/tb/models/*.v)) > $@

$(PROOF_MUTANTS)/rev3_step_seq.v: rev3-src
	@mkdir -p $(@D)
	cp $(REV3_SRC)/rtl/step_seq.v $@

$(PROOF_MUTANTS)/rev3_step_seq_%.v: rev3-src rev3/mutants.txt tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py --list rev3/mutants.txt $* $(REV3_SRC)/rtl/step_seq.v $@ \
	    'module step_seq (' 'module step_seq_mutant ('
