# ============================================================================
# rev3.mk : revision 3, a metal-only ECO on release 1.3
# ============================================================================

REV3_OUT     := $(BUILD)/rev3
REV3_SRC     := $(REV3_OUT)/src
REV3_FLOW    := $(REV3_OUT)/layout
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

# Release 1.3's settings in this folder. Only synthesis runs in its flow
# folder: the netlist is the reference of the equivalence check, and the
# layout is the ECO on release 1.3's database in the layout folder below,
# whose name no rule of an inner make in this folder uses.
REV3_SETTINGS := $(subst $(LP_OUT),$(REV3_OUT),$(subst $(LP_SRC),$(REV3_SRC),$(LP_SETTINGS)))
REV3_MAKE      = $(MAKE) --no-print-directory $(REV3_SETTINGS)

.PHONY: rev3-synth
rev3-synth: rev3-src
	$(REV3_MAKE) synth

# Testbench runs and mutants of revision 3
include rev3/sim.mk

# Mask comparison against release 1.3
include rev3/masks.mk

# ============================================================================
# Spare map
# ============================================================================

# The map is committed. Its generator must still write it, byte for byte,
# from the delta netlist and release 1.3's final database.
REV3_DELTA  := rev3/delta.txt
REV3_MAP    := rev3/spare_map.txt
REV3_SCRIPT := rev3/delta.tcl

$(REV3_OUT)/spare_map.txt: $(REV3_DELTA) $(REV3_SCRIPT) rev3/spare_map.tcl $(LP_FLOW)/final.odb
	@mkdir -p $(REV3_OUT)
	cd $(REV3_OUT) && REV3_DIR=$(CURDIR)/rev3 REV3_DELTA=$(CURDIR)/$(REV3_DELTA) REV3_MAP=$(abspath $@).new \
	FLOW_DB=$(abspath $(LP_FLOW))/final.odb $(PNR) $(CURDIR)/rev3/spare_map.tcl > spare_map.log 2>&1 \
	|| { rm -f $@.new; tail -20 spare_map.log; exit 1; }
	mv $@.new $@

.PHONY: rev3-map
rev3-map: $(REV3_OUT)/spare_map.txt
	diff $(REV3_MAP) $< && echo "rev3-map: the committed map is the generator's"

# ============================================================================
# Layout stages
# ============================================================================

# Release 1.3's final-mix database is the start. Each stage is redone when
# the content of its inputs changes; the layout scripts and constraints are
# the release's.
REV3_START  := $(LP_FLOW)/final.odb
REV3_COMMON := flow/setup.tcl flow/kit_views.tcl flow/supply.tcl $(GRADE_SDC) $(FLOW_SHIFT) rev3/rev3.mk

define rev3_stage
$(REV3_FLOW)/$(1).sum: flow_always | $(REV3_FLOW) $(2) $(3)
	@$$(call content_sum,$(2) $(REV3_COMMON) $(3),$(1))

$(REV3_FLOW)/$(1).odb: $(REV3_FLOW)/$(1).sum
	cd $(REV3_FLOW) && \
	FLOW_DIR=$(FLOW_DIR) REV3_DIR=$(CURDIR)/rev3 REV3_OUT=$(abspath $(REV3_FLOW)) REV3_STAGE=$(1) \
	REV3_DELTA=$(CURDIR)/$(REV3_DELTA) REV3_MAP=$(CURDIR)/$(REV3_MAP) \
	FLOW_SDC=$(CURDIR)/$(GRADE_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) FLOW_TREE_BUILT=1 \
	FLOW_DB=$(abspath $(3)) \
	$(PNR) $(CURDIR)/rev3/$(1).tcl > $(1).log 2>&1 \
	|| { rm -f $(1).odb; tail -20 $(1).log; exit 1; }
endef

$(REV3_FLOW):
	mkdir -p $@

