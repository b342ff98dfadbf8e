# ============================================================================
# sim.mk : simulator commands of the testbench and the unit tests
# ============================================================================

# The run list, plusargs and source lists come from tb/tb.mk, which the top
# Makefile reads after this file, so they are only used inside recipes.

POPPY      := poppy
POPPY_OPTS := --threads 2 --build-threads 2
SIM4_DIR    = $(BUILD)/tb/sim4
SIM4_SEED  ?= 1

# Two-state builds of the testbench and the unit tests, which take
# Verilator's options and C++ harnesses
VERILATE   := $(POPPY) verilate

.PHONY: sim4 xcheck

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------

sim4:
	@failed=0; \
	 for run in $(TB_RUNS); do $(MAKE) --no-print-directory sim4-$$run || failed=1; done; \
	 exit $$failed

sim4-%:
	@mkdir -p $(SIM4_DIR)
	@printf '%s\n' $(TB_SOURCES) > $(SIM4_DIR)/bench.f
	@$(POPPY) sim -f $(SIM4_DIR)/bench.f --top emt_solver_tb --seed $(SIM4_SEED) $(POPPY_OPTS) \
	    $(TB_ARGS_$*) +period_ns=$(TB_PERIOD_NS) > $(SIM4_DIR)/$*.log 2>&1; \
	 status=$$?; \
	 last=$$(grep -v -E '^- |warning:' $(SIM4_DIR)/$*.log | tail -n 1); \
	 if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SIM4_DIR)/$*.log; then \
	   grep -E '^(ERROR|INFO|FIGURE|BENCH)' $(SIM4_DIR)/$*.log | tail -n 20; \
	   echo "sim4-$*: FAIL (log $(SIM4_DIR)/$*.log)"; exit 1; \
	 fi; \
	 echo "sim4-$*: PASS $$(grep -o 'simulated [0-9.]* us' $(SIM4_DIR)/$*.log)"

# ----------------------------------------------------------------------------
# Unknown values on the control outputs
# ----------------------------------------------------------------------------

xcheck:
	@mkdir -p $(SIM4_DIR)
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) tb/xcheck_tb.sv tb/tb_driver.sv > $(SIM4_DIR)/xcheck.f
	@$(POPPY) sim -f $(SIM4_DIR)/xcheck.f --top xcheck_tb --seed $(SIM4_SEED) $(POPPY_OPTS) \
	    > $(SIM4_DIR)/xcheck.log 2>&1; \
	 status=$$?; \
	 if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM4_DIR)/xcheck.log)" != "XCHECK PASS" ]; then \
	   grep -E 'ERROR|XCHECK' $(SIM4_DIR)/xcheck.log | head -n 20; \
	   echo "xcheck: FAIL (log $(SIM4_DIR)/xcheck.log)"; exit 1; \
	 fi; \
	 echo "xcheck: PASS"
