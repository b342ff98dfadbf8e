# ============================================================================
# flow.mk : layout stages, each redone when its inputs change
# ============================================================================

# The outline height is given in rows of 0.27 um, for 54% of the core under
# the frozen netlist's cells, taps and macros. It grows only in y.
FLOW_ROWS    ?= 910
FLOW_DENSITY ?= 0.60

# A floorplan DEF whose pins are copied, for a speed grade that keeps the
# released block edge; without one the pins are placed.
FLOW_PIN_DEF ?=

# Clock gates on the memory clock pins, kept by the clock tree, and spare
# cells in the placement, both for a base that has them (1 on, else off)
FLOW_MEMORY_GATES ?=
FLOW_SPARES       ?=

# Hold margin in ps of the repair on the routed database, which covers the
# gap to sign-off's extraction (about 0.5 ps on release 1.0)
FLOW_ECO_HOLD_MARGIN ?= 10

# Hold repairs that may also use the kit's delay cells (1 on, else off),
# which give a hold end its delay in less area than buffers
FLOW_HOLD_DELAY_CELLS ?=

# Timing as sign-off does it, for a base that uses it (1 on, else off): the
# ECO and Vt stages count input delays from the register at each corner's
# mean arrival on the extracted tree, and take sign-off's extraction in
# place of the router's. A file of wire and via values measured against
# that extraction replaces the kit's estimates in every stage
# (FLOW_WIRE_RC). Each is an input of the stages that it changes.
FLOW_HOLD_PORT_REFERENCE ?=
FLOW_SIGNOFF_EXTRACTION  ?=
FLOW_WIRE_RC             ?=

# Setup repair on global routes that changes the cells of failing paths
# alone, for a base whose cell area is bounded (1 on, else off)
FLOW_ROUTE_FEW_CELLS ?=

FLOW_OUT     := $(BUILD)/flow
FLOW_TOP     := emt_solver
FLOW_SDC     := constraints/func.sdc
FLOW_SHIFT   := constraints/shift.sdc

FLOW_OUT_DIR := $(abspath $(FLOW_OUT))

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR     := $(CURDIR)/flow

