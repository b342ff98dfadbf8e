# ============================================================================
# eco_tools.mk : gatesyn and eqcheck runs of revision 2
# ============================================================================

# The patched copy is synthesized by release 1.0's script and settings, so
# that its netlist differs from the released one only where the RTL does.
# ECO_OUT and ECO_SRC come from eco/eco.mk.
ECO_SYNTH_OUT = $(ECO_OUT)/synth

$(ECO_OUT)/synth.v: $(ECO_SRC)/design.json tools/synth.tcl tools/eco_tools.mk constraints/func.sdc
	rm -rf $(ECO_SYNTH_OUT) && mkdir -p $(ECO_SYNTH_OUT)/reports
	SYNTH_TOP=emt_solver SYNTH_RTL="$(abspath $(sort $(wildcard $(ECO_SRC)/rtl/*.v)))" \
	SYNTH_SDC=$(CURDIR)/constraints/func.sdc SYNTH_NETLIST=$(abspath $@) \
	SYNTH_REPORTS=$(abspath $(ECO_SYNTH_OUT))/reports SYNTH_STAGES=$(abspath $(ECO_SYNTH_OUT))/stages \
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > $(ECO_SYNTH_OUT)/synth.log 2>&1 \
	|| { rm -f $@; tail -20 $(ECO_SYNTH_OUT)/synth.log; exit 1; }
	@if grep -q "SDC-002" $(ECO_SYNTH_OUT)/synth.log; then \
	    grep "SDC-002" $(ECO_SYNTH_OUT)/synth.log; rm -f $@; exit 1; fi
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(ECO_SYNTH_OUT)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_OUT)/synth.v

# ============================================================================
# Points that differ
# ============================================================================

# eqcheck compares the released netlist with the patched one register by
# register. It cannot pass, since the patched netlist has registers that the
# released one lacks (exit 2) and points that differ (exit 1); its report
# lists the points, and eco/cones.py refuses a report without them. eqcheck
# refuses a path through a link, so it runs in the real folder.
ECO_SELECT_DIR = $(realpath $(BUILD))/eco/select

$(ECO_OUT)/differences.json: $(ECO_OUT)/synth.v $(FLOW_OUT)/synth.v tools/eco_tools.mk
	rm -rf $(ECO_SELECT_DIR) && mkdir -p $(ECO_SELECT_DIR)/in $(ECO_SELECT_DIR)/out
	cp $(FLOW_OUT)/synth.v $(ECO_SELECT_DIR)/in/released.v
	cp $(ECO_OUT)/synth.v $(ECO_SELECT_DIR)/in/patched.v
	{ echo "input_paths: ['in/released.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: 'emt_solver'"; \
	  echo "verilog_design2_top: 'emt_solver'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "max_reported_differences: 64"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/eqcheck.log"; } > $(ECO_SELECT_DIR)/job.yaml
	cd $(ECO_SELECT_DIR) && eqcheck --config job.yaml > out/run.log 2>&1; \
	    status=$$?; tail -3 out/run.log; \
	    if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "differences: eqcheck ended with $$status"; exit 1; fi
	cp $(ECO_SELECT_DIR)/out/report.json $@
