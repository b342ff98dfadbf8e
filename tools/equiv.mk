# ============================================================================
# equiv.mk : eqcheck proof of the placed netlist against the RTL
# ============================================================================

# eqcheck refuses a path through a link, so the folder is the real one, and
# its inputs lie one folder below it.
EQUIV_DIR     = $(realpath $(BUILD))/flow/equiv
EQUIV_THREADS ?= 8
EQUIV_NETLIST ?= $(BUILD)/flow/place.v

EQUIV_NLDM  = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS  = $(foreach vt,LVT RVT SLVT, \
                $(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(EQUIV_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(EQUIV_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(foreach macro,fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64, \
                $(EQUIV_NLDM)/$(macro).lib)

# The scan outputs exist only once the chains are stitched, so both sides
# lose them; scan_en is held low, which makes every scan flop a plain one.
.PHONY: equiv
equiv: $(BUILD)/flow/place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	gatesyn ref --top emt_solver $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/out/findings.txt -o $(EQUIV_DIR)/in/ref.v $(wildcard $(abspath $(BUILD))/flow/synth_rtl/*.v) \
	    > $(EQUIV_DIR)/out/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/out/ref.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"(module emt_solver\s*\([^;]*?),\s*scan_out\b", r"\1", text, count=1); \
	    text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1); \
	    open(sys.argv[2], "w").write(text)' $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/flow/synth_stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'emt_solver'"; \
	  echo "verilog_design2_top: 'emt_solver'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 5400"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > out/run.log 2>&1; \
	    status=$$?; tail -5 out/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi
	@echo "equivalence: proved"

comma := ,