# A stamp whose date moves only when the content of its inputs moves, so that
# a stage reruns on a real change and not on a touched file. Each make writes
# its own scratch copy, so that makes running side by side can share stamps.
content_sum = { sha256sum $(1) && echo '$(2)'; } > $@.$$$$ \
              && { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

FLOW_NETLIST ?= $(FLOW_OUT)/synth.v
FLOW_COMMON  := flow/setup.tcl flow/kit_views.tcl flow/supply.tcl $(FLOW_SDC) $(FLOW_SHIFT) flow/flow.mk $(FLOW_WIRE_RC)

# The settings and scripts of sign-off's timing in the stages after routing
FLOW_SIGNOFF_INPUTS   = $(if $(filter 1,$(FLOW_HOLD_PORT_REFERENCE)),flow/port_reference.tcl) \
                        $(if $(filter 1,$(FLOW_SIGNOFF_EXTRACTION)),flow/extract.tcl)
FLOW_SIGNOFF_SETTINGS = $(if $(FLOW_HOLD_PORT_REFERENCE), reference=$(FLOW_HOLD_PORT_REFERENCE))$(if $(FLOW_SIGNOFF_EXTRACTION), extraction=$(FLOW_SIGNOFF_EXTRACTION))
FLOW_SIGNOFF_ENV      = FLOW_HOLD_PORT_REFERENCE=$(FLOW_HOLD_PORT_REFERENCE) FLOW_SIGNOFF_EXTRACTION=$(FLOW_SIGNOFF_EXTRACTION) \
                        FLOW_WIRE_RC=$(if $(FLOW_WIRE_RC),$(abspath $(FLOW_WIRE_RC)))

# ============================================================================
# Stages
# ============================================================================

# Stages that start behind the clock tree read the constraints with
# propagated clocks and port budgets at the mean arrival.
FLOW_BUILT_STAGES := route finish eco

# stage name, its own scripts, the stage or netlist it starts from, and the
# settings that count as inputs beside the files
define flow_stage
$(FLOW_OUT)/$(1).sum: flow_always | $(FLOW_OUT) $(3)
	@$$(call content_sum,$(2) $(FLOW_COMMON) $(3),$(4))

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sum
	cd $(FLOW_OUT) && \
	FLOW_OUT=$(FLOW_OUT_DIR) FLOW_TOP=$(FLOW_TOP) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_ROWS=$(FLOW_ROWS) FLOW_DENSITY=$(FLOW_DENSITY) \
	FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" FLOW_TREE_BUILT=$(if $(filter $(FLOW_BUILT_STAGES),$(1)),1,0) \
	FLOW_ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) FLOW_ECO_HOLD_OPTIONS="$(PNR_ECO_HOLD_OPTIONS)" \
	FLOW_ROUTE_SETUP_OPTIONS="$(PNR_ROUTE_SETUP_OPTIONS)" FLOW_HOLD_DELAY_CELLS=$(FLOW_HOLD_DELAY_CELLS) \
	FLOW_PIN_DEF=$(if $(FLOW_PIN_DEF),$(abspath $(FLOW_PIN_DEF))) \
	FLOW_ECO_PARASITICS=$(if $(FLOW_ECO_PARASITICS),$(abspath $(FLOW_ECO_PARASITICS))) \
	FLOW_MEMORY_GATES=$(FLOW_MEMORY_GATES) FLOW_SPARES=$(FLOW_SPARES) $(FLOW_SIGNOFF_ENV) \
	$(if $(filter %.odb,$(3)),FLOW_DB=$(abspath $(3))) \
	$(PNR) $(FLOW_DIR)/$(1).tcl > $(1).log 2>&1 \
	|| { rm -f $(1).odb; tail -20 $(1).log; exit 1; }
endef

$(eval $(call flow_stage,floorplan,flow/floorplan.tcl $(FLOW_PIN_DEF),$(FLOW_NETLIST),rows=$(FLOW_ROWS)))
$(eval $(call flow_stage,pdn,flow/pdn.tcl,$(FLOW_OUT)/floorplan.odb,))
$(eval $(call flow_stage,scan_swap,flow/scan_swap.tcl flow/scan_trace.tcl,$(FLOW_OUT)/pdn.odb,))
$(eval $(call flow_stage,place,flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl $(if $(FLOW_SPARES),flow/spares.tcl),$(FLOW_OUT)/scan_swap.odb,density=$(FLOW_DENSITY)$(if $(FLOW_SPARES), spares=$(FLOW_SPARES))))
$(eval $(call flow_stage,cts,flow/cts.tcl flow/scan_trace.tcl,$(FLOW_OUT)/place.odb,options=$(PNR_CTS_OPTIONS)$(if $(FLOW_MEMORY_GATES), gates=$(FLOW_MEMORY_GATES))$(if $(FLOW_HOLD_DELAY_CELLS), delay_cells=$(FLOW_HOLD_DELAY_CELLS))))
$(eval $(call flow_stage,route,flow/route.tcl,$(FLOW_OUT)/cts.odb,$(PNR_ROUTE_SETUP_OPTIONS)$(if $(FLOW_HOLD_DELAY_CELLS), delay_cells=$(FLOW_HOLD_DELAY_CELLS))))
$(eval $(call flow_stage,finish,flow/finish.tcl,$(FLOW_OUT)/route.odb,))

# The ECO repairs the finished layout on the parasitics of a sign-off run
# (its parasitics folder, with SS.spef and FF.spef), or on its own
# extraction where none is named.
FLOW_ECO_PARASITICS ?=
FLOW_ECO_SPEF        = $(if $(FLOW_ECO_PARASITICS),$(FLOW_ECO_PARASITICS)/SS.spef $(FLOW_ECO_PARASITICS)/FF.spef)
$(eval $(call flow_stage,eco,flow/eco.tcl $(FLOW_ECO_SPEF) $(FLOW_SIGNOFF_INPUTS),$(FLOW_OUT)/finish.odb,hold=$(FLOW_ECO_HOLD_MARGIN) $(PNR_ECO_HOLD_OPTIONS)$(FLOW_SIGNOFF_SETTINGS)$(if $(FLOW_HOLD_DELAY_CELLS), delay_cells=$(FLOW_HOLD_DELAY_CELLS))))

# ============================================================================
# Final views and GDS
# ============================================================================

# The last stage's database, DEF and netlist are the final ones.
FLOW_LAST ?= finish

$(FLOW_OUT)/final.sum: flow_always | $(FLOW_OUT)/$(FLOW_LAST).odb
	@$(call content_sum,$(FLOW_OUT)/$(FLOW_LAST).odb,$(FLOW_LAST))

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.sum
	for kind in odb def v; do cp -f $(FLOW_OUT)/$(FLOW_LAST).$$kind $(FLOW_OUT)/final.$$kind; done

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb ;

# KLayout finds the LEFs of a .lyt from the DEF's folder, so both lie in the
# build folder; streamed from elsewhere the GDS would lose its vias.
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64, \
              $(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/klayout.lyt: flow/flow.mk | $(FLOW_OUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_OUT)

# The memories come as abstracts with no layout, so their cells stay empty.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def $(FLOW_OUT)/klayout.lyt
	cd $(FLOW_OUT) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_TOP) \
	    -rd in_def=final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=klayout.lyt -rd out_file=final_stream.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > final_gds.log 2>&1 \
	    || { tail -20 final_gds.log; rm -f final_stream.gds; exit 1; }
	mv -f $(FLOW_OUT)/final_stream.gds $@

# Timing from a fresh read of a saved stage, as a later session sees it.
$(FLOW_OUT)/place_timing.rpt: TREE_BUILT = 0
$(FLOW_OUT)/cts_timing.rpt:   TREE_BUILT = 1
$(FLOW_OUT)/%_timing.rpt: $(FLOW_OUT)/%.odb flow/report_timing.tcl
	cd $(FLOW_OUT) && \
	FLOW_OUT=$(FLOW_OUT_DIR) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) \
	FLOW_DB=$(FLOW_OUT_DIR)/$*.odb FLOW_STAGE=$* \
	FLOW_TREE_BUILT=$(TREE_BUILT) $(PNR) $(FLOW_DIR)/report_timing.tcl > $*_timing.log 2>&1 \
	|| { rm -f $@; tail -20 $*_timing.log; exit 1; }
	cat $@

