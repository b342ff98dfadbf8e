# ============================================================================
# inject.mk : unit test of the injection and line unit
# ============================================================================

INJECT_BUILD ?= $(BUILD)/lanes/inject
INJECT_RTL   ?= rtl
INJECT_SEED  ?= 1

INJECT_SOURCES := $(INJECT_RTL)/inject_unit.v $(INJECT_RTL)/line_unit.v $(INJECT_RTL)/fp_add.v \
                  $(INJECT_RTL)/fp_lzc.v

.PHONY: unit-inject
unit-inject: $(INJECT_BUILD)/obj/Vinject_unit
	$(INJECT_BUILD)/obj/Vinject_unit +seed=$(INJECT_SEED)

$(INJECT_BUILD)/fp32.o: model/fp32.c model/fp32.h
	@mkdir -p $(INJECT_BUILD)
	$(CC) -O2 -std=c99 -Wall -c -o $@ model/fp32.c

$(INJECT_BUILD)/obj/Vinject_unit: $(INJECT_SOURCES) tests/unit/inject/inject_bench.cpp \
        $(INJECT_BUILD)/fp32.o
	$(VERILATE) --cc --exe --build -j 2 -O3 -Wall -Wno-UNUSEDSIGNAL --top-module inject_unit \
	    --Mdir $(@D) -CFLAGS "-O2 -I$(CURDIR)/model" \
	    $(INJECT_SOURCES) $(CURDIR)/tests/unit/inject/inject_bench.cpp $(abspath $(INJECT_BUILD))/fp32.o
