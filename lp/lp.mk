# ============================================================================
# lp.mk : release 1.3, the 1.0 GHz grade with gated memory clocks
# ============================================================================

LP_OUT     := $(BUILD)/lp
LP_SRC     := $(LP_OUT)/src
LP_FLOW    := $(LP_OUT)/flow
LP_SIGNOFF := $(BUILD)/signoff/emt_solver_1ghz_lp

# Revision 2's patches, then the gates of this folder
LP_PATCHES := eco/rtl.patch eco/tb.patch lp/rtl.patch

# ============================================================================
# Patched copy and design description
# ============================================================================

# The copy is made by the revision 2 rules in a folder of its own, with the
# gate patch applied after revision 2's. The testbench is revision 2's.
LP_ECO_VARS = ECO_OUT=$(LP_OUT) ECO_PATCHES="$(LP_PATCHES)"

# The inner make, whose revision 2 folder is this one, takes the rule of
# eco/eco.mk.
ifneq ($(ECO_OUT),$(LP_OUT))
$(LP_SRC)/design.json: $(ECO_COPIED) $(LP_PATCHES) eco/eco.mk eco/design_paths.py lp/lp.mk
	$(MAKE) --no-print-directory $(LP_ECO_VARS) eco-src
endif

# The grade's period and constraints
$(LP_OUT)/design.json: $(LP_SRC)/design.json grade/design_grade.py
	python3 grade/design_grade.py $(LP_SRC)/design.json $@.new \
	    --clock clk --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)
	mv $@.new $@

.PHONY: lp-src lp-sim lp-xcheck
lp-src: $(LP_OUT)/design.json

# Revision 2's runs of the locked testbench on the patched copy
lp-sim: lp-src
	$(MAKE) --no-print-directory $(LP_ECO_VARS) eco-sim

# The release's four-state check, on the patched RTL
lp-xcheck: lp-src
	$(MAKE) --no-print-directory TB_RTL="$(sort $(wildcard $(LP_SRC)/rtl/*.v))" SIM4_DIR=$(LP_OUT)/sim4 xcheck

# ============================================================================
# Layout
# ============================================================================

# The grade's settings, with the copy's RTL and the memory gates and spare
# cells switched on in the layout scripts.
LP_SPARES   ?= 1
LP_SETTINGS := $(subst $(GRADE_OUT),$(LP_OUT),$(subst $(ECO_SRC),$(LP_SRC),$(GRADE_SETTINGS))) \
               FLOW_MEMORY_GATES=1 FLOW_SPARES=$(LP_SPARES)

LP_MAKE = $(MAKE) --no-print-directory $(LP_SETTINGS)

.PHONY: lp-synth lp-place lp-layout lp-check-floorplan
lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-src $(FLOW_OUT)/floorplan.odb
	$(LP_MAKE) place

lp-layout: lp-src $(FLOW_OUT)/floorplan.odb
	$(LP_MAKE) layout

lp-check-floorplan: lp-src $(FLOW_OUT)/floorplan.odb
	$(LP_MAKE) check_floorplan
