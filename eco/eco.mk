# ============================================================================
# eco.mk : revision 2 of emt_solver as a functional ECO on release 1.0
# ============================================================================

ECO_OUT := $(BUILD)/eco
ECO_SRC := $(ECO_OUT)/src

# ============================================================================
# Patched copy
# ============================================================================

# Release 1.0's RTL, testbench and design description are copied and the
# patches of this folder applied to the copy. The released files never
# change. The design description of the copy names the copy's files, so
# that sign-off reads the patched RTL and testbench.
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED  := $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v)) design.json

$(ECO_SRC)/design.json: $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk eco/design_paths.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/rtl
	cp -r tb/models $(ECO_SRC)/tb/models
	cp tb/*.sv $(ECO_SRC)/tb/
	cp design.json $(ECO_SRC)/design.released.json
	cp design.json $(ECO_SRC)/design.json
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# ============================================================================
# Synthesis
# ============================================================================

include tools/eco_tools.mk

# ============================================================================
# Changed registers and their cones
# ============================================================================

# The released synthesized netlist against the patched one: registers that
# only the patched one has, points that the equivalence checker finds to
# differ, and points that read a new register. Their fan-in cones are
# written as commands for the layout patch.
ECO_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
              fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(lef).lef)

$(ECO_OUT)/cones.tcl: $(ECO_OUT)/differences.json eco/cones.py $(FLOW_OUT)/synth.v $(ECO_OUT)/synth.v
	python3 eco/cones.py --released $(FLOW_OUT)/synth.v --patched $(ECO_OUT)/synth.v \
	    --differences $(ECO_OUT)/differences.json $(addprefix --lef ,$(ECO_LEFS)) \
	    --report $(ECO_OUT)/cones.rpt --tcl $@.new
	mv $@.new $@

# ============================================================================
# Layout stages
# ============================================================================

# The released final-mix database is the start. Each stage is redone when
# the content of its inputs changes.
ECO_START  := $(FLOW_OUT)/final.odb
ECO_COMMON := flow/setup.tcl flow/kit_views.tcl flow/supply.tcl $(FLOW_SDC) $(FLOW_SHIFT) eco/eco.mk

define eco_stage
$(ECO_OUT)/$(1).sum: flow_always | $(ECO_OUT) $(2) $(3)
	@$$(call content_sum,$(2) $(ECO_COMMON) $(3),$(1))

$(ECO_OUT)/$(1).odb: $(ECO_OUT)/$(1).sum
	cd $(ECO_OUT) && \
	FLOW_DIR=$(FLOW_DIR) ECO_OUT=$(abspath $(ECO_OUT)) ECO_CONES=$(abspath $(ECO_OUT))/cones.tcl \
	FLOW_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) FLOW_TREE_BUILT=1 \
	FLOW_DB=$(abspath $(3)) \
	$(PNR) $(CURDIR)/eco/$(1).tcl > $(1).log 2>&1 \
	|| { rm -f $(1).odb; tail -20 $(1).log; exit 1; }
endef

$(ECO_OUT):
	mkdir -p $@

$(eval $(call eco_stage,patch,eco/patch.tcl flow/scan_trace.tcl $(ECO_OUT)/cones.tcl,$(ECO_START)))
$(eval $(call eco_stage,route,eco/route.tcl,$(ECO_OUT)/patch.odb))

.PHONY: eco-patch eco-route
eco-patch: $(ECO_OUT)/patch.odb
eco-route: $(ECO_OUT)/route.odb

# ============================================================================
# Final views and GDS
# ============================================================================

$(ECO_OUT)/final.sum: flow_always | $(ECO_OUT)/route.odb
	@$(call content_sum,$(ECO_OUT)/route.odb,route)

$(ECO_OUT)/final.odb: $(ECO_OUT)/final.sum
	for kind in odb def v; do cp -f $(ECO_OUT)/route.$$kind $(ECO_OUT)/final.$$kind; done

$(ECO_OUT)/final.def $(ECO_OUT)/final.v: $(ECO_OUT)/final.odb ;

# KLayout finds the LEFs of a .lyt from the DEF's folder, so both lie in the
# ECO folder.
$(ECO_OUT)/klayout.lyt: flow/flow.mk | $(ECO_OUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ --lef-files $(FLOW_LEFS) --reference-dir $(ECO_OUT)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def $(ECO_OUT)/klayout.lyt
	cd $(ECO_OUT) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_TOP) \
	    -rd in_def=final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=klayout.lyt -rd out_file=final_stream.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > final_gds.log 2>&1 \
	    || { tail -20 final_gds.log; rm -f final_stream.gds; exit 1; }
	mv -f $(ECO_OUT)/final_stream.gds $@

$(ECO_OUT)/final.png: $(ECO_OUT)/final.odb flow/picture.tcl
	cd $(ECO_OUT) && PICTURE_DEF=$(abspath $(ECO_OUT))/final.def PICTURE_PNG=$(abspath $(ECO_OUT))/final.png \
	PICTURE_RESOLUTION=0.2 PICTURE_SUPPLY=$(PICTURE_SUPPLY) QT_QPA_PLATFORM=offscreen \
	$(PICTURE) $(FLOW_DIR)/picture.tcl > final_picture.log 2>&1

.PHONY: eco-layout
eco-layout: $(ECO_OUT)/final.gds $(ECO_OUT)/final.png $(ECO_OUT)/eco.png

# ============================================================================
# Floorplan check
# ============================================================================

# Utilization is defined at placement, before the clock tree, so the check
# reads revision 2 as placed: the same patch applied to release 1.0's placed
# database. The other items of the check read that view too.
ECO_PLACED := $(ECO_OUT)/placed_view

$(ECO_PLACED)/placed.sum: flow_always | $(ECO_OUT) eco/patch.tcl flow/scan_trace.tcl $(ECO_OUT)/cones.tcl $(FLOW_OUT)/place.odb
	@mkdir -p $(ECO_PLACED)
	@$(call content_sum,eco/patch.tcl flow/scan_trace.tcl $(ECO_OUT)/cones.tcl $(ECO_COMMON) $(FLOW_OUT)/place.odb,placed)

$(ECO_PLACED)/placed.def: $(ECO_PLACED)/placed.sum
	cd $(ECO_PLACED) && \
	FLOW_DIR=$(FLOW_DIR) ECO_OUT=$(abspath $(ECO_PLACED)) ECO_CONES=$(abspath $(ECO_OUT))/cones.tcl ECO_VIEW=placed \
	FLOW_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) FLOW_TREE_BUILT=0 \
	FLOW_DB=$(abspath $(FLOW_OUT))/place.odb \
	$(PNR) $(CURDIR)/eco/patch.tcl > placed.log 2>&1 \
	|| { rm -f placed.def; tail -20 placed.log; exit 1; }

$(ECO_OUT)/check_floorplan.txt: $(ECO_PLACED)/placed.def flow/check_floorplan.py
	python3 flow/check_floorplan.py --def $(ECO_PLACED)/placed.def --lef-dir $(PLATFORM_DIR)/lef \
	    --flow-dir flow > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: eco-check-floorplan
eco-check-floorplan: $(ECO_OUT)/check_floorplan.txt

# ============================================================================
# Sign-off of revision 2
# ============================================================================

# The whole sign-off of the ECO layout, then the own checks on it: the scan
# flush of the ECO netlist, the clock tree on the ECO database with the
# sign-off run's slow parasitics, the Vt mix, the four-state check of the
# patched RTL and the floorplan check of revision 2 as placed.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/emt_solver_rev2
ECO_CHECKS      := check-scan check-clock check-vt
ECO_CHECK_VARS   = CHECKS_OUT=$(ECO_OUT)/checks CHECK_DEF=$(ECO_OUT)/final.def VT_DEF=$(ECO_OUT)/final.def \
                   SCAN_NETLIST=$(ECO_OUT)/final.v CLOCK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef

.PHONY: eco-signoff eco-checks eco-xcheck
eco-signoff: eco-src eco-layout
	@status=0; \
	$(SIGNOFF) run signoff/emt_solver_rev2.toml -j 8 --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-checks: eco-src
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	exit $$status

# The release's four-state check, on the patched RTL
eco-xcheck: eco-src
	$(MAKE) --no-print-directory TB_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" SIM4_DIR=$(ECO_OUT)/sim4 xcheck

# ============================================================================
# Hand-off views of revision 2
# ============================================================================

# The release's view rules, pointed at the ECO database. The Vt report
# compares release 1.0's recovery input with the ECO database, since the ECO
# itself does no recovery. The view checks compare with the netlist and DEF
# that revision 2's sign-off read.
ECO_VIEW_VARS = VIEWS_OUT=$(ECO_OUT)/views VIEWS_DB=$(ECO_OUT)/final.odb VIEWS_GDS=$(ECO_OUT)/final.gds \
                VIEWS_VT_INPUT=$(FLOW_OUT)/vt_input.odb VIEWS_SIGNED_DEF=$(ECO_OUT)/final.def \
                VIEWS_SIGNED_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v

.PHONY: eco-views eco-views-check eco-views-check-negative
eco-views: eco-layout
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) views

eco-views-check: eco-views
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) views-check

eco-views-check-negative: eco-views
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) views-check-negative

# The new cells and rerouted nets alone, over the macros
$(ECO_OUT)/eco.png: $(ECO_OUT)/final.odb eco/picture.tcl
	cd $(ECO_OUT) && PICTURE_DEF=$(abspath $(ECO_OUT))/final.def PICTURE_PNG=$(abspath $(ECO_OUT))/eco.png \
	PICTURE_CELLS=$(abspath $(ECO_OUT))/patch_cells.txt PICTURE_NETS=$(abspath $(ECO_OUT))/patch_nets.txt \
	PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	$(PICTURE) $(CURDIR)/eco/picture.tcl > eco_picture.log 2>&1

# ============================================================================
# Testbench runs and mutants of the changed lines
# ============================================================================

include eco/sim.mk

# Port timing of revision 2's models against release 1.0's, each table read
# at a 20 ps transition and 5 fF
.PHONY: eco-models
eco-models: eco-views
	$(MAKE) --no-print-directory views
	@for corner in $(VIEWS_CORNERS); do \
	    python3 eco/compare_models.py $(VIEWS_OUT)/$(FLOW_TOP)_$$corner.lib \
	        $(ECO_OUT)/views/$(FLOW_TOP)_$$corner.lib > $(ECO_OUT)/views/models_$$corner.txt || exit 1; \
	    echo "== $$corner"; head -12 $(ECO_OUT)/views/models_$$corner.txt; \
	done
