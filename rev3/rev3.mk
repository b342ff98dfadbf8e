# ============================================================================
# rev3.mk : revision 3, a metal-only ECO on release 1.3
# ============================================================================

REV3_OUT     := $(BUILD)/rev3
REV3_SRC     := $(REV3_OUT)/src
REV3_FLOW    := $(REV3_OUT)/flow
REV3_SIGNOFF := $(BUILD)/signoff/emt_solver_1ghz_rev3

# Revision 2's patches, release 1.3's gates, then revision 3's own
REV3_PATCHES := eco/rtl.patch eco/tb.patch lp/rtl.patch rev3/rtl.patch $(wildcard rev3/tb.patch)

# ============================================================================
# Patched copy and design description
# ============================================================================

# The copy is made by the revision 2 rules in a folder of its own.
REV3_ECO_VARS = ECO_OUT=$(REV3_OUT) ECO_PATCHES="$(REV3_PATCHES)"

ifneq ($(ECO_OUT),$(REV3_OUT))
$(REV3_SRC)/design.json: $(ECO_COPIED) $(REV3_PATCHES) eco/eco.mk eco/design_paths.py rev3/rev3.mk
	$(MAKE) --no-print-directory $(REV3_ECO_VARS) eco-src
endif

# The grade's period and constraints
$(REV3_OUT)/design.json: $(REV3_SRC)/design.json grade/design_grade.py
	python3 grade/design_grade.py $(REV3_SRC)/design.json $@.new \
	    --clock clk --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)
	mv $@.new $@

.PHONY: rev3-src rev3-sim rev3-xcheck
rev3-src: $(REV3_OUT)/design.json

# Every run of releases 1.0 to 1.3 and of revision 3 on the patched copy
rev3-sim: rev3-src
	$(MAKE) --no-print-directory $(REV3_ECO_VARS) eco-sim

# The release's four-state check, on the patched RTL
rev3-xcheck: rev3-src
	$(MAKE) --no-print-directory TB_RTL="$(sort $(wildcard $(REV3_SRC)/rtl/*.v))" SIM4_DIR=$(REV3_OUT)/sim4 xcheck

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# Release 1.3's settings in this folder. Only synthesis runs here: the
# netlist is the reference of the equivalence check, and the layout is the
# ECO on release 1.3's database below.
REV3_SETTINGS := $(subst $(LP_OUT),$(REV3_OUT),$(subst $(LP_SRC),$(REV3_SRC),$(LP_SETTINGS)))
REV3_MAKE      = $(MAKE) --no-print-directory $(REV3_SETTINGS)

.PHONY: rev3-synth
rev3-synth: rev3-src
	$(REV3_MAKE) synth

# Testbench runs and mutants of revision 3
include rev3/sim.mk

# Mask comparison against release 1.3
include rev3/masks.mk
