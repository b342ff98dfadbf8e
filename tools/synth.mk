# ============================================================================
# synth.mk : gatesyn run for emt_solver
# ============================================================================

SYNTH_THREADS ?= 8
SYNTH_RTL     ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SYNTH_OUT     := $(BUILD)/flow

# The constraints set the clock period, so a speed grade names its own.
SYNTH_SDC     ?= constraints/func.sdc

# content_sum and flow_always come from flow/flow.mk. Results do not depend
# on the thread count, so it is no input.
$(SYNTH_OUT)/synth.sum: flow_always | $(SYNTH_OUT)
	@$(call content_sum,$(SYNTH_RTL) tools/synth.tcl tools/synth.mk $(SYNTH_SDC),$(SYNTH_RTL))

# The RTL is copied first: the netlist, its reports and the equivalence proof
# all refer to that copy, whatever happens in rtl/ meanwhile.
$(SYNTH_OUT)/synth.v: $(SYNTH_OUT)/synth.sum
	rm -rf $(SYNTH_OUT)/synth_stages $(SYNTH_OUT)/synth_reports $(SYNTH_OUT)/synth_rtl
	mkdir -p $(SYNTH_OUT)/synth_reports $(SYNTH_OUT)/synth_rtl
	cp $(SYNTH_RTL) $(SYNTH_OUT)/synth_rtl/
	cd $(SYNTH_OUT)/synth_rtl && sha256sum * > ../synth_rtl.sha256
	SYNTH_TOP=emt_solver SYNTH_RTL="$(abspath $(addprefix $(SYNTH_OUT)/synth_rtl/,$(notdir $(SYNTH_RTL))))" \
	SYNTH_SDC=$(CURDIR)/$(SYNTH_SDC) SYNTH_NETLIST=$(abspath $@) \
	SYNTH_REPORTS=$(abspath $(SYNTH_OUT))/synth_reports SYNTH_STAGES=$(abspath $(SYNTH_OUT))/synth_stages \
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 \
	|| { rm -f $@; tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@# a constraint that gatesyn cannot apply is only a warning there
	@if grep -q "SDC-002" $(SYNTH_OUT)/synth.log; then \
	    grep "SDC-002" $(SYNTH_OUT)/synth.log; rm -f $@; exit 1; fi
	python3 flow/unit_cells.py $@ > $(SYNTH_OUT)/synth_units.rpt
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(SYNTH_OUT)/synth.log
	cat $(SYNTH_OUT)/synth_units.rpt

.PHONY: synth
synth: $(SYNTH_OUT)/synth.v
