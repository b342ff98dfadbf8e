# ============================================================================
# checks.mk : scan, clock tree and Vt mix checks
# ============================================================================

CHECKS_OUT      := $(BUILD)/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_THREADS  ?= 4
CHECKS_TIMEOUT  ?= 1800
CHECKS_SDC      ?= constraints/func.sdc

# Registers on port paths stay within 5% of the period of the mean arrival.
CLOCK_SPREAD_PS ?= 56

include tools/checks_tools.mk

export CHECKS_PLATFORM

# The layout under check: the clock tree stage now, the routed block later.
# The Vt mix is judged on the final layout.
CHECK_DEF     ?= $(BUILD)/flow/cts.def
SCAN_NETLIST  ?= $(BUILD)/flow/place.v
CLOCK_DEF     ?= $(CHECK_DEF)
CLOCK_SPEF    ?=
VT_DEF        ?= $(BUILD)/flow/finish.def
VT_BEFORE_DEF ?=

# A check passes when its session exits 0 and printed its figures; the log's
# FIGURE and MISS lines are shown either way.
checks_verdict = grep -E '^FIGURE|: MISS|cannot run' $(1); \
    grep -q '^FIGURE' $(1) || status=2; \
    if [ $$status -ne 0 ]; then echo "$(2): FAIL (log $(1))"; exit 1; fi; \
    echo "$(2): PASS"

# A stamp whose date moves only when the content of its inputs moves.
checks_sum = { sha256sum $(1) && echo '$(2)'; } > $@.new \
             && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

.PHONY: checks check-scan check-clock check-vt checks_always
checks: check-scan check-clock check-vt
checks_always:

# ============================================================================
# Scan shift
# ============================================================================

SCAN_OUT     := $(CHECKS_OUT)/scan
SCAN_KIT     ?= $(CHECKS_PLATFORM)/verilog/stdcell
SCAN_MACROS  := $(sort $(wildcard tb/models/fake*.v))
SCAN_SOURCES := checks/scan_shift/scan_shift.py checks/scan_shift/scan_shift_tb.sv $(SCAN_MACROS)

$(SCAN_OUT)/inputs.sum: checks_always
	@mkdir -p $(SCAN_OUT)
	@$(call checks_sum,$(SCAN_NETLIST) $(SCAN_SOURCES),$(abspath $(SCAN_NETLIST)) $(CHECKS_VERILATE))

$(SCAN_OUT)/obj/scan_shift_tb: $(SCAN_OUT)/inputs.sum
	@rm -f $@
	python3 checks/scan_shift/scan_shift.py prepare --netlist $(SCAN_NETLIST) --kit $(SCAN_KIT) \
	    $(addprefix --macro ,$(SCAN_MACROS)) --out $(SCAN_OUT)
	$(CHECKS_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique -j $(CHECKS_THREADS) --build-jobs $(CHECKS_THREADS) \
	    --top-module scan_shift_tb --Mdir $(SCAN_OUT)/obj -o scan_shift_tb \
	    $(SCAN_OUT)/cells.v $(SCAN_MACROS) $(SCAN_NETLIST) checks/scan_shift/scan_shift_tb.sv \
	    > $(SCAN_OUT)/build.log 2>&1 || { tail -20 $(SCAN_OUT)/build.log; exit 1; }

check-scan: $(SCAN_OUT)/obj/scan_shift_tb
	@rm -f $(SCAN_OUT)/response.hex
	@timeout 600 $(SCAN_OUT)/obj/scan_shift_tb +verilator+rand+reset+2 +cycles=$$(cat $(SCAN_OUT)/cycles) \
	    +stimulus=$(SCAN_OUT)/stimulus.hex +response=$(SCAN_OUT)/response.hex > $(SCAN_OUT)/shift.log 2>&1 \
	 && python3 checks/scan_shift/scan_shift.py judge --out $(SCAN_OUT) --response $(SCAN_OUT)/response.hex \
	    >> $(SCAN_OUT)/shift.log 2>&1; \
	 status=$$?; grep '^chain' $(SCAN_OUT)/shift.log; $(call checks_verdict,$(SCAN_OUT)/shift.log,$@)

# ============================================================================
# Clock tree
# ============================================================================

# Both corners run side by side, one session each.
check-clock:
	@mkdir -p $(CHECKS_OUT)
	@for corner in SS FF; do \
	   CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(CHECKS_SDC) CLOCK_SPEF=$(CLOCK_SPEF) \
	   CLOCK_SPREAD_PS=$(CLOCK_SPREAD_PS) \
	   $(CHECKS_PNR) checks/clock_tree.tcl > $(CHECKS_OUT)/clock_$$corner.log 2>&1 & \
	   eval pid_$$corner=$$!; \
	 done; \
	 wait $$pid_SS; status_SS=$$?; wait $$pid_FF; status_FF=$$?; failed=0; \
	 for corner in SS FF; do \
	   ( status=$$(eval echo \$$status_$$corner); \
	     $(call checks_verdict,$(CHECKS_OUT)/clock_$$corner.log,$@ $$corner) ) || failed=1; \
	 done; \
	 exit $$failed

# ============================================================================
# Vt mix and leakage
# ============================================================================

# With VT_BEFORE_DEF set, the layout before Vt recovery is measured as well,
# in a second session started with the same command.
check-vt:
	@mkdir -p $(CHECKS_OUT)
	@VT_DEF=$(VT_DEF) VT_BEFORE_DEF=$(VT_BEFORE_DEF) VT_SESSION='$(CHECKS_PNR)' \
	 $(CHECKS_PNR) checks/vt_mix.tcl > $(CHECKS_OUT)/vt_mix.log 2>&1; \
	 status=$$?; grep -A6 '  before' $(CHECKS_OUT)/vt_mix.log; \
	 $(call checks_verdict,$(CHECKS_OUT)/vt_mix.log,$@)

