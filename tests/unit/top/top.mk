# ============================================================================
# top.mk : smoke test of the top level
# ============================================================================

BUILD     ?= build
TOP_BUILD := $(BUILD)/top/unit
TOP_RTL   ?= rtl

TOP_SOURCES := $(wildcard $(TOP_RTL)/*.v)
TOP_MODELS  := tb/models/fakeram7_2048x39.v tb/models/fakeram_256x128.v \
               tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v \
               tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: unit-top
unit-top: $(TOP_BUILD)/obj/Vtop_tb
	$(TOP_BUILD)/obj/Vtop_tb

# The driver sets its own time unit, so it comes after the bench, whose
# delays are in picoseconds.
TOP_BENCH   := tests/unit/top/top_tb.sv tb/tb_driver.sv

$(TOP_BUILD)/obj/Vtop_tb: $(TOP_SOURCES) $(TOP_MODELS) $(TOP_BENCH)
	@mkdir -p $(TOP_BUILD)
	$(VERILATE) --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module top_tb --Mdir $(TOP_BUILD)/obj \
	    $(TOP_SOURCES) $(TOP_MODELS) $(TOP_BENCH)
