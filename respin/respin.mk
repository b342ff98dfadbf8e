# ============================================================================
# respin.mk : release 1.5, revision 3 on a new base
# ============================================================================

RESPIN_OUT     := $(BUILD)/respin
RESPIN_SRC     := $(RESPIN_OUT)/src
RESPIN_FLOW    := $(RESPIN_OUT)/flow
RESPIN_SIGNOFF := $(BUILD)/signoff/emt_solver_1ghz_respin

# Revision 3's sources, with the testbench cases of this folder on top
RESPIN_PATCHES := eco/rtl.patch eco/tb.patch lp/rtl.patch rev3/rtl.patch rev3/tb.patch respin/tb.patch

# ============================================================================
# Patched copy and design description
# ============================================================================

# The copy is made by the revision 2 rules in a folder of its own.
RESPIN_ECO_VARS = ECO_OUT=$(RESPIN_OUT) ECO_PATCHES="$(RESPIN_PATCHES)"

ifneq ($(ECO_OUT),$(RESPIN_OUT))
$(RESPIN_SRC)/design.json: $(ECO_COPIED) $(RESPIN_PATCHES) eco/eco.mk eco/design_paths.py respin/respin.mk
	$(MAKE) --no-print-directory $(RESPIN_ECO_VARS) eco-src
endif

# The grade's period and constraints
$(RESPIN_OUT)/design.json: $(RESPIN_SRC)/design.json grade/design_grade.py
	python3 grade/design_grade.py $(RESPIN_SRC)/design.json $@.new \
	    --clock clk --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)
	mv $@.new $@

.PHONY: respin-src respin-sim respin-xcheck
respin-src: $(RESPIN_OUT)/design.json

# Every run of releases 1.0 to 1.4 on the patched copy
respin-sim: respin-src
	$(MAKE) --no-print-directory $(RESPIN_ECO_VARS) eco-sim

# The four-state check, on the patched RTL
respin-xcheck: respin-src
	$(MAKE) --no-print-directory TB_RTL="$(sort $(wildcard $(RESPIN_SRC)/rtl/*.v))" SIM4_DIR=$(RESPIN_OUT)/sim4 xcheck

# ============================================================================
# Layout
# ============================================================================

# Release 1.3's settings and scripts in this folder, with the repairs after
# the tree timed as sign-off times them: input delays from each corner's
# mean arrival, sign-off's extraction after routing, and wire values
# measured against that extraction before it. The hold margin of the ECO
# stage and the Vt recovery is the 5 ps that the chip's flat timing takes
# from a block's hold, plus the worst residual by which the router read a
# hold end above sign-off on release 1.3's final layout (0.72 ps), rounded
# up to a whole ps (Specification, section 16.4).
RESPIN_HOLD_MARGIN := 6
RESPIN_WIRE_RC     := $(CURDIR)/respin/wire_rc.tcl
RESPIN_SETTINGS    := $(filter-out FLOW_ECO_HOLD_MARGIN=% VT_HOLD_MARGIN=%, \
                        $(subst $(LP_OUT),$(RESPIN_OUT),$(subst $(LP_SRC),$(RESPIN_SRC),$(LP_SETTINGS)))) \
                      FLOW_ECO_HOLD_MARGIN=$(RESPIN_HOLD_MARGIN) VT_HOLD_MARGIN=$(RESPIN_HOLD_MARGIN) \
                      FLOW_HOLD_PORT_REFERENCE=1 FLOW_SIGNOFF_EXTRACTION=1 FLOW_WIRE_RC=$(RESPIN_WIRE_RC)

RESPIN_MAKE = $(MAKE) --no-print-directory $(RESPIN_SETTINGS)

.PHONY: respin-synth respin-place respin-cts respin-route respin-layout respin-check-floorplan
respin-synth: respin-src
	$(RESPIN_MAKE) synth

respin-place: respin-src $(FLOW_OUT)/floorplan.odb
	$(RESPIN_MAKE) place

respin-cts: respin-src $(FLOW_OUT)/floorplan.odb
	$(RESPIN_MAKE) cts

respin-route: respin-src $(FLOW_OUT)/floorplan.odb
	$(RESPIN_MAKE) route

respin-layout: respin-src $(FLOW_OUT)/floorplan.odb
	$(RESPIN_MAKE) layout

