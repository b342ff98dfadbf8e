# ============================================================================
# release.mk : threshold voltage recovery and hand-off views
# ============================================================================

include tools/release_tools.mk

# ============================================================================
# Threshold voltage recovery
# ============================================================================

VT_OUT     := $(FLOW_OUT)
VT_OUT_DIR := $(abspath $(VT_OUT))

# The finished (or ECO) database. It is copied first, so that a stage rerun
# beside this one cannot change it. The recovered database is the last
# stage of the layout, so the flow's final views are taken from it.
VT_FROM ?= finish
VT_DB   ?= $(FLOW_OUT)/$(VT_FROM).odb

# A SPEF given here replaces the extraction.
VT_SPEF ?=

# Margins in ps, shares in percent of the logic cells. The setup margin
# covers the gap between the router's timing and sign-off's, which can reach
# 25 ps. On the first routed database, 10 ps would have saved only 0.3 uW more.
VT_SETUP_MARGIN ?= 25
VT_HOLD_MARGIN  ?= 0
VT_SLVT_MAX     := 35
VT_RVT_MIN      := 30
VT_SETTINGS     := setup=$(VT_SETUP_MARGIN) hold=$(VT_HOLD_MARGIN) spef=$(VT_SPEF)

$(VT_OUT)/vt.sum: flow_always | $(VT_OUT)
	@$(call content_sum,flow/vt_recover.tcl flow/release.mk $(FLOW_COMMON) $(VT_DB) $(VT_SPEF),$(VT_SETTINGS))

$(VT_OUT)/vt.odb: $(VT_OUT)/vt.sum
	cp $(VT_DB) $(VT_OUT)/vt_input.odb
	cd $(VT_OUT) && \
	FLOW_OUT=$(VT_OUT_DIR) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) \
	FLOW_DB=$(VT_OUT_DIR)/vt_input.odb FLOW_TREE_BUILT=1 $(if $(VT_SPEF),VT_SPEF=$(abspath $(VT_SPEF))) \
	VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	VT_SLVT_MAX=$(VT_SLVT_MAX) VT_RVT_MIN=$(VT_RVT_MIN) \
	$(RELEASE_PNR) $(FLOW_DIR)/vt_recover.tcl > vt.log 2>&1 \
	|| { rm -f vt.odb; tail -20 vt.log; exit 1; }
	cat $(VT_OUT)/vt.rpt

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_OUT     := $(BUILD)/views
VIEWS_OUT_DIR := $(abspath $(VIEWS_OUT))
VIEWS_DB      ?= $(FLOW_OUT)/final.odb
VIEWS_MODES   := func shift

# The GDS must be streamed from the same database, since a change of flavour
# changes the threshold layers and nothing else.
VIEWS_GDS     ?= $(wildcard $(FLOW_OUT)/final.gds)

$(VIEWS_OUT)/views.sum: flow_always | $(VIEWS_OUT)
	@$(call content_sum,flow/views.tcl flow/release.mk $(VIEWS_MODES:%=constraints/%.sdc) $(VIEWS_DB) $(VIEWS_GDS),)

# The timing models are written from the functional SDC without its driving
# cells, each corner in a session of its own.
$(VIEWS_OUT)/$(FLOW_TOP).lef: $(VIEWS_OUT)/views.sum
	cp $(VIEWS_DB) $(VIEWS_OUT)/input.odb
	cp $(VIEWS_MODES:%=constraints/%.sdc) $(VIEWS_OUT)/
	sed '/^ *set_driving_cell/d' constraints/func.sdc > $(VIEWS_OUT)/func_model.sdc
	for corner in ss ff; do \
	    cd $(VIEWS_OUT_DIR) && \
	    VIEWS_OUT=$(VIEWS_OUT_DIR) VIEWS_DB=$(VIEWS_OUT_DIR)/input.odb VIEWS_SDC=$(VIEWS_OUT_DIR)/func_model.sdc \
	    VIEWS_CORNER=$$corner FLOW_TOP=$(FLOW_TOP) \
	    $(RELEASE_PNR) $(FLOW_DIR)/views.tcl > views_$$corner.log 2>&1 \
	    || { rm -f $(FLOW_TOP).lef; tail -20 views_$$corner.log; exit 1; }; \
	done
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_OUT)/$(FLOW_TOP).gds,@echo "views: no final GDS yet, none copied")
	ls -l $(VIEWS_OUT)

$(VIEWS_OUT):
	mkdir -p $@

.PHONY: vt views
vt:    $(VT_OUT)/vt.odb
views: $(VIEWS_OUT)/$(FLOW_TOP).lef
