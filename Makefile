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
include rev3/rev3.mk
include respin/respin.mk
include ring/ring.mk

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
# them. A step that cannot run counts as failed. The steps run in three
# waves, each a set of lanes side by side: a lane is a thread count and its
# steps, which run one after another at that count. The first wave builds
# what later lanes share (the release's placement and the patched copies),
# so that no two lanes build the same result at once.
CI_OUT   := $(BUILD)/ci
SIGNOFF  ?= signoff
comma    := ,
CI_WAVE1 := 4:model-test,cases-current,ci-sources,flow
CI_WAVE2 := 4:signoff-bench 4:eco-bench 4:rev3-bench,ring-bench \
            2:units,xcheck,eco-sim,eco-mutants,eco-xcheck,lp-sim,rev3-sim,rev3-mutants,rev3-xcheck,respin-sim,ring-sim,ring-unit
CI_WAVE3 := 4:equiv,signoff-early,eco-check-floorplan 4:grade-early,grade-check-floorplan,ring-early,ring-check-floorplan \
            4:lp-early,lp-check-floorplan,respin-early,respin-check-floorplan 2:rev3-early,proofs
CI_LANES := $(CI_WAVE1) $(CI_WAVE2) $(CI_WAVE3)
CI_STEPS := $(subst $(comma), ,$(foreach lane,$(CI_LANES),$(word 2,$(subst :, ,$(lane)))))

.PHONY: ci ci-lane ci-sources cases-current signoff-bench signoff-early
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.status; start=$$(date +%s); \
	for wave in "$(CI_WAVE1)" "$(CI_WAVE2)" "$(CI_WAVE3)"; do \
	    for lane in $$wave; do \
	        $(MAKE) --no-print-directory ci-lane THREADS=$${lane%%:*} CI_LANE=$${lane#*:} & \
	    done; \
	    wait; \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ "$$(cut -d' ' -f1 $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); echo "=== $$step: passed in $$(cut -d' ' -f2 $(CI_OUT)/$$step.status) s"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step: FAILED, last lines of $(CI_OUT)/$$step.log:"; \
	        tail -n 25 $(CI_OUT)/$$step.log 2>/dev/null | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One lane: its steps one after another, each with its status and seconds
ci-lane:
	@for step in $(subst $(comma), ,$(CI_LANE)); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory THREADS=$(THREADS) $$step > $(CI_OUT)/$$step.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - begin ))" > $(CI_OUT)/$$step.status; \
	done

# The patched copies, which several lanes read
ci-sources: eco-src grade-src lp-src rev3-src respin-src ring-src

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

# The 1.0 GHz grade and release 1.3: the early check of each placed
# database, which also compares the lock, and each floorplan check. They are
# in grade/grade.mk and lp/lp.mk, beside release 1.3's testbench runs.