respin-check-floorplan: respin-src $(FLOW_OUT)/floorplan.odb
	$(RESPIN_MAKE) check_floorplan

# The early check of the placed database, which also compares the lock
.PHONY: respin-early
respin-early: respin-src respin-place
	$(SIGNOFF) run signoff/emt_solver_1ghz_respin.toml --early $(RESPIN_FLOW)/place.def -j $(THREADS) \
	    --out $(BUILD)/ci/early_respin

# ============================================================================
# Wire values and the router's residual
# ============================================================================

# The router's hold slack of every end at FF on release 1.3's final layout,
# as the ECO stage of release 1.3 read it (before) and as release 1.5's
# reads it (after), against release 1.3's sign-off run.
RESIDUAL_OUT    := $(RESPIN_OUT)/residual
RESIDUAL_BEFORE := FLOW_HOLD_PORT_REFERENCE= FLOW_SIGNOFF_EXTRACTION=
RESIDUAL_AFTER  := FLOW_HOLD_PORT_REFERENCE=1 FLOW_SIGNOFF_EXTRACTION=1

# case, its settings, the database and the folder
define residual_case
$(4)/hold_func.rpt: $(3) respin/residual.tcl flow/setup.tcl flow/extract.tcl flow/port_reference.tcl
	@mkdir -p $(4)
	cd $(4) && FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(abspath $(4)) FLOW_DB=$(abspath $(3)) FLOW_TREE_BUILT=1 \
	FLOW_SDC=$(CURDIR)/$(GRADE_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) $(2) \
	$(RELEASE_PNR) $(CURDIR)/respin/residual.tcl > residual.log 2>&1 \
	|| { rm -f hold_func.rpt; tail -20 residual.log; exit 1; }
endef

$(eval $(call residual_case,before,$(RESIDUAL_BEFORE),$(LP_FLOW)/final.odb,$(RESIDUAL_OUT)/before))
$(eval $(call residual_case,after,$(RESIDUAL_AFTER),$(LP_FLOW)/final.odb,$(RESIDUAL_OUT)/after))
$(eval $(call residual_case,final,$(RESIDUAL_AFTER),$(RESPIN_FLOW)/final.odb,$(RESIDUAL_OUT)/final))

RESIDUAL_COMPARE = python3 respin/residual.py --signoff $(1)/timing --worst 2

.PHONY: respin-residual respin-residual-negative respin-residual-final
respin-residual: $(RESIDUAL_OUT)/before/hold_func.rpt $(RESIDUAL_OUT)/after/hold_func.rpt
	$(call RESIDUAL_COMPARE,$(LP_SIGNOFF)) --case before $(RESIDUAL_OUT)/before --case after $(RESIDUAL_OUT)/after \
	    > $(RESIDUAL_OUT)/residual.txt || { cat $(RESIDUAL_OUT)/residual.txt; exit 1; }
	cat $(RESIDUAL_OUT)/residual.txt

# The released timing of release 1.3's ECO stage must fail the bound.
respin-residual-negative: $(RESIDUAL_OUT)/before/hold_func.rpt
	@if $(call RESIDUAL_COMPARE,$(LP_SIGNOFF)) --case before $(RESIDUAL_OUT)/before > $(RESIDUAL_OUT)/negative.txt; then \
	    echo "respin-residual-negative: FAIL, release 1.3's router timing passed"; exit 1; fi; \
	tail -n 1 $(RESIDUAL_OUT)/negative.txt; \
	echo "respin-residual-negative: PASS, the comparison fails on release 1.3's router timing"

# The port reference's read-back must stop a stage whose input delays still
# name another register: a copy of the flow that sets every new delay with
# -add_delay keeps the old delays beside the new ones, and must fail.
RESIDUAL_NEGATIVE := $(RESIDUAL_OUT)/reference_negative

