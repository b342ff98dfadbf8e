# ============================================================================
# Makefile : model, simulation, layout and sign-off targets
# ============================================================================

BUILD   ?= build
THREADS ?= 4

# The final views come from the Vt recovery of flow/release.mk.
FLOW_LAST := vt

.PHONY: all units
all: cases sim

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk
include flow/release.mk
include flow/views.mk
include tests/proofs/proofs.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

UNIT_TESTS := fp subst refac lanes inject top
include $(foreach unit,$(UNIT_TESTS),tests/unit/$(unit)/$(unit).mk)

units: $(addprefix unit-,$(UNIT_TESTS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one fails, and the last line counts
# them. A step that cannot run counts as failed.
CI_OUT   := $(BUILD)/ci
SIGNOFF  ?= signoff
CI_STEPS := model-test cases-current units proofs signoff-bench xcheck flow equiv signoff-early \
            eco-sim eco-mutants eco-bench eco-xcheck eco-check-floorplan \
            grade-early grade-check-floorplan

.PHONY: ci cases-current signoff-bench signoff-early
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "    passed"; \
	    else \
	        failed=$$((failed + 1)); echo "    FAILED, last lines of $(CI_OUT)/$$step.log:"; \
	        tail -n 25 $(CI_OUT)/$$step.log | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The committed cases must be what the generator writes now.
cases-current: cases
	git diff --exit-code --stat -- tests/cases

signoff-bench:
	$(SIGNOFF) run signoff/emt_solver.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff

signoff-early: place
	$(SIGNOFF) run signoff/emt_solver.toml --early $(BUILD)/flow/place.def -j $(THREADS) --out $(CI_OUT)/early

# Revision 2: its runs, the mutants of its changed lines, its bench,
# coverage and mutants in sign-off, the four-state check of the patched RTL,
# and the floorplan check of the ECO applied to the placed database, which
# also runs the cone selection and the patch script.
.PHONY: eco-bench
eco-bench: eco-src
	$(SIGNOFF) run signoff/emt_solver_rev2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/signoff_rev2

# The 1.0 GHz grade: the early check of its placed database, which also
# compares the lock, and its floorplan check. Both are in grade/grade.mk.
