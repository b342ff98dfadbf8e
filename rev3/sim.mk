# ============================================================================
# sim.mk : testbench runs and mutants of revision 3
# ============================================================================

# REV3_OUT and REV3_SRC come from rev3/rev3.mk. The runs are those of
# rev3-sim: the copy's design.json, whose waits run holds the checks of
# LAST_WAITS.

REV3_MUTANTS  := $(REV3_OUT)/mutants
REV3_MUT_JOBS ?= 4

# Each mutant of rev3/mutants.txt against the copy's bench and every run of
# its design.json; the runner fails when a mutant survives that the list
# does not give as equivalent.
.PHONY: rev3-mutants
rev3-mutants: rev3-src rev3/mutants.txt eco/mutants.py
	python3 eco/mutants.py --src $(REV3_SRC) --out $(REV3_MUTANTS) --list rev3/mutants.txt \
	    --jobs $(REV3_MUT_JOBS) --period-ns $(TB_PERIOD_NS) -- $(VERILATE)
