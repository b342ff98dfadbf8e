# ============================================================================
# model.mk : reference model, case generator and model self-test
# ============================================================================

MODEL_BUILD   := $(BUILD)/model
MODEL_CC      := gcc
MODEL_CFLAGS  := -std=c99 -O2 -Wall -Wextra -ffp-contract=off
MODEL_LIBS    := -lm
MODEL_CORE    := $(addprefix model/, fp32.c coverage.c words.c registers.c refactor.c step.c)
MODEL_HOST    := $(addprefix model/, network.c factor.c cycles.c)
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_CASES       := small stated pairs fulllist lines corners scatter
MODEL_EXTRA_CASES := hostnode infinity

.PHONY: model cases model-test

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

model: $(MODEL_BUILD)/cases $(MODEL_BUILD)/cases_extra $(MODEL_BUILD)/fp32_test $(MODEL_BUILD)/model_test

$(MODEL_BUILD)/cases: model/cases.c $(MODEL_CORE) $(MODEL_HOST) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/cases.c $(MODEL_CORE) $(MODEL_HOST) $(MODEL_LIBS)

$(MODEL_BUILD)/cases_extra: model/cases_extra.c $(MODEL_CORE) $(MODEL_HOST) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/cases_extra.c $(MODEL_CORE) $(MODEL_HOST) $(MODEL_LIBS)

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

cases: $(MODEL_BUILD)/cases $(MODEL_BUILD)/cases_extra
	@mkdir -p tests/cases $(addprefix tests/cases/rev,$(MODEL_REVISIONS))
	$(MODEL_BUILD)/cases tests/cases
	$(MODEL_BUILD)/cases_extra tests/cases
	for revision in $(MODEL_REVISIONS); do \
	    $(MODEL_BUILD)/cases --revision $$revision tests/cases/rev$$revision || exit 1; \
	    $(MODEL_BUILD)/cases_extra --revision $$revision tests/cases/rev$$revision || exit 1; \
	done

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each check also runs once on a broken input, and that run must report a
# failure rather than crash. The regenerated cases must match the committed
# ones byte for byte.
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
	for name in $(MODEL_CASES) $(MODEL_EXTRA_CASES) \
	        $(foreach revision,$(MODEL_REVISIONS),$(addprefix rev$(revision)/,$(MODEL_CASES) $(MODEL_EXTRA_CASES))); do \
	    diff -r $(MODEL_BUILD)/regenerated/$$name tests/cases/$$name || exit 1; \
	done
	@echo "model self-test passed"
