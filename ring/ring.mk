# ============================================================================
# ring.mk : release 1.6, parked rows in the substitution ring
# ============================================================================

RING_OUT     := $(BUILD)/ring
RING_SRC     := $(RING_OUT)/src
RING_FLOW    := $(RING_OUT)/flow
RING_SIGNOFF := $(BUILD)/signoff/emt_solver_1ghz_ring

# Release 1.5's sources with the substitution change and its test on top
RING_PATCHES := $(RESPIN_PATCHES) ring/rtl.patch ring/tb.patch

# ============================================================================
# Patched copy and design description
# ============================================================================

RING_ECO_VARS = ECO_OUT=$(RING_OUT) ECO_PATCHES="$(RING_PATCHES)"

ifneq ($(ECO_OUT),$(RING_OUT))
$(RING_SRC)/design.json: $(ECO_COPIED) $(RING_PATCHES) eco/eco.mk eco/design_paths.py ring/ring.mk
	$(MAKE) --no-print-directory $(RING_ECO_VARS) eco-src
endif

$(RING_OUT)/design.json: $(RING_SRC)/design.json grade/design_grade.py
	python3 grade/design_grade.py $(RING_SRC)/design.json $@.new \
	    --clock clk --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)
	mv $@.new $@

.PHONY: ring-src ring-sim ring-xcheck ring-unit
ring-src: $(RING_OUT)/design.json

# Every run of releases 1.0 to 1.5 and the budget run on the patched copy
ring-sim: ring-src
	$(MAKE) --no-print-directory $(RING_ECO_VARS) eco-sim

ring-xcheck: ring-src
	$(MAKE) --no-print-directory TB_RTL="$(sort $(wildcard $(RING_SRC)/rtl/*.v))" SIM4_DIR=$(RING_OUT)/sim4 xcheck

# The engine's unit test on the patched engine, with the recorded
# full-rate cycles of its fixed cases
ring-unit: ring-src
	$(MAKE) --no-print-directory SUBST_OBJ=$(RING_OUT)/unit/subst SUBST_CYCLES=tests/unit/subst/cycles_ring.txt \
	    SUBST_RTL="$(addprefix $(RING_SRC)/rtl/,subst_engine.v subst_row_table.v subst_vout_queue.v)" unit-subst

# Each mutant of ring/mutants.txt against the copy's bench and every run of
# its design.json, as rev3-mutants does. The engine's unit test, with the
# recorded cycles of its fixed cases, then runs on the engine without a
# mutant, which must pass, and on every mutant that the bench leaves alive.
# A survivor that the list gives as caught must fail it.
RING_MUTANTS  := $(RING_OUT)/mutants
RING_MUT_JOBS ?= 4
RING_CYCLES   := tests/unit/subst/cycles_ring.txt
RING_ENGINE   := subst_engine.v subst_row_table.v subst_vout_queue.v

.PHONY: ring-mutants
ring-mutants: ring-src ring/mutants.txt eco/mutants.py $(RING_CYCLES)
	@status=0; \
	 python3 eco/mutants.py --src $(RING_SRC) --out $(RING_MUTANTS) --list ring/mutants.txt \
	     --jobs $(RING_MUT_JOBS) --period-ns $(TB_PERIOD_NS) -- $(VERILATE) > $(RING_OUT)/mutants.log || status=1; \
	 cat $(RING_OUT)/mutants.log; \
	 mkdir -p $(RING_MUTANTS)/unit; \
	 if ! $(MAKE) --no-print-directory SUBST_OBJ=$(RING_MUTANTS)/unit/clean SUBST_CYCLES=$(RING_CYCLES) \
	         SUBST_RTL="$(addprefix $(RING_SRC)/rtl/,$(RING_ENGINE))" unit-subst > $(RING_MUTANTS)/unit/clean.log 2>&1; then \
	     echo "unit test without a mutant: FAILED, log $(RING_MUTANTS)/unit/clean.log"; exit 1; fi; \
	 caught=0; alive=0; \
	 for entry in $$(awk '/SURVIVES|survives the bench/ { printf "%03d_%s\n", $$2, $$3 }' $(RING_OUT)/mutants.log); do \
	     if $(MAKE) --no-print-directory SUBST_OBJ=$(RING_MUTANTS)/unit/$$entry SUBST_CYCLES=$(RING_CYCLES) \
	            SUBST_RTL="$(addprefix $(RING_MUTANTS)/mutants/$$entry/rtl/,$(RING_ENGINE))" unit-subst \
	            > $(RING_MUTANTS)/unit/$$entry.log 2>&1; then \
	         echo "unit test on $$entry: passes, the mutant survives"; alive=$$((alive + 1)); \
	         if grep -q " $${entry#*_} (.*survives the bench, caught by" $(RING_OUT)/mutants.log; then status=1; fi; \
	     else \
	         echo "unit test on $$entry: caught, $$(grep -a "passed, .* failed" $(RING_MUTANTS)/unit/$$entry.log | tail -n 1)"; caught=$$((caught + 1)); \
	     fi; \
	     rm -rf $(RING_MUTANTS)/unit/$$entry; \
	 done; \
	 echo "unit test: $$caught caught, $$alive survive"; \
	 exit $$status

