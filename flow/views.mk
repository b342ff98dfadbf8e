# ============================================================================
# views.mk : hand-off views of the final layout
# ============================================================================

VIEWS_OUT      := $(BUILD)/views
VIEWS_OUT_DIR  := $(abspath $(VIEWS_OUT))
VIEWS_DB       ?= $(FLOW_OUT)/final.odb
VIEWS_GDS      ?= $(FLOW_OUT)/final.gds
VIEWS_VT_INPUT ?= $(FLOW_OUT)/vt_input.odb
VIEWS_CORNERS  := ss ff
VIEWS_MODES    := func shift
VIEWS_TOP       = $(VIEWS_OUT)/$(FLOW_TOP)

# The Vt stage keeps its input beside the recovered database.
$(FLOW_OUT)/vt_input.odb: $(FLOW_OUT)/vt.odb ;

# step, corner, log name, results removed on a failure, further settings
views_session = cd $(VIEWS_OUT_DIR) && \
	VIEWS_OUT=$(VIEWS_OUT_DIR) FLOW_TOP=$(FLOW_TOP) VIEWS_STEP=$(1) VIEWS_CORNER=$(2) \
	FLOW_DIR=$(FLOW_DIR) FLOW_SIGNOFF_EXTRACTION=$(FLOW_SIGNOFF_EXTRACTION) \
	VIEWS_SDC=$(VIEWS_OUT_DIR)/func_model.sdc $(5) \
	$(RELEASE_PNR) $(FLOW_DIR)/views.tcl > $(3).log 2>&1 \
	|| { rm -f $(4); tail -20 $(3).log; exit 1; }

# A copy keeps its date while its source's content stays the same.
views_copy = @cmp -s $< $@ || cp -v $< $@

# ----------------------------------------------------------------------------
# Database, GDS and constraints
# ----------------------------------------------------------------------------

# Every session reads the copy, so that a flow stage rerun beside the views
# cannot change their database halfway.
$(VIEWS_TOP).odb: $(VIEWS_DB) | $(VIEWS_OUT)
	$(views_copy)

$(VIEWS_TOP).gds: $(VIEWS_GDS) | $(VIEWS_OUT)
	$(views_copy)

# A speed grade names its own functional constraints.
VIEWS_FUNC_SDC  ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc

$(VIEWS_OUT)/func.sdc: $(VIEWS_FUNC_SDC) | $(VIEWS_OUT)
	$(views_copy)

$(VIEWS_OUT)/shift.sdc: $(VIEWS_SHIFT_SDC) | $(VIEWS_OUT)
	$(views_copy)

# The timing models are written without the driving cells, since
# write_timing_model would count the clock port's driver into every arc.
$(VIEWS_OUT)/func_model.sdc: $(VIEWS_FUNC_SDC) | $(VIEWS_OUT)
	@sed '/^ *set_driving_cell/d' $< > $@.new
	@! grep -q set_driving_cell $@.new || { rm -f $@.new; echo "views: a driving cell is left in $@"; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv -vf $@.new $@

# ----------------------------------------------------------------------------
# DEF, abstract and netlist
# ----------------------------------------------------------------------------

$(VIEWS_OUT)/layout.sum: flow_always $(VIEWS_TOP).odb
	@$(call content_sum,flow/views.tcl flow/kit_views.tcl $(VIEWS_TOP).odb,$(RELEASE_PNR))

$(VIEWS_TOP).lef: $(VIEWS_OUT)/layout.sum
	$(call views_session,layout,ss,layout,$(FLOW_TOP).lef $(FLOW_TOP).def $(FLOW_TOP).v,VIEWS_DB=$(VIEWS_OUT_DIR)/$(FLOW_TOP).odb)

$(VIEWS_TOP).def $(VIEWS_TOP).v: $(VIEWS_TOP).lef ;

# ----------------------------------------------------------------------------
# Timing models and parasitics, one session a corner
# ----------------------------------------------------------------------------

$(VIEWS_OUT)/corner_%.sum: flow_always $(VIEWS_TOP).odb $(VIEWS_OUT)/func_model.sdc
	@$(call content_sum,flow/views.tcl flow/kit_views.tcl $(VIEWS_TOP).odb $(VIEWS_OUT)/func_model.sdc \
	    $(if $(filter 1,$(FLOW_SIGNOFF_EXTRACTION)),flow/extract.tcl),$* $(RELEASE_PNR)$(FLOW_SIGNOFF_SETTINGS))

$(VIEWS_TOP)_%.lib: $(VIEWS_OUT)/corner_%.sum
	$(call views_session,corner,$*,corner_$*,$(FLOW_TOP)_$*.lib $(FLOW_TOP)_$*.spef,VIEWS_DB=$(VIEWS_OUT_DIR)/$(FLOW_TOP).odb)

$(VIEWS_TOP)_%.spef: $(VIEWS_TOP)_%.lib ;

.SECONDARY: $(VIEWS_CORNERS:%=$(VIEWS_OUT)/corner_%.sum)

# ----------------------------------------------------------------------------
# Vt report
# ----------------------------------------------------------------------------

# The recovery's input is measured in a session of its own, and the session
# of the final database writes the report from both.
$(VIEWS_OUT)/vt_input.sum: flow_always $(VIEWS_OUT)/func_model.sdc | $(VIEWS_VT_INPUT) $(VIEWS_OUT)
	@$(call content_sum,flow/views.tcl flow/kit_views.tcl $(VIEWS_VT_INPUT) $(VIEWS_OUT)/func_model.sdc,$(RELEASE_PNR))

$(VIEWS_OUT)/vt_input.txt: $(VIEWS_OUT)/vt_input.sum
	$(call views_session,vt,tt,vt_input,vt_input.txt,VIEWS_DB=$(abspath $(VIEWS_VT_INPUT)) VIEWS_VT_FIGURES=vt_input.txt)

$(VIEWS_OUT)/vt_report.sum: flow_always $(VIEWS_TOP).odb $(VIEWS_OUT)/vt_input.txt
	@$(call content_sum,flow/views.tcl flow/kit_views.tcl $(VIEWS_TOP).odb $(VIEWS_OUT)/vt_input.txt $(VIEWS_OUT)/func_model.sdc,$(RELEASE_PNR))

$(VIEWS_OUT)/vt.rpt: $(VIEWS_OUT)/vt_report.sum
	$(call views_session,vt,tt,vt_report,vt.rpt vt_final.txt,VIEWS_DB=$(VIEWS_OUT_DIR)/$(FLOW_TOP).odb \
	    VIEWS_VT_FIGURES=vt_final.txt VIEWS_VT_BEFORE=vt_input.txt VIEWS_VT_INPUT=$(abspath $(VIEWS_VT_INPUT)))
	cat $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

VIEWS_RESULTS := $(addprefix $(VIEWS_TOP),.odb .def .gds .lef .v) \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).lib $(VIEWS_TOP)_$(corner).spef) \
                 $(VIEWS_MODES:%=$(VIEWS_OUT)/%.sdc) $(VIEWS_OUT)/vt.rpt

$(VIEWS_OUT):
	mkdir -p $@

.PHONY: views
views: $(VIEWS_RESULTS)
	@ls -l $(VIEWS_RESULTS)

include checks/views/views.mk
