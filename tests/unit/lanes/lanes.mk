# ============================================================================
# lanes.mk : unit test of the branch update lanes
# ============================================================================

LANES_BUILD ?= $(BUILD)/lanes/unit
LANES_RTL   ?= rtl
LANES_SEED  ?= 1

LANES_SOURCES := $(LANES_RTL)/branch_unit.v $(LANES_RTL)/branch_lane.v $(LANES_RTL)/fp_fma.v \
                 $(LANES_RTL)/fp_mul_tree.v $(LANES_RTL)/fp_csa.v $(LANES_RTL)/fp_lzc.v

.PHONY: unit-lanes
unit-lanes: $(LANES_BUILD)/two/Vbranch_unit $(LANES_BUILD)/one/Vbranch_unit
	$(LANES_BUILD)/two/Vbranch_unit +seed=$(LANES_SEED)
	$(LANES_BUILD)/one/Vbranch_unit +seed=$(LANES_SEED)

$(LANES_BUILD)/fp32.o: model/fp32.c model/fp32.h
	@mkdir -p $(LANES_BUILD)
	$(CC) -O2 -std=c99 -Wall -c -o $@ model/fp32.c

# one build for each lane count
$(LANES_BUILD)/two/Vbranch_unit: LANE_COUNT := 2
$(LANES_BUILD)/one/Vbranch_unit: LANE_COUNT := 1

$(LANES_BUILD)/two/Vbranch_unit $(LANES_BUILD)/one/Vbranch_unit: $(LANES_SOURCES) \
        tests/unit/lanes/lanes_bench.cpp $(LANES_BUILD)/fp32.o
	$(VERILATE) --cc --exe --build -j 2 -O3 -Wall -Wno-UNUSEDSIGNAL --top-module branch_unit \
	    -GLANES=$(LANE_COUNT) --Mdir $(@D) -CFLAGS "-O2 -DLANES=$(LANE_COUNT) -I$(CURDIR)/model" \
	    $(LANES_SOURCES) $(CURDIR)/tests/unit/lanes/lanes_bench.cpp $(abspath $(LANES_BUILD))/fp32.o