# ============================================================================
# Layout
# ============================================================================

# Release 1.5's settings and scripts in this folder, with two changes that
# keep the cell area under its goal (runs/r15_ring.rst): the hold repairs
# may use the kit's delay cells, and the setup repair on global routes
# changes the cells of failing paths alone.
RING_SETTINGS := $(subst $(RESPIN_OUT),$(RING_OUT),$(RESPIN_SETTINGS)) \
                 FLOW_HOLD_DELAY_CELLS=1 FLOW_ROUTE_FEW_CELLS=1
RING_MAKE      = $(MAKE) --no-print-directory $(RING_SETTINGS)

.PHONY: ring-bench ring-synth ring-place ring-cts ring-route ring-layout ring-check-floorplan ring-early
ring-synth: ring-src
	$(RING_MAKE) synth

ring-place: ring-src $(FLOW_OUT)/floorplan.odb
	$(RING_MAKE) place

ring-cts: ring-src $(FLOW_OUT)/floorplan.odb
	$(RING_MAKE) cts

ring-route: ring-src $(FLOW_OUT)/floorplan.odb
	$(RING_MAKE) route

ring-layout: ring-src $(FLOW_OUT)/floorplan.odb
	$(RING_MAKE) layout

ring-check-floorplan: ring-src $(FLOW_OUT)/floorplan.odb
	$(RING_MAKE) check_floorplan

# Sign-off's bench, coverage and mutants on the patched copy
ring-bench: ring-src
	$(SIGNOFF) run signoff/emt_solver_1ghz_ring.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(BUILD)/ci/signoff_ring

ring-early: ring-src ring-place
	$(SIGNOFF) run signoff/emt_solver_1ghz_ring.toml --early $(RING_FLOW)/place.def -j $(THREADS) \
	    --out $(BUILD)/ci/early_ring

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off, then the own checks on the final layout. The frozen
# check reads release 1.5's final DEF.
RING_CHECK_VARS = CHECK_DEF=$(RING_FLOW)/final.def VT_DEF=$(RING_FLOW)/final.def \
                  VT_BEFORE_DEF=$(RING_FLOW)/finish.def SCAN_NETLIST=$(RING_FLOW)/final.v \
                  CLOCK_SPEF=$(RING_SIGNOFF)/parasitics/SS.spef

