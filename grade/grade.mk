# ============================================================================
# grade.mk : the 1.0 GHz grade, revision 2 laid out anew
# ============================================================================

GRADE_OUT       := $(BUILD)/grade
GRADE_FLOW      := $(GRADE_OUT)/flow
GRADE_SDC       := constraints/func_1ghz.sdc
GRADE_PERIOD_NS := 1.0
GRADE_SIGNOFF   := $(BUILD)/signoff/emt_solver_1ghz

# ============================================================================
# Design description
# ============================================================================

# Revision 2's description with the grade's period and constraints. The RTL
# and testbench stay revision 2's patched copy.
$(GRADE_OUT)/design.json: $(ECO_SRC)/design.json grade/design_grade.py grade/grade.mk
	@mkdir -p $(GRADE_OUT)
	python3 grade/design_grade.py $(ECO_SRC)/design.json $@.new \
	    --clock clk --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)
	mv $@.new $@

.PHONY: grade-src
grade-src: $(GRADE_OUT)/design.json

# ============================================================================
# Layout
# ============================================================================

# The finished layout missed the 10 ps hold margin at FF by up to 1.8 ps on
# the router's extraction (run 24), so the routed database gets the ECO stage's
# repair on its own extraction, 2 ps beyond the margin, ahead of Vt recovery,
# and the recovery keeps the margin.
GRADE_REPAIR := VT_FROM=eco FLOW_ECO_HOLD_MARGIN=12 VT_HOLD_MARGIN=10

# Release 1.0's pins, which release 1.1 kept, from its floorplan
GRADE_PINS := $(FLOW_OUT)/floorplan.def

# The release's synthesis, layout stages, checks and views run in a make of
# their own with the grade's build folder, RTL and settings. The RTL list is
# passed unexpanded, so that the inner make reads the copy that eco-src made.
GRADE_SETTINGS := BUILD=$(GRADE_OUT) FLOW_PIN_DEF=$(GRADE_PINS) \
                  SYNTH_RTL='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.v))' SYNTH_SDC=$(GRADE_SDC) \
                  FLOW_SDC=$(GRADE_SDC) CHECKS_SDC=$(GRADE_SDC) VIEWS_FUNC_SDC=$(GRADE_SDC) \
                  CLOCK_SPREAD_PS=50 $(GRADE_REPAIR)

GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

.PHONY: grade-synth grade-units grade-place grade-layout grade-check-floorplan
grade-synth: eco-src
	$(GRADE_MAKE) synth

# Cells per unit of the grade's synthesized netlist against release 1.1's
grade-units: grade-synth eco-synth
	python3 flow/unit_cells.py $(ECO_OUT)/synth.v > $(GRADE_OUT)/release_1.1_units.rpt
	python3 grade/unit_table.py $(GRADE_OUT)/release_1.1_units.rpt $(GRADE_FLOW)/synth_units.rpt \
	    "release 1.1" "1.0 GHz" > $(GRADE_OUT)/units.rpt
	cat $(GRADE_OUT)/units.rpt

grade-place: eco-src $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) place

grade-layout: eco-src $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) layout

grade-check-floorplan: eco-src $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) check_floorplan

# ============================================================================
# Sign-off
# ============================================================================

# The grade's own checks read its final layout, the clock check the sign-off
# run's slow parasitics, the Vt check the layout before and after recovery,
# and the floorplan check the placed layout. The four-state check runs on
# revision 2's RTL.
GRADE_CHECK_VARS = CHECK_DEF=$(GRADE_FLOW)/final.def VT_DEF=$(GRADE_FLOW)/final.def \
                   VT_BEFORE_DEF=$(GRADE_FLOW)/finish.def SCAN_NETLIST=$(GRADE_FLOW)/final.v \
                   CLOCK_SPEF=$(GRADE_SIGNOFF)/parasitics/SS.spef

.PHONY: grade-signoff grade-checks grade-early
grade-signoff: grade-src grade-layout eco-layout
	@status=0; \
	$(SIGNOFF) run signoff/emt_solver_1ghz.toml -j 8 --out $(GRADE_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

grade-checks: grade-src
	@status=0; \
	$(GRADE_MAKE) -k $(GRADE_CHECK_VARS) check-scan check-clock check-vt || status=1; \
	$(MAKE) --no-print-directory TB_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" SIM4_DIR=$(GRADE_OUT)/sim4 xcheck \
	    || status=1; \
	$(GRADE_MAKE) check_floorplan || status=1; \
	exit $$status

# The early check of the placed database
grade-early: grade-src grade-place
	$(SIGNOFF) run signoff/emt_solver_1ghz.toml --early $(GRADE_FLOW)/place.def -j $(THREADS) \
	    --out $(BUILD)/ci/early_1ghz

# ============================================================================
# Hand-off views
# ============================================================================

# The release's view rules in the grade's build folder, beside the views of
# releases 1.0 (build/views) and 1.1 (build/eco/views). The view checks
# compare with the netlist and DEF that the grade's sign-off read.
GRADE_VIEW_VARS = VIEWS_SIGNED_NETLIST=$(GRADE_SIGNOFF)/layout/final.v

.PHONY: grade-views grade-views-check grade-views-check-negative grade-models
grade-views: grade-layout
	$(GRADE_MAKE) views

grade-views-check: eco-src
	$(GRADE_MAKE) $(GRADE_VIEW_VARS) views-check

grade-views-check-negative: eco-src
	$(GRADE_MAKE) $(GRADE_VIEW_VARS) views-check-negative

# Port timing of the grade's models against release 1.1's, each table read
# at a 20 ps transition and 5 fF
grade-models: grade-views eco-views
	@for corner in $(VIEWS_CORNERS); do \
	    python3 eco/compare_models.py $(ECO_OUT)/views/$(FLOW_TOP)_$$corner.lib \
	        $(GRADE_OUT)/views/$(FLOW_TOP)_$$corner.lib > $(GRADE_OUT)/views/models_$$corner.txt || exit 1; \
	    echo "== $$corner"; head -12 $(GRADE_OUT)/views/models_$$corner.txt; \
	done

# ============================================================================
# Worst paths
# ============================================================================

# The worst path of each FMA stage and of the bypass, and the five worst
# port paths, at SS on the final layout with the sign-off run's parasitics
$(GRADE_OUT)/stage_paths.txt: $(GRADE_FLOW)/final.odb $(GRADE_SIGNOFF)/parasitics/SS.spef grade/stage_paths.tcl
	cd $(GRADE_OUT) && FLOW_DIR=$(FLOW_DIR) FLOW_DB=$(abspath $(GRADE_FLOW))/final.odb FLOW_TREE_BUILT=1 \
	FLOW_SDC=$(CURDIR)/$(GRADE_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) \
	STAGE_SPEF=$(abspath $(GRADE_SIGNOFF))/parasitics/SS.spef STAGE_REPORT=$(abspath $@).new \
	$(RELEASE_PNR) $(CURDIR)/grade/stage_paths.tcl > stage_paths.log 2>&1 \
	|| { rm -f $@.new; tail -20 stage_paths.log; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: grade-paths
grade-paths: $(GRADE_OUT)/stage_paths.txt
