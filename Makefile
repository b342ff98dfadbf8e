# ============================================================================
# Makefile : model, simulation, layout and sign-off targets
# ============================================================================

BUILD   ?= build
THREADS ?= 4

.PHONY: all units
all: cases sim

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

UNIT_TESTS := fp subst refac lanes inject top
include $(foreach unit,$(UNIT_TESTS),tests/unit/$(unit)/$(unit).mk)

units: $(addprefix unit-,$(UNIT_TESTS))
