# ============================================================================
# model.mk : reference model, case generator and model self-test
# ============================================================================

MODEL_BUILD   := $(BUILD)/model
MODEL_CC      := gcc
MODEL_CFLAGS  := -std=c99 -O2 -Wall -Wextra -ffp-contract=off
MODEL_LIBS    := -lm
MODEL_CORE    := $(addprefix model/, fp32.c coverage.c words.c registers.c refactor.c step.c)
MODEL_HOST    := $(addprefix model/, network.c factor.c cycles.c)
MODEL_SCRIPT  := model/script.c
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_CASES        := small stated pairs fulllist lines corners scatter
MODEL_EXTRA_CASES  := hostnode infinity
MODEL_BUDGET_CASES := hubs

.PHONY: model cases model-test

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

model: $(MODEL_BUILD)/cases $(MODEL_BUILD)/cases_extra $(MODEL_BUILD)/cases_budget $(MODEL_BUILD)/fp32_test $(MODEL_BUILD)/model_test

$(MODEL_BUILD)/cases: model/cases.c $(MODEL_SCRIPT) $(MODEL_CORE) $(MODEL_HOST) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/cases.c $(MODEL_SCRIPT) $(MODEL_CORE) $(MODEL_HOST) $(MODEL_LIBS)

$(MODEL_BUILD)/cases_extra: model/cases_extra.c $(MODEL_SCRIPT) $(MODEL_CORE) $(MODEL_HOST) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/cases_extra.c $(MODEL_SCRIPT) $(MODEL_CORE) $(MODEL_HOST) $(MODEL_LIBS)

$(MODEL_BUILD)/cases_budget: model/cases_budget.c $(MODEL_SCRIPT) $(MODEL_CORE) $(MODEL_HOST) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/cases_budget.c $(MODEL_SCRIPT) $(MODEL_CORE) $(MODEL_HOST) $(MODEL_LIBS)

$(MODEL_BUILD)/fp32_test: model/fp32_test.c model/fp32.c model/fp32.h
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/fp32_test.c model/fp32.c $(MODEL_LIBS)

$(MODEL_BUILD)/model_test: model/model_test.c $(MODEL_CORE) $(MODEL_HOST) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/model_test.c $(MODEL_CORE) $(MODEL_HOST) $(MODEL_LIBS)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Revisions 2 and 3 differ in the scripts only in ID, so each has its own
# folder of them.
MODEL_REVISIONS := 2 3

# Only the budget cases that a testbench run reads are kept, and for
# revision 3 alone. The others are written on demand into any folder, for
# example build/model/cases_budget --revision 3 DIR hubs13 mesh16x8.
cases: $(MODEL_BUILD)/cases $(MODEL_BUILD)/cases_extra $(MODEL_BUILD)/cases_budget
	@mkdir -p tests/cases $(addprefix tests/cases/rev,$(MODEL_REVISIONS))
	$(MODEL_BUILD)/cases tests/cases
	$(MODEL_BUILD)/cases_extra tests/cases
	for revision in $(MODEL_REVISIONS); do \
	    $(MODEL_BUILD)/cases --revision $$revision tests/cases/rev$$revision || exit 1; \
	    $(MODEL_BUILD)/cases_extra --revision $$revision tests/cases/rev$$revision || exit 1; \
	done
	$(MODEL_BUILD)/cases_budget --revision 3 tests/cases/rev3 $(MODEL_BUDGET_CASES)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each check also runs once on a broken input, and that run must report a
# failure rather than crash. The regenerated cases must match the committed
# ones byte for byte, and every budget case that is not kept must still pass
# the generator's own checks.
model-test: model
	$(MODEL_BUILD)/fp32_test 10000000
	! $(MODEL_BUILD)/fp32_test --break 200000 > $(MODEL_BUILD)/fp32_break.log
	grep -q "fp32 test FAILED" $(MODEL_BUILD)/fp32_break.log
	$(MODEL_BUILD)/model_test
	! $(MODEL_BUILD)/model_test --break > $(MODEL_BUILD)/model_break.log
	grep -q "model test FAILED" $(MODEL_BUILD)/model_break.log
	rm -rf $(MODEL_BUILD)/regenerated
	mkdir -p $(MODEL_BUILD)/regenerated
	$(MODEL_BUILD)/cases $(MODEL_BUILD)/regenerated
	$(MODEL_BUILD)/cases_extra $(MODEL_BUILD)/regenerated
	for revision in $(MODEL_REVISIONS); do \
	    mkdir -p $(MODEL_BUILD)/regenerated/rev$$revision; \
	    $(MODEL_BUILD)/cases --revision $$revision $(MODEL_BUILD)/regenerated/rev$$revision || exit 1; \
	    $(MODEL_BUILD)/cases_extra --revision $$revision $(MODEL_BUILD)/regenerated/rev$$revision || exit 1; \
	done
	$(MODEL_BUILD)/cases_budget --revision 3 $(MODEL_BUILD)/regenerated/rev3 $(MODEL_BUDGET_CASES)
	$(MODEL_BUILD)/cases_budget --revision 3 $(MODEL_BUILD)/regenerated/budget
	for name in $(MODEL_CASES) $(MODEL_EXTRA_CASES) \
	        $(foreach revision,$(MODEL_REVISIONS),$(addprefix rev$(revision)/,$(MODEL_CASES) $(MODEL_EXTRA_CASES))) \
	        $(addprefix rev3/,$(MODEL_BUDGET_CASES)); do \
	    diff -r $(MODEL_BUILD)/regenerated/$$name tests/cases/$$name || exit 1; \
	done
	@echo "model self-test passed"