.PHONY: respin-reference-negative
respin-reference-negative: $(LP_FLOW)/final.odb respin/residual.tcl flow/port_reference.tcl
	@rm -rf $(RESIDUAL_NEGATIVE) && mkdir -p $(RESIDUAL_NEGATIVE)
	@cp -r flow $(RESIDUAL_NEGATIVE)/flow
	@sed -i 's/set add \[expr {\[dict exists $$replaced $$port$$side\] ? "-add_delay" : ""}\]/set add -add_delay/' \
	    $(RESIDUAL_NEGATIVE)/flow/port_reference.tcl
	@! cmp -s flow/port_reference.tcl $(RESIDUAL_NEGATIVE)/flow/port_reference.tcl \
	    || { echo "respin-reference-negative: the damaged copy equals the script"; exit 1; }
	@cd $(RESIDUAL_NEGATIVE) && FLOW_DIR=$(abspath $(RESIDUAL_NEGATIVE))/flow FLOW_OUT=$(abspath $(RESIDUAL_NEGATIVE)) \
	FLOW_DB=$(abspath $(LP_FLOW))/final.odb FLOW_TREE_BUILT=1 FLOW_SDC=$(CURDIR)/$(GRADE_SDC) \
	FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) FLOW_HOLD_PORT_REFERENCE=1 FLOW_SIGNOFF_EXTRACTION= \
	$(RELEASE_PNR) $(CURDIR)/respin/residual.tcl > residual.log 2>&1; status=$$?; \
	 if [ $$status -ne 0 ] && grep -q "port reference: func keeps" residual.log; then \
	     grep -m1 "port reference: func keeps" residual.log; \
	     echo "respin-reference-negative: PASS, the read-back stops the damaged copy"; \
	 else \
	     echo "respin-reference-negative: FAIL, the damaged copy ended with status $$status"; exit 1; \
	 fi

# The same comparison on release 1.5's own final layout and sign-off run
respin-residual-final: $(RESIDUAL_OUT)/final/hold_func.rpt
	$(call RESIDUAL_COMPARE,$(RESPIN_SIGNOFF)) --case final $(RESIDUAL_OUT)/final \
	    > $(RESIDUAL_OUT)/residual_final.txt || { cat $(RESIDUAL_OUT)/residual_final.txt; exit 1; }
	cat $(RESIDUAL_OUT)/residual_final.txt

# The committed wire values must be what the generator writes from release
# 1.3's final layout and its extraction as sign-off makes it.
$(RESIDUAL_OUT)/wire_rc.tcl: $(RESIDUAL_OUT)/after/hold_func.rpt $(LP_FLOW)/final.def respin/wire_rc.py
	python3 respin/wire_rc.py --def $(LP_FLOW)/final.def --spef $(RESIDUAL_OUT)/after/final.spef \
	    --setrc $(PLATFORM_DIR)/setRC.tcl --tcl $@.new --report $(RESIDUAL_OUT)/wire_rc.txt \
	    --source "release 1.3's final layout"
	mv $@.new $@

.PHONY: respin-wire-rc
respin-wire-rc: $(RESIDUAL_OUT)/wire_rc.tcl
	diff $(RESPIN_WIRE_RC) $< && echo "respin-wire-rc: the committed values are the generator's"

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off, then the own checks on the final layout: scan flush,
# clock tree with the sign-off run's slow parasitics, the Vt mix against the
# recovery's input, the four-state check of the patched RTL and the
# floorplan check with the spare cells. The frozen check reads release
# 1.3's final DEF.
RESPIN_CHECK_VARS = CHECK_DEF=$(RESPIN_FLOW)/final.def VT_DEF=$(RESPIN_FLOW)/final.def \
                    VT_BEFORE_DEF=$(RESPIN_FLOW)/finish.def SCAN_NETLIST=$(RESPIN_FLOW)/final.v \
                    CLOCK_SPEF=$(RESPIN_SIGNOFF)/parasitics/SS.spef

