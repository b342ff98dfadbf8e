# ============================================================================
# tb.mk : build and run the emt_solver testbench
# ============================================================================

# ----------------------------------------------------------------------------
# Runs and their plusargs
# ----------------------------------------------------------------------------

TB_RUNS := workload resets access stall corners scatter lines latelines fulllist pairs hostnode infinity ratio

TB_ARGS_workload  := +test=workload +case=stated
TB_ARGS_resets    := +test=resets +case=small
TB_ARGS_access    := +test=access +case=small +seed=2
TB_ARGS_stall     := +test=stall +case=small +seed=7
TB_ARGS_corners   := +case=corners +seed=3
TB_ARGS_scatter   := +case=scatter +seed=4
TB_ARGS_lines     := +case=lines +seed=11
TB_ARGS_latelines := +test=latelines +case=lines +seed=5
TB_ARGS_fulllist  := +case=fulllist
TB_ARGS_pairs     := +case=pairs
TB_ARGS_hostnode  := +case=hostnode
TB_ARGS_infinity  := +case=infinity

# The first +period_ns on the command line counts, so the ratio run keeps
# its own core period ahead of the one that every run is given.
TB_ARGS_ratio     := +test=ratio +case=hostnode +period_ns=1.112 +cfg_period_ns=1.946

TB_PERIOD_NS := 1.111

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

TB_DIR      := $(BUILD)/tb
TB_BIN      := $(TB_DIR)/obj/emt_solver_tb
TB_MODELS   := $(sort $(wildcard tb/models/*.v))
TB_RTL      := $(sort $(wildcard rtl/*.v))
TB_BENCH    := tb/emt_solver_tb.sv $(sort $(wildcard tb/tb_*.sv))
TB_SOURCES  := $(TB_MODELS) $(TB_RTL) $(TB_BENCH)

$(TB_BIN): $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_DIR)
	$(VERILATE) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
	    --top-module emt_solver_tb --Mdir $(TB_DIR)/obj -o emt_solver_tb \
	    $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 || { tail -40 $(TB_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last line, apart from the simulator's own report
# lines that start with "- ", is BENCH PASS and nothing reports a failure.
.PHONY: sim $(addprefix sim-,$(TB_RUNS))

sim: $(addprefix sim-,$(TB_RUNS))

$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BIN)
	@$(TB_BIN) $(TB_ARGS_$*) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$*.log 2>&1; \
	 status=$$?; \
	 last=$$(grep -v '^- ' $(TB_DIR)/$*.log | tail -n 1); \
	 if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	    grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(TB_DIR)/$*.log; then \
	   grep -E '^(ERROR|INFO|FIGURE|BENCH)|%Error' $(TB_DIR)/$*.log | tail -n 20; \
	   echo "sim-$*: FAIL (log $(TB_DIR)/$*.log)"; exit 1; \
	 fi; \
	 grep '^FIGURE' $(TB_DIR)/$*.log || true; \
	 echo "sim-$*: PASS $$(grep -o 'simulated [0-9.]* us' $(TB_DIR)/$*.log)"
