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
# LP_SPARES=0 leaves the spare cells out, for a trial of the gates alone.
# The ECO stage's hold margin is 20 ps, because sign-off read the hold path
# from scan_in[2] into the substitution engine at +7.2 ps at FF, against
# the router's 12.1 ps on the first layout (run 30), and still at +7.1 ps
# after an ECO at 15 ps (run 31). Sign-off counts the port's input delay
# from a register at the mean clock arrival, which the capture flop trails
# by 32 ps at FF, and the router's repair read the path at 15 ps or more.
LP_SPARES   ?= 1
LP_SETTINGS := $(filter-out FLOW_ECO_HOLD_MARGIN=%, \
                 $(subst $(GRADE_OUT),$(LP_OUT),$(subst $(ECO_SRC),$(LP_SRC),$(GRADE_SETTINGS)))) \
               FLOW_ECO_HOLD_MARGIN=20 FLOW_MEMORY_GATES=1 FLOW_SPARES=$(filter 1,$(LP_SPARES))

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

# The early check of the placed database, which also compares the lock
.PHONY: lp-early
lp-early: lp-src lp-place
	$(SIGNOFF) run signoff/emt_solver_1ghz_lp.toml --early $(LP_FLOW)/place.def -j $(THREADS) \
	    --out $(BUILD)/ci/early_1ghz_lp

# ============================================================================
# Sign-off
# ============================================================================

# As the grade's: the own checks read the final layout, the clock check the
# sign-off run's slow parasitics, the Vt check the layout before and after
# recovery, and the floorplan check the placed layout with its spare cells.
# The frozen check reads release 1.2's final DEF.
LP_CHECK_VARS = CHECK_DEF=$(LP_FLOW)/final.def VT_DEF=$(LP_FLOW)/final.def \
                VT_BEFORE_DEF=$(LP_FLOW)/finish.def SCAN_NETLIST=$(LP_FLOW)/final.v \
                CLOCK_SPEF=$(LP_SIGNOFF)/parasitics/SS.spef

.PHONY: lp-signoff lp-checks
lp-signoff: lp-src lp-layout grade-layout
	@status=0; \
	$(SIGNOFF) run signoff/emt_solver_1ghz_lp.toml -j 8 --out $(LP_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	exit $$status

lp-checks: lp-src
	@status=0; \
	$(LP_MAKE) -k $(LP_CHECK_VARS) check-scan check-clock check-vt || status=1; \
	$(MAKE) --no-print-directory lp-xcheck || status=1; \
	$(LP_MAKE) check_floorplan || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

# The release's view rules in build/lp, beside the views of releases 1.0 to
# 1.2, checked against the netlist that release 1.3's sign-off read
LP_VIEW_VARS = VIEWS_SIGNED_NETLIST=$(LP_SIGNOFF)/layout/final.v

.PHONY: lp-views lp-views-check lp-views-check-negative lp-models
lp-views: lp-layout
	$(LP_MAKE) views

lp-views-check: lp-src
	$(LP_MAKE) $(LP_VIEW_VARS) views-check

lp-views-check-negative: lp-src
	$(LP_MAKE) $(LP_VIEW_VARS) views-check-negative

# Port timing of release 1.3's models against release 1.2's
lp-models: lp-views grade-views
	@for corner in $(VIEWS_CORNERS); do \
	    python3 eco/compare_models.py $(GRADE_OUT)/views/$(FLOW_TOP)_$$corner.lib \
	        $(LP_OUT)/views/$(FLOW_TOP)_$$corner.lib > $(LP_OUT)/views/models_$$corner.txt || exit 1; \
	    echo "== $$corner"; head -12 $(LP_OUT)/views/models_$$corner.txt; \
	done

# Power windows of the workload
include lp/windows.mk

# Proofs, mutants and gate measure
include lp/proofs.mk

# ============================================================================
# Gate enable paths
# ============================================================================

# Setup at SS and hold at FF at each memory gate's enable on the final
# layout, with the sign-off run's parasitics
$(LP_OUT)/gate_paths.txt: $(LP_FLOW)/final.odb $(LP_SIGNOFF)/parasitics/SS.spef lp/gate_paths.tcl
	cd $(LP_OUT) && FLOW_DIR=$(FLOW_DIR) FLOW_DB=$(abspath $(LP_FLOW))/final.odb FLOW_TREE_BUILT=1 \
	FLOW_SDC=$(CURDIR)/$(GRADE_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) \
	GATE_SPEF_SS=$(abspath $(LP_SIGNOFF))/parasitics/SS.spef GATE_SPEF_FF=$(abspath $(LP_SIGNOFF))/parasitics/FF.spef \
	GATE_REPORT=$(abspath $@).new $(RELEASE_PNR) $(CURDIR)/lp/gate_paths.tcl > gate_paths.log 2>&1 \
	|| { rm -f $@.new; tail -20 gate_paths.log; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: lp-gate-paths
lp-gate-paths: $(LP_OUT)/gate_paths.txt
