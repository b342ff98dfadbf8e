# ============================================================================
# flow.mk : layout stages, each redone when its inputs change
# ============================================================================

# The outline height is given in rows of 0.27 um. It was re-derived from the
# first placement for 54% (cells, taps and macros over the core) and grows
# only in y.
FLOW_ROWS    ?= 890
FLOW_DENSITY ?= 0.60
FLOW_OUT     := $(BUILD)/flow
FLOW_TOP     := emt_solver
FLOW_SDC     := constraints/func.sdc

FLOW_OUT_DIR := $(abspath $(FLOW_OUT))

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR     := $(CURDIR)/flow

# A stamp whose date moves only when the content of its inputs moves, so that
# a stage reruns on a real change and not on a touched file.
content_sum = { sha256sum $(1) && echo '$(2)'; } > $@.new \
              && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

FLOW_NETLIST ?= $(FLOW_OUT)/synth.v
FLOW_COMMON  := flow/setup.tcl flow/supply.tcl $(FLOW_SDC) flow/flow.mk

# ============================================================================
# Stages
# ============================================================================

# stage name, its own scripts, the stage or netlist it starts from, and the
# settings that count as inputs beside the files
define flow_stage
$(FLOW_OUT)/$(1).sum: flow_always | $(FLOW_OUT) $(3)
	@$$(call content_sum,$(2) $(FLOW_COMMON) $(3),$(4))

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sum
	cd $(FLOW_OUT) && \
	FLOW_OUT=$(FLOW_OUT_DIR) FLOW_TOP=$(FLOW_TOP) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_ROWS=$(FLOW_ROWS) FLOW_DENSITY=$(FLOW_DENSITY) \
	FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" \
	$(if $(filter %.odb,$(3)),FLOW_DB=$(abspath $(3))) \
	$(PNR) $(FLOW_DIR)/$(1).tcl > $(1).log 2>&1 \
	|| { rm -f $(1).odb; tail -20 $(1).log; exit 1; }
endef

$(eval $(call flow_stage,floorplan,flow/floorplan.tcl,$(FLOW_NETLIST),rows=$(FLOW_ROWS)))
$(eval $(call flow_stage,pdn,flow/pdn.tcl,$(FLOW_OUT)/floorplan.odb,))
$(eval $(call flow_stage,scan_swap,flow/scan_swap.tcl flow/scan_trace.tcl,$(FLOW_OUT)/pdn.odb,))
$(eval $(call flow_stage,place,flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl,$(FLOW_OUT)/scan_swap.odb,density=$(FLOW_DENSITY)))
$(eval $(call flow_stage,cts,flow/cts.tcl flow/scan_trace.tcl,$(FLOW_OUT)/place.odb,options=$(PNR_CTS_OPTIONS)))

# Timing from a fresh read of a saved stage, as a later session sees it.
$(FLOW_OUT)/place_timing.rpt: TREE_BUILT = 0
$(FLOW_OUT)/cts_timing.rpt:   TREE_BUILT = 1
$(FLOW_OUT)/%_timing.rpt: $(FLOW_OUT)/%.odb flow/report_timing.tcl
	cd $(FLOW_OUT) && \
	FLOW_OUT=$(FLOW_OUT_DIR) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_DB=$(FLOW_OUT_DIR)/$*.odb FLOW_STAGE=$* \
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

.PHONY: flow_always floorplan pdn scan_swap place cts flow check_floorplan
flow_always:

floorplan: $(FLOW_OUT)/floorplan.odb
pdn:       $(FLOW_OUT)/pdn.odb
scan_swap: $(FLOW_OUT)/scan_swap.odb
place:     $(FLOW_OUT)/place.odb $(FLOW_OUT)/place_timing.rpt $(FLOW_OUT)/place_units.rpt
cts:       $(FLOW_OUT)/cts.odb $(FLOW_OUT)/cts_timing.rpt
check_floorplan: $(FLOW_OUT)/check_floorplan.txt
flow:      place check_floorplan $(FLOW_OUT)/place.png
