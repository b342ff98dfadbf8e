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
	FLOW_DB=$(abspath $(4)) \
	$(PNR) $(CURDIR)/eco/$(1).tcl > $(1).log 2>&1 \
	|| { rm -f $(1).odb; tail -20 $(1).log; exit 1; }
endef

$(ECO_OUT):
	mkdir -p $@

$(eval $(call eco_stage,patch,eco/patch.tcl flow/scan_trace.tcl $(ECO_OUT)/cones.tcl,$(ECO_START),$(ECO_START)))
$(eval $(call eco_stage,route,eco/route.tcl,$(ECO_OUT)/patch.odb,$(ECO_OUT)/patch.odb))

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
eco-layout: $(ECO_OUT)/final.gds $(ECO_OUT)/final.png