$(eval $(call rev3_stage,patch,rev3/patch.tcl $(REV3_SCRIPT) $(REV3_DELTA) $(REV3_MAP),$(REV3_START)))
$(eval $(call rev3_stage,route,rev3/route.tcl,$(REV3_FLOW)/patch.odb))

.PHONY: rev3-patch rev3-route
rev3-patch: $(REV3_FLOW)/patch.odb
rev3-route: $(REV3_FLOW)/route.odb

# ============================================================================
# Final views and GDS
# ============================================================================

$(REV3_FLOW)/final.sum: flow_always | $(REV3_FLOW)/route.odb
	@$(call content_sum,$(REV3_FLOW)/route.odb,route)

$(REV3_FLOW)/final.odb: $(REV3_FLOW)/final.sum
	for kind in odb def v; do cp -f $(REV3_FLOW)/route.$$kind $(REV3_FLOW)/final.$$kind; done

$(REV3_FLOW)/final.def $(REV3_FLOW)/final.v: $(REV3_FLOW)/final.odb ;

# KLayout finds the LEFs of a .lyt from the DEF's folder.
$(REV3_FLOW)/klayout.lyt: flow/flow.mk | $(REV3_FLOW)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ --lef-files $(FLOW_LEFS) --reference-dir $(REV3_FLOW)

$(REV3_FLOW)/final.gds: $(REV3_FLOW)/final.def $(REV3_FLOW)/klayout.lyt
	cd $(REV3_FLOW) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_TOP) \
	    -rd in_def=final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=klayout.lyt -rd out_file=final_stream.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > final_gds.log 2>&1 \
	    || { tail -20 final_gds.log; rm -f final_stream.gds; exit 1; }
	mv -f $(REV3_FLOW)/final_stream.gds $@

# The used spares and the changed nets alone, over the macros
$(REV3_FLOW)/rev3.png: $(REV3_FLOW)/final.odb eco/picture.tcl
	cd $(REV3_FLOW) && PICTURE_DEF=$(abspath $(REV3_FLOW))/final.def PICTURE_PNG=$(abspath $@) \
	PICTURE_CELLS=$(abspath $(REV3_FLOW))/patch_cells.txt PICTURE_NETS=$(abspath $(REV3_FLOW))/patch_nets.txt \
	PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	$(PICTURE) $(CURDIR)/eco/picture.tcl > rev3_picture.log 2>&1

.PHONY: rev3-layout
rev3-layout: $(REV3_FLOW)/final.gds $(REV3_FLOW)/rev3.png

# ============================================================================
# Sign-off of revision 3
# ============================================================================

# The whole sign-off of the ECO layout, then the own checks on it: the scan
# flush of the ECO netlist, the clock tree with the sign-off run's slow
# parasitics, the Vt mix against release 1.3's recovery input, the
# four-state check of the patched RTL, release 1.3's floorplan check (the
# ECO moves no cell, so its placed view is release 1.3's), the spares used
# and left, the spare map against its generator and the masks that differ
# from release 1.3's.
REV3_CHECK_VARS = CHECK_DEF=$(REV3_FLOW)/final.def VT_DEF=$(REV3_FLOW)/final.def \
                  VT_BEFORE_DEF=$(LP_FLOW)/finish.def SCAN_NETLIST=$(REV3_FLOW)/final.v \
                  CLOCK_SPEF=$(REV3_SIGNOFF)/parasitics/SS.spef

