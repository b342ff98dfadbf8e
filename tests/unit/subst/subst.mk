# ============================================================================
# subst.mk : unit test of the substitution engine
# ============================================================================

BUILD         ?= build

SUBST_TEST    := tests/unit/subst
SUBST_OBJ     := $(BUILD)/unit/subst
SUBST_RTL     ?= rtl/subst_engine.v rtl/subst_row_table.v rtl/subst_vout_queue.v
SUBST_FMA     ?= rtl/fp_fma.v
SUBST_FP32    ?= model/fp32.c
SUBST_ARGS    ?= +seed=1 +rounds=40
SUBST_CYCLES  ?=

.PHONY: unit-subst

# SUBST_CYCLES names a record of the fixed cases' cycles on the engine under
# test, and without it those cycles are printed but not checked.
# The FMA's own sub-modules are found in rtl/ through -y. The model is
# compiled as C, so that a behavioural FMA (SUBST_FMA) can call it through DPI.
unit-subst: $(SUBST_RTL) $(SUBST_FMA) $(SUBST_FP32) $(SUBST_TEST)/subst_tb.v $(SUBST_TEST)/subst_test.cpp
	rm -rf $(SUBST_OBJ)
	mkdir -p $(SUBST_OBJ)
	$(CC) -O1 -c $(SUBST_FP32) -o $(SUBST_OBJ)/fp32.o
	$(VERILATE) --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module subst_tb -y rtl --Mdir $(SUBST_OBJ) \
	    -CFLAGS "-O1 -I$(abspath $(dir $(SUBST_FP32)))" \
	    $(SUBST_TEST)/subst_tb.v $(SUBST_RTL) $(SUBST_FMA) \
	    $(abspath $(SUBST_TEST)/subst_test.cpp) $(abspath $(SUBST_OBJ)/fp32.o) \
	    -o subst_test > $(SUBST_OBJ)/build.log 2>&1 || { cat $(SUBST_OBJ)/build.log; exit 1; }
	$(SUBST_OBJ)/subst_test $(SUBST_ARGS) $(if $(SUBST_CYCLES),+cycles=$(SUBST_CYCLES))
