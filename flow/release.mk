# ============================================================================
# release.mk : threshold voltage recovery
# ============================================================================

include tools/release_tools.mk

# ============================================================================
# Threshold voltage recovery
# ============================================================================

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
VT_SETTINGS      = setup=$(VT_SETUP_MARGIN) hold=$(VT_HOLD_MARGIN) spef=$(VT_SPEF)$(FLOW_SIGNOFF_SETTINGS)

$(FLOW_OUT)/vt.sum: flow_always | $(FLOW_OUT) $(VT_DB)
	@$(call content_sum,flow/vt_recover.tcl flow/release.mk $(FLOW_COMMON) $(VT_DB) $(VT_SPEF) $(FLOW_SIGNOFF_INPUTS),$(VT_SETTINGS))

$(FLOW_OUT)/vt.odb: $(FLOW_OUT)/vt.sum
	cp $(VT_DB) $(FLOW_OUT)/vt_input.odb
	cd $(FLOW_OUT) && \
	FLOW_OUT=$(FLOW_OUT_DIR) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT) \
	FLOW_DB=$(FLOW_OUT_DIR)/vt_input.odb FLOW_TREE_BUILT=1 $(if $(VT_SPEF),VT_SPEF=$(abspath $(VT_SPEF))) \
	VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	VT_SLVT_MAX=$(VT_SLVT_MAX) VT_RVT_MIN=$(VT_RVT_MIN) $(FLOW_SIGNOFF_ENV) \
	$(RELEASE_PNR) $(FLOW_DIR)/vt_recover.tcl > vt.log 2>&1 \
	|| { rm -f vt.odb; tail -20 vt.log; exit 1; }
	cat $(FLOW_OUT)/vt.rpt

.PHONY: vt
vt: $(FLOW_OUT)/vt.odb
