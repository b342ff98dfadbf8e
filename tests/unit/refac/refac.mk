# ============================================================================
# refac.mk : refactor sequencer unit test
# ============================================================================

BUILD         ?= build
REFAC_DIR     := tests/unit/refac
REFAC_OUT     := $(BUILD)/refac/unit
REFAC_CASES   ?= 200
REFAC_SEED    ?= 1

# A folder searched ahead of rtl/, for a trial copy of a module
REFAC_FIRST   ?=

REFAC_TOP     := $(REFAC_DIR)/refac_tb.v
REFAC_C       := $(abspath $(REFAC_DIR)/refac_main.cpp $(REFAC_DIR)/refac_ref.c model/fp32.c)
REFAC_SEARCH  := $(if $(REFAC_FIRST),-y $(REFAC_FIRST)) -y rtl
REFAC_DEPENDS := $(REFAC_TOP) $(REFAC_C) $(wildcard rtl/*.v) $(wildcard $(REFAC_DIR)/*.h) \
                 model/fp32.h $(if $(REFAC_FIRST),$(wildcard $(REFAC_FIRST)/*.v))

.PHONY: unit-refac
unit-refac: $(REFAC_OUT)/Vrefac_tb
	$(REFAC_OUT)/Vrefac_tb +cases=$(REFAC_CASES) +seed=$(REFAC_SEED) +cases_dir=tests/cases

# The simulator finds the sequencer, its sub-modules and the FMA by module
# name on the search path.
$(REFAC_OUT)/Vrefac_tb: $(REFAC_DEPENDS)
	@mkdir -p $(REFAC_OUT)
	$(VERILATE) --cc --exe --build -j 2 -O2 --top-module refac_tb \
	    -Wno-fatal -Wno-WIDTH -Wno-UNUSED --x-assign unique --x-initial unique \
	    $(REFAC_SEARCH) -CFLAGS "-O2 -I$(abspath model) -I$(abspath $(REFAC_DIR))" \
	    --Mdir $(REFAC_OUT) -o Vrefac_tb $(REFAC_TOP) $(REFAC_C)
