# ============================================================================
# fp.mk : unit test of the multiply-add and the adder
# ============================================================================

FP_BUILD  := $(abspath $(BUILD))/fma
FP_RTL    ?= rtl
FP_CYCLES ?= 10000000
FP_SEED   ?= 1

FP_SOURCES := $(FP_RTL)/fp_fma.v $(FP_RTL)/fp_add.v $(FP_RTL)/fp_mul_tree.v \
              $(FP_RTL)/fp_csa.v $(FP_RTL)/fp_lzc.v tests/unit/fp/fp_bench.v

.PHONY: unit-fp
unit-fp: $(FP_BUILD)/obj/Vfp_bench
	$(FP_BUILD)/obj/Vfp_bench +cycles=$(FP_CYCLES) +seed=$(FP_SEED)

$(FP_BUILD)/fp32.o: model/fp32.c model/fp32.h
	@mkdir -p $(FP_BUILD)
	$(CC) -O2 -std=c99 -Wall -c -o $@ model/fp32.c

$(FP_BUILD)/obj/Vfp_bench: $(FP_SOURCES) tests/unit/fp/fp_bench.cpp $(FP_BUILD)/fp32.o
	$(VERILATE) --cc --exe --build -j 2 -O3 -Wall --top-module fp_bench \
	    --Mdir $(FP_BUILD)/obj -CFLAGS "-O2 -I$(abspath model)" \
	    $(FP_SOURCES) $(abspath tests/unit/fp/fp_bench.cpp) $(FP_BUILD)/fp32.o