.PHONY: respin-signoff respin-checks respin-hold-classes
respin-signoff: respin-src respin-layout lp-layout
	@status=0; \
	$(SIGNOFF) run signoff/emt_solver_1ghz_respin.toml -j 8 --out $(RESPIN_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory respin-checks || status=1; \
	exit $$status

respin-checks: respin-src
	@status=0; \
	$(RESPIN_MAKE) -k $(RESPIN_CHECK_VARS) check-scan check-clock check-vt || status=1; \
	$(MAKE) --no-print-directory respin-xcheck || status=1; \
	$(RESPIN_MAKE) check_floorplan || status=1; \
	$(MAKE) --no-print-directory respin-spares || status=1; \
	exit $$status

# Every one of the 528 spare cells in place and unused, against release
# 1.3's places. Release 1.4's DEF, which uses 16, must fail.
.PHONY: respin-spares respin-spares-negative
respin-spares: $(RESPIN_FLOW)/final.def $(LP_FLOW)/final.def
	python3 respin/spare_table.py --def $(RESPIN_FLOW)/final.def --compare $(LP_FLOW)/final.def \
	    > $(RESPIN_OUT)/spares.txt || { cat $(RESPIN_OUT)/spares.txt; exit 1; }
	cat $(RESPIN_OUT)/spares.txt

respin-spares-negative: $(REV3_FLOW)/final.def $(LP_FLOW)/final.def
	@mkdir -p $(RESPIN_OUT)
	@if python3 respin/spare_table.py --def $(REV3_FLOW)/final.def --compare $(LP_FLOW)/final.def \
	    > $(RESPIN_OUT)/spares_negative.txt; then \
	    echo "respin-spares-negative: FAIL, release 1.4's DEF passed"; exit 1; fi; \
	grep FIGURE $(RESPIN_OUT)/spares_negative.txt; \
	echo "respin-spares-negative: PASS, the table fails on release 1.4's used spares"

# Hold buffers of the ECO stage by class, release 1.3's and release 1.5's.
# The class script stops on a netlist without new hold buffers, so that
# case is counted by name and reported as none.
hold_names = grep -oE '^ *[A-Za-z0-9_]+ hold[0-9]+ \(' $(1) | awk '{ print $$2 }' | sort -u

respin-hold-classes: $(RESPIN_FLOW)/eco.odb $(LP_FLOW)/eco.odb
	@{ python3 lp/hold_classes.py $(LP_FLOW)/finish.v "release 1.3=$(LP_FLOW)/eco.v" && echo; } \
	    > $(RESPIN_OUT)/hold_classes.txt || { cat $(RESPIN_OUT)/hold_classes.txt; exit 1; }
	@$(call hold_names,$(RESPIN_FLOW)/finish.v) > $(RESPIN_OUT)/hold_finish.txt
	@$(call hold_names,$(RESPIN_FLOW)/eco.v) > $(RESPIN_OUT)/hold_eco.txt
	@added=$$(comm -13 $(RESPIN_OUT)/hold_finish.txt $(RESPIN_OUT)/hold_eco.txt | wc -l); \
	 if [ "$$added" -eq 0 ]; then \
	     echo "release 1.5: the ECO stage added no hold buffer" >> $(RESPIN_OUT)/hold_classes.txt; \
	 else \
	     python3 lp/hold_classes.py $(RESPIN_FLOW)/finish.v "release 1.5=$(RESPIN_FLOW)/eco.v" \
	         >> $(RESPIN_OUT)/hold_classes.txt || { cat $(RESPIN_OUT)/hold_classes.txt; exit 1; }; \
	 fi
	cat $(RESPIN_OUT)/hold_classes.txt

# ============================================================================
# Hand-off views
# ============================================================================

# The release's view rules in build/respin, beside those of releases 1.0 to
# 1.4, checked against the netlist that release 1.5's sign-off read
RESPIN_VIEW_VARS = VIEWS_SIGNED_NETLIST=$(RESPIN_SIGNOFF)/layout/final.v

.PHONY: respin-views respin-views-check respin-views-check-negative respin-models
respin-views: respin-layout
	$(RESPIN_MAKE) views

respin-views-check: respin-src
	$(RESPIN_MAKE) $(RESPIN_VIEW_VARS) views-check

respin-views-check-negative: respin-src
	$(RESPIN_MAKE) $(RESPIN_VIEW_VARS) views-check-negative

# Release 1.5 is a drop-in for release 1.4: the outline and every pin's
# shapes in its abstract must be release 1.4's. A copy whose cfg_clk pin
# shape starts 1 um further east must fail the comparison.
RESPIN_ABSTRACT = python3 respin/compare_abstracts.py $(REV3_OUT)/views/$(FLOW_TOP).lef

.PHONY: respin-abstract respin-abstract-negative
respin-abstract: respin-views rev3-views
	$(RESPIN_ABSTRACT) $(RESPIN_OUT)/views/$(FLOW_TOP).lef > $(RESPIN_OUT)/abstract.txt \
	    || { cat $(RESPIN_OUT)/abstract.txt; exit 1; }
	cat $(RESPIN_OUT)/abstract.txt

respin-abstract-negative: respin-views rev3-views
	@sed '/^  PIN cfg_clk$$/,/^  END cfg_clk$$/s/RECT  0 \([0-9.]*\)/RECT  1 \1/' $(RESPIN_OUT)/views/$(FLOW_TOP).lef \
	    > $(RESPIN_OUT)/abstract_moved.lef
	@if $(RESPIN_ABSTRACT) $(RESPIN_OUT)/abstract_moved.lef > $(RESPIN_OUT)/abstract_negative.txt; then \
	    echo "respin-abstract-negative: FAIL, the changed pin passed"; exit 1; fi; \
	 grep DIFFERS $(RESPIN_OUT)/abstract_negative.txt; \
	 echo "respin-abstract-negative: PASS, the comparison fails on the changed pin"

# Port timing of release 1.5's models against release 1.4's
respin-models: respin-views rev3-views
	@for corner in $(VIEWS_CORNERS); do \
	    python3 eco/compare_models.py $(REV3_OUT)/views/$(FLOW_TOP)_$$corner.lib \
	        $(RESPIN_OUT)/views/$(FLOW_TOP)_$$corner.lib > $(RESPIN_OUT)/views/models_$$corner.txt || exit 1; \
	    echo "== $$corner"; head -12 $(RESPIN_OUT)/views/models_$$corner.txt; \
	done

# ============================================================================
# Power windows
# ============================================================================

# Release 1.3's windows must hold for the copy's workload run too, which
# the checks of revision 3 and of this folder leave as it was.
RESPIN_WINDOWS     := $(RESPIN_OUT)/windows
RESPIN_WINDOWS_BIN := $(RESPIN_WINDOWS)/obj/windows_tb
RESPIN_WINDOW_RUNS := $(BUILD)/signoff/emt_solver_1ghz_respin_steps $(BUILD)/signoff/emt_solver_1ghz_respin_plain_step

$(RESPIN_WINDOWS_BIN): $(RESPIN_SRC)/design.json lp/windows_tb.sv respin/respin.mk
	@mkdir -p $(RESPIN_WINDOWS)
	$(call copy_bench,windows_tb,$(RESPIN_WINDOWS),$(RESPIN_SRC),lp/windows_tb.sv,2)

.PHONY: respin-windows respin-window-power
respin-windows: $(RESPIN_WINDOWS_BIN) $(RESPIN_OUT)/design.json lp/windows.py
	python3 lp/windows.py --design $(RESPIN_OUT)/design.json --bench $(RESPIN_WINDOWS_BIN) --out $(RESPIN_WINDOWS) \
	    steps=signoff/emt_solver_1ghz_respin_steps.toml plain_step=signoff/emt_solver_1ghz_respin_plain_step.toml

# Power and drop of the stepping window and of one plain step on the final
# layout, one run after another
respin-window-power: respin-src
	$(SIGNOFF) run signoff/emt_solver_1ghz_respin_steps.toml --only power,ir -j 2 --out $(word 1,$(RESPIN_WINDOW_RUNS))
	$(SIGNOFF) run signoff/emt_solver_1ghz_respin_plain_step.toml --only power,ir -j 2 --out $(word 2,$(RESPIN_WINDOW_RUNS))

# ============================================================================
# Masks
# ============================================================================

# Release 1.5 places and routes anew, so its GDS is compared with release
# 1.3's layer by layer to list the masks to remake. The comparison ends
# with status 1 where base layers differ, as here; only an error (status 2)
# fails this target.
$(RESPIN_OUT)/masks.txt: $(RESPIN_FLOW)/final.gds $(LP_FLOW)/final.gds $(REV3_MASKS_DEPS)
	@mkdir -p $(@D)
	@$(REV3_MASKS_RUN) $(LP_FLOW)/final.gds $(RESPIN_FLOW)/final.gds > $@.new; status=$$?; \
	 if [ $$status -gt 1 ]; then cat $@.new; rm -f $@.new; exit 1; fi
	@awk '$$4 ~ /^(base|metal|via)$$/ && $$3 == "drawing" { drawn++; if ($$5 > 0) changed++ } \
	     END { printf "drawn layers that differ: %d of %d\n", changed, drawn }' $@.new >> $@.new
	mv $@.new $@
	cat $@

.PHONY: respin-masks
respin-masks: $(RESPIN_OUT)/masks.txt