.PHONY: rev3-signoff rev3-checks rev3-check-spares rev3-check-spares-negative
rev3-signoff: rev3-src rev3-synth lp-layout rev3-layout
	@status=0; \
	$(SIGNOFF) run signoff/emt_solver_1ghz_rev3.toml -j 8 --out $(REV3_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory rev3-checks || status=1; \
	exit $$status

rev3-checks: rev3-src
	@status=0; \
	$(REV3_MAKE) -k $(REV3_CHECK_VARS) check-scan check-clock check-vt || status=1; \
	$(MAKE) --no-print-directory rev3-xcheck || status=1; \
	$(LP_MAKE) check_floorplan || status=1; \
	$(MAKE) --no-print-directory rev3-check-spares || status=1; \
	$(MAKE) --no-print-directory rev3-map || status=1; \
	$(MAKE) --no-print-directory rev3-masks || status=1; \
	exit $$status

# At most 48 spares and 4 spare flops, exactly those of the map, in their
# released places, each flop still on its clock and chain
rev3-check-spares: $(REV3_FLOW)/final.def
	python3 rev3/check_spares.py --base $(LP_FLOW)/final.def --eco $(REV3_FLOW)/final.def \
	    --map $(REV3_MAP) > $(REV3_OUT)/spares.txt || { cat $(REV3_OUT)/spares.txt; exit 1; }
	cat $(REV3_OUT)/spares.txt

# Release 1.3's own DEF in place of the ECO's uses none of the mapped spares,
# so the check must fail on it.
rev3-check-spares-negative:
	@mkdir -p $(REV3_OUT)
	@if python3 rev3/check_spares.py --base $(LP_FLOW)/final.def --eco $(LP_FLOW)/final.def \
	    --map $(REV3_MAP) > $(REV3_OUT)/spares_negative.txt; then \
	    echo "rev3-check-spares-negative: FAIL, release 1.3's DEF passed"; exit 1; fi; \
	grep MISS $(REV3_OUT)/spares_negative.txt; \
	echo "rev3-check-spares-negative: PASS, the check fails on release 1.3's DEF"

# ============================================================================
# Hand-off views of revision 3
# ============================================================================

# The release's view rules on the ECO database. The Vt report compares
# release 1.3's recovery input with the ECO database, since the ECO itself
# does no recovery. The view checks compare with the netlist and DEF that
# revision 3's sign-off read.
REV3_VIEW_VARS = VIEWS_DB=$(REV3_FLOW)/final.odb VIEWS_GDS=$(REV3_FLOW)/final.gds \
                 VIEWS_VT_INPUT=$(LP_FLOW)/vt_input.odb VIEWS_SIGNED_DEF=$(REV3_FLOW)/final.def \
                 VIEWS_SIGNED_NETLIST=$(REV3_SIGNOFF)/layout/final.v

.PHONY: rev3-views rev3-views-check rev3-views-check-negative rev3-models
rev3-views: rev3-layout
	$(REV3_MAKE) $(REV3_VIEW_VARS) views

rev3-views-check: rev3-src
	$(REV3_MAKE) $(REV3_VIEW_VARS) views-check

rev3-views-check-negative: rev3-src
	$(REV3_MAKE) $(REV3_VIEW_VARS) views-check-negative

# Port timing of revision 3's models against release 1.3's
rev3-models: rev3-views lp-views
	@for corner in $(VIEWS_CORNERS); do \
	    python3 eco/compare_models.py $(LP_OUT)/views/$(FLOW_TOP)_$$corner.lib \
	        $(REV3_OUT)/views/$(FLOW_TOP)_$$corner.lib > $(REV3_OUT)/views/models_$$corner.txt || exit 1; \
	    echo "== $$corner"; head -12 $(REV3_OUT)/views/models_$$corner.txt; \
	done

# ============================================================================
# Continuous integration
# ============================================================================

# Sign-off's bench, coverage and mutants on the patched copy, and the early
# check of the patched RTL's synthesized netlist, which also compares the
# lock. CI does not build release 1.3's routed database, so the layout of
# revision 3 is judged only by the whole sign-off.
.PHONY: rev3-bench rev3-early
rev3-bench: rev3-src
	$(SIGNOFF) run signoff/emt_solver_1ghz_rev3.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(BUILD)/ci/signoff_rev3

rev3-early: rev3-synth
	$(SIGNOFF) run signoff/emt_solver_1ghz_rev3.toml --early $(REV3_OUT)/flow/synth.v -j $(THREADS) \
	    --out $(BUILD)/ci/early_rev3

# Proof of the surviving mutant
include rev3/proofs.mk