.PHONY: ring-signoff ring-checks ring-spares
ring-signoff: ring-src ring-layout respin-layout lp-layout
	@status=0; \
	$(SIGNOFF) run signoff/emt_solver_1ghz_ring.toml -j 8 --out $(RING_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory ring-checks || status=1; \
	exit $$status

ring-checks: ring-src
	@status=0; \
	$(RING_MAKE) -k $(RING_CHECK_VARS) check-scan check-clock check-vt || status=1; \
	$(MAKE) --no-print-directory ring-xcheck || status=1; \
	$(RING_MAKE) check_floorplan || status=1; \
	$(MAKE) --no-print-directory ring-spares || status=1; \
	exit $$status

# Every spare cell in place and unused, against release 1.3's places
ring-spares: $(RING_FLOW)/final.def $(LP_FLOW)/final.def
	python3 respin/spare_table.py --def $(RING_FLOW)/final.def --compare $(LP_FLOW)/final.def \
	    > $(RING_OUT)/spares.txt || { cat $(RING_OUT)/spares.txt; exit 1; }
	cat $(RING_OUT)/spares.txt

# ============================================================================
# Step cycles before and after
# ============================================================================

# The budget test on the hub and mesh networks, with release 1.5's RTL
# (before) and release 1.6's (after). Both benches carry this folder's test.
RING_BEFORE         := $(RING_OUT)/before
RING_BEFORE_PATCHES := $(RESPIN_PATCHES) ring/tb.patch
RING_BUDGET         := $(RING_OUT)/budget
RING_BUDGET_CASES   := hubs hubs13 mesh16x8 mesh8x16 mesh14x9 mesh9x14 mesh12x10 mesh11x11

ifneq ($(ECO_OUT),$(RING_BEFORE))
$(RING_BEFORE)/src/design.json: $(ECO_COPIED) $(RING_BEFORE_PATCHES) eco/eco.mk eco/design_paths.py ring/ring.mk
	$(MAKE) --no-print-directory ECO_OUT=$(RING_BEFORE) ECO_PATCHES="$(RING_BEFORE_PATCHES)" eco-src
endif

$(RING_BUDGET)/before/obj/emt_solver_tb: $(RING_BEFORE)/src/design.json
	@mkdir -p $(RING_BUDGET)/before
	$(call copy_bench,emt_solver_tb,$(RING_BUDGET)/before,$(RING_BEFORE)/src,,4)

$(RING_BUDGET)/after/obj/emt_solver_tb: $(RING_SRC)/design.json
	@mkdir -p $(RING_BUDGET)/after
	$(call copy_bench,emt_solver_tb,$(RING_BUDGET)/after,$(RING_SRC),,4)

$(RING_BUDGET)/cases/hubs/script.hex: $(MODEL_BUILD)/cases_budget
	@mkdir -p $(RING_BUDGET)/cases
	$(MODEL_BUILD)/cases_budget --revision 3 $(RING_BUDGET)/cases $(RING_BUDGET_CASES)

# Each case's shortest and longest plain step on both, one line a case. A
# run that ends without its verdict line fails the target.
.PHONY: ring-budget
ring-budget: $(RING_BUDGET)/before/obj/emt_solver_tb $(RING_BUDGET)/after/obj/emt_solver_tb \
             $(RING_BUDGET)/cases/hubs/script.hex
	@status=0; \
	 printf '%-10s %5s  %-22s %-22s\n' case words "before (release 1.5)" "after (release 1.6)" > $(RING_BUDGET)/cycles.txt; \
	 for name in $(RING_BUDGET_CASES); do \
	     line="$$(printf '%-10s %5s ' $$name $$(awk '/LU words/ { print $$3; exit }' $(RING_BUDGET)/cases/$$name/case.txt))"; \
	     for side in before after; do \
	         log=$(RING_BUDGET)/$$side/$$name.log; \
	         $(RING_BUDGET)/$$side/obj/emt_solver_tb +test=budget +script=$(RING_BUDGET)/cases/$$name/script.hex \
	             +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	         steps=$$(grep -o 'plain steps [0-9]*, shortest [0-9]*, longest [0-9]*' $$log | tr -d , | awk '{ print $$5 " to " $$7 }'); \
	         verdict=$$(grep -o 'BENCH PASS\|BENCH FAIL' $$log | tail -n 1); \
	         if [ -z "$$steps" ] || [ -z "$$verdict" ]; then \
	             echo "ring-budget: no figures in $$log"; status=1; fi; \
	         line="$$line $$(printf '%-22s' "$$steps, $${verdict#BENCH }")"; \
	     done; \
	     echo "$$line" >> $(RING_BUDGET)/cycles.txt; \
	 done; \
	 cat $(RING_BUDGET)/cycles.txt; exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

# The release's view rules in build/ring, checked against the netlist that
# release 1.6's sign-off read
RING_VIEW_VARS = VIEWS_SIGNED_NETLIST=$(RING_SIGNOFF)/layout/final.v

.PHONY: ring-views ring-views-check ring-views-check-negative ring-abstract ring-models
ring-views: ring-layout
	$(RING_MAKE) views

ring-views-check: ring-src
	$(RING_MAKE) $(RING_VIEW_VARS) views-check

ring-views-check-negative: ring-src
	$(RING_MAKE) $(RING_VIEW_VARS) views-check-negative

# Release 1.6 is a drop-in for release 1.5: the outline and every pin's
# shapes in its abstract must be release 1.5's.
ring-abstract: ring-views respin-views
	python3 respin/compare_abstracts.py $(RESPIN_OUT)/views/$(FLOW_TOP).lef $(RING_OUT)/views/$(FLOW_TOP).lef \
	    > $(RING_OUT)/abstract.txt || { cat $(RING_OUT)/abstract.txt; exit 1; }
	cat $(RING_OUT)/abstract.txt

# Port timing of release 1.6's models against release 1.5's
ring-models: ring-views respin-views
	@for corner in $(VIEWS_CORNERS); do \
	    python3 eco/compare_models.py $(RESPIN_OUT)/views/$(FLOW_TOP)_$$corner.lib \
	        $(RING_OUT)/views/$(FLOW_TOP)_$$corner.lib > $(RING_OUT)/views/models_$$corner.txt || exit 1; \
	    echo "== $$corner"; head -12 $(RING_OUT)/views/models_$$corner.txt; \
	done

# ============================================================================
# Masks
# ============================================================================

# Every layer against release 1.5's GDS; status 1 (layers differ) is
# expected of a new layout, and only an error fails the target.
$(RING_OUT)/masks.txt: $(RING_FLOW)/final.gds $(RESPIN_FLOW)/final.gds $(REV3_MASKS_DEPS)
	@mkdir -p $(@D)
	@$(REV3_MASKS_RUN) $(RESPIN_FLOW)/final.gds $(RING_FLOW)/final.gds > $@.new; status=$$?; \
	 if [ $$status -gt 1 ]; then cat $@.new; rm -f $@.new; exit 1; fi
	@awk '$$4 ~ /^(base|metal|via)$$/ && $$3 == "drawing" { drawn++; if ($$5 > 0) changed++ } \
	     END { printf "drawn layers that differ: %d of %d\n", changed, drawn }' $@.new >> $@.new
	mv $@.new $@
	cat $@

.PHONY: ring-masks
ring-masks: $(RING_OUT)/masks.txt