$(FLOW_OUT)/place_units.rpt: $(FLOW_OUT)/place.odb flow/unit_cells.py
	python3 flow/unit_cells.py $(FLOW_OUT)/place.v > $@.new && mv $@.new $@

# ============================================================================
# Checks and pictures
# ============================================================================

$(FLOW_OUT)/check_floorplan.txt: $(FLOW_OUT)/place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py --def $(FLOW_OUT)/place.def --lef-dir $(PLATFORM_DIR)/lef \
	    --flow-dir flow > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.odb flow/picture.tcl
	cd $(FLOW_OUT) && PICTURE_DEF=$(FLOW_OUT_DIR)/$*.def PICTURE_PNG=$(FLOW_OUT_DIR)/$*.png \
	PICTURE_RESOLUTION=0.2 PICTURE_SUPPLY=$(PICTURE_SUPPLY) QT_QPA_PLATFORM=offscreen \
	$(PICTURE) $(FLOW_DIR)/picture.tcl > $*_picture.log 2>&1

PICTURE         ?= openroad -no_splash -exit
PICTURE_SUPPLY  ?= off

$(FLOW_OUT):
	mkdir -p $@

.PHONY: flow_always floorplan pdn scan_swap place cts route finish eco layout signoff flow check_floorplan
flow_always:

floorplan: $(FLOW_OUT)/floorplan.odb
pdn:       $(FLOW_OUT)/pdn.odb
scan_swap: $(FLOW_OUT)/scan_swap.odb
place:     $(FLOW_OUT)/place.odb $(FLOW_OUT)/place_timing.rpt $(FLOW_OUT)/place_units.rpt
cts:       $(FLOW_OUT)/cts.odb $(FLOW_OUT)/cts_timing.rpt
route:     $(FLOW_OUT)/route.odb
finish:    $(FLOW_OUT)/finish.odb
eco:       $(FLOW_OUT)/eco.odb
layout:    $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png
check_floorplan: $(FLOW_OUT)/check_floorplan.txt
flow:      place check_floorplan $(FLOW_OUT)/place.png

# ============================================================================
# Sign-off
# ============================================================================

# Every result is rebuilt as far as the GDS, then the whole sign-off and the
# project's own checks run. SIGNOFF_FLAGS=--record writes the run's figures
# to runs/signoff.csv. Each of them runs even when an earlier one fails.
# The own checks read the final layout, the clock check the sign-off run's
# slow parasitics, and the floorplan check the placed layout.
SIGNOFF_OUT    := $(BUILD)/signoff/emt_solver
SIGNOFF_FLAGS  ?=
SIGNOFF_CHECKS := check-scan check-clock check-vt xcheck check_floorplan
SIGNOFF_LAYOUT := CHECK_DEF=$(FLOW_OUT)/final.def VT_DEF=$(FLOW_OUT)/final.def \
                  SCAN_NETLIST=$(FLOW_OUT)/final.v CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef

signoff: layout
	@status=0; \
	$(SIGNOFF) run signoff/emt_solver.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	if [ -f checks/checks.mk ]; then \
	    $(MAKE) --no-print-directory $(if $(filter checks/checks.mk,$(MAKEFILE_LIST)),,-f Makefile -f checks/checks.mk) \
	        -k $(SIGNOFF_LAYOUT) $(SIGNOFF_CHECKS) || status=1; \
	else \
	    echo "checks/checks.mk is missing, so the own checks did not run"; status=1; \
	fi; \
	exit $$status

# ============================================================================
# Timing exceptions
# ============================================================================

# Endpoints covered by each timing exception on the final layout
EXCEPTIONS_OUT ?= $(BUILD)/exceptions
EXCEPTIONS_DEF ?= $(FLOW_OUT)/final.def
EXCEPTIONS_STA ?= openroad -no_splash -threads 2 -exit

$(EXCEPTIONS_OUT)/exceptions.tsv: $(EXCEPTIONS_DEF) $(FLOW_SDC) $(FLOW_SHIFT) flow/exception_paths.tcl flow/kit_views.tcl
	mkdir -p $(EXCEPTIONS_OUT)
	EXCEPTIONS_DEF=$(abspath $(EXCEPTIONS_DEF)) EXCEPTIONS_OUT=$(abspath $(EXCEPTIONS_OUT)) \
	EXCEPTIONS_MODES="func $(FLOW_SDC) shift $(FLOW_SHIFT)" \
	$(EXCEPTIONS_STA) flow/exception_paths.tcl > $(EXCEPTIONS_OUT)/exception_paths.log 2>&1 \
	|| { rm -f $@; tail -20 $(EXCEPTIONS_OUT)/exception_paths.log; exit 1; }

exceptions: $(EXCEPTIONS_OUT)/exceptions.tsv
.PHONY: exceptions
