# ============================================================================
# views.mk : checks of the hand-off views
# ============================================================================

VIEWS_CHECK          := $(VIEWS_OUT)/check
VIEWS_CHECK_DIR      := $(abspath $(VIEWS_CHECK))
VIEWS_CHECK_TIMEOUT  ?= 1800
# Sign-off writes its own netlist from the final DEF, and its equivalence
# proof and gate simulation run on that one.
VIEWS_SIGNED_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
VIEWS_SIGNED_DEF     ?= $(FLOW_OUT)/final.def
VIEWS_CHECKS         := views-check-lef views-check-model views-check-netlist views-check-reads

# The models must give the block's own slack within 5 ps. On run 17 they
# agreed within 0.7 ps, the rest being the tables' interpolation at the 5 fF
# load. A dropped derate (37 ps on clk to vout at SS), a clock driver counted
# into the arcs (about 25 ps) or a model of the other corner all lie well
# beyond it.
VIEWS_MODEL_TOLERANCE := 5

$(VIEWS_CHECK):
	mkdir -p $@

# ============================================================================
# Checks
# ============================================================================

# abstract, DEF
views_lef = python3 checks/views/pins.py compare --lef $(1) --def $(2) --top $(FLOW_TOP)

# netlist view, signed-off netlist, DEF
views_netlist = python3 checks/views/netlist.py --view $(1) --reference $(2) --def $(3) --top $(FLOW_TOP)

# corner, model, log name
views_model = CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_LIB=$(abspath $(2)) CHECK_NETLIST=$(abspath $(VIEWS_TOP).v) \
	CHECK_SDC=$(abspath $(VIEWS_OUT)/func_model.sdc) CHECK_FIGURES=$(VIEWS_CHECK_DIR)/block_$(1).txt \
	CHECK_TOLERANCE_PS=$(VIEWS_MODEL_TOLERANCE) FLOW_TOP=$(FLOW_TOP) \
	timeout $(VIEWS_CHECK_TIMEOUT) $(RELEASE_STA) checks/views/model_paths.tcl > $(VIEWS_CHECK)/$(3).log 2>&1; \
	status=$$?; grep -A8 '^path ' $(VIEWS_CHECK)/$(3).log || tail -5 $(VIEWS_CHECK)/$(3).log; \
	grep -q '^views-check model.*: PASS' $(VIEWS_CHECK)/$(3).log && test $$status -eq 0

# side, corner, view, tool, tool's error lines, log name
views_read = CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_VIEW=$(abspath $(3)) FLOW_TOP=$(FLOW_TOP) \
	timeout $(VIEWS_CHECK_TIMEOUT) $(4) checks/views/reads.tcl > $(VIEWS_CHECK)/$(6).log 2>&1; \
	status=$$?; grep -E '^(model|abstract) |views-check' $(VIEWS_CHECK)/$(6).log; \
	if grep -E '$(5)' $(VIEWS_CHECK)/$(6).log | grep -v '^views-check'; then status=1; fi; \
	grep -q '^views-check reads .*: read$$' $(VIEWS_CHECK)/$(6).log && test $$status -eq 0

.PHONY: views-check views-check-negative $(VIEWS_CHECKS)

views-check-lef: $(VIEWS_TOP).lef | $(VIEWS_CHECK)
	@$(call views_lef,$(VIEWS_TOP).lef,$(VIEWS_SIGNED_DEF))

views-check-netlist: $(VIEWS_TOP).v | $(VIEWS_CHECK)
	@$(call views_netlist,$(VIEWS_TOP).v,$(VIEWS_SIGNED_NETLIST),$(VIEWS_SIGNED_DEF))

# The block's own timing: the routed database with its SPEF at the corner.
$(VIEWS_CHECK)/block_%.txt: $(VIEWS_TOP).odb $(VIEWS_TOP)_%.spef $(VIEWS_OUT)/func_model.sdc \
                            checks/views/model_paths.tcl flow/kit_views.tcl | $(VIEWS_CHECK)
	CHECK_SIDE=block CHECK_CORNER=$* CHECK_DB=$(abspath $(VIEWS_TOP).odb) CHECK_SPEF=$(abspath $(VIEWS_TOP)_$*.spef) \
	CHECK_SDC=$(abspath $(VIEWS_OUT)/func_model.sdc) CHECK_FIGURES=$(abspath $@).new CHECK_TOLERANCE_PS=$(VIEWS_MODEL_TOLERANCE) \
	timeout $(VIEWS_CHECK_TIMEOUT) $(RELEASE_PNR) checks/views/model_paths.tcl > $(VIEWS_CHECK)/block_$*.log 2>&1 \
	|| { rm -f $@.new; tail -20 $(VIEWS_CHECK)/block_$*.log; exit 1; }
	mv -f $@.new $@

views-check-model: $(VIEWS_CORNERS:%=$(VIEWS_CHECK)/block_%.txt) $(VIEWS_CORNERS:%=$(VIEWS_TOP)_%.lib) $(VIEWS_TOP).v
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	    { $(call views_model,$$corner,$(VIEWS_TOP)_$$corner.lib,model_$$corner); } || failed=1; \
	done; \
	exit $$failed

views-check-reads: $(VIEWS_CORNERS:%=$(VIEWS_TOP)_%.lib) $(VIEWS_TOP).lef | $(VIEWS_CHECK)
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	    { $(call views_read,model,$$corner,$(VIEWS_TOP)_$$corner.lib,$(RELEASE_STA),$(RELEASE_STA_ERRORS),read_$$corner); } \
	    || failed=1; \
	done; \
	{ $(call views_read,abstract,ss,$(VIEWS_TOP).lef,$(RELEASE_PNR),$(RELEASE_PNR_ERRORS),read_abstract); } || failed=1; \
	exit $$failed

# Each check runs even when an earlier one fails, and the last line counts
# them.
views-check: views
	@passed=0; failed=0; \
	for check in $(VIEWS_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "$$check: FAILED"; \
	    fi; \
	done; \
	echo "views-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Negative tests
# ============================================================================

# Every check runs once on a damaged copy and must fail on it: a pin moved
# to another layer, the fast model offered as the slow one, one pin of a
# cell moved to a new net, and a model and an abstract cut short.
VIEWS_NEGATIVE := $(VIEWS_CHECK)/negative

views-check-negative: $(VIEWS_CHECK)/block_ss.txt $(VIEWS_TOP)_ff.lib $(VIEWS_TOP).lef $(VIEWS_TOP).v
	@mkdir -p $(VIEWS_NEGATIVE)
	@awk '!done && /^ *PIN / { pin = $$2 } \
	      !done && pin != "" && /LAYER M[0-9]/ { sub(/LAYER M[0-9]+/, "LAYER M9"); done = 1; print pin > "/dev/stderr" } \
	      { print }' $(VIEWS_TOP).lef 2> $(VIEWS_NEGATIVE)/layer.txt > $(VIEWS_NEGATIVE)/layer.lef
	@sed '0,/ (\(\.[A-Z][A-Za-z0-9]*\)([^)]*)/s// (\1(views_negative_net)/' $(VIEWS_TOP).v > $(VIEWS_NEGATIVE)/pin.v
	@head -c $$(( $$(stat -c %s $(VIEWS_TOP)_ss.lib) / 2 )) $(VIEWS_TOP)_ss.lib > $(VIEWS_NEGATIVE)/short.lib
	@head -n $$(( $$(wc -l < $(VIEWS_TOP).lef) / 2 )) $(VIEWS_TOP).lef > $(VIEWS_NEGATIVE)/short.lef
	@for copy in layer.lef pin.v; do \
	     ! cmp -s $(VIEWS_NEGATIVE)/$$copy $(VIEWS_OUT)/$(FLOW_TOP).$${copy#*.} \
	     || { echo "views-check-negative: $$copy could not be damaged"; exit 2; }; \
	 done
	@expected=0; seen=0; \
	 expect_failure() { \
	     expected=$$((expected + 1)); \
	     if [ $$1 -eq $$2 ]; then seen=$$((seen + 1)); echo "$$3: failed on the damaged copy, as it must"; \
	     else echo "$$3: exit $$1 on the damaged copy, where $$2 was expected"; fi; \
	 }; \
	 echo "=== views-check-lef, $$(cat $(VIEWS_NEGATIVE)/layer.txt) moved to M9"; \
	 $(call views_lef,$(VIEWS_NEGATIVE)/layer.lef,$(VIEWS_SIGNED_DEF)) > $(VIEWS_NEGATIVE)/lef.log; \
	 expect_failure $$? 1 lef; tail -3 $(VIEWS_NEGATIVE)/lef.log; \
	 echo "=== views-check-model, FF model checked at SS"; \
	 { $(call views_model,ss,$(VIEWS_TOP)_ff.lib,negative/model_ss); }; expect_failure $$? 1 model; \
	 echo "=== views-check-netlist, one pin on a new net"; \
	 $(call views_netlist,$(VIEWS_NEGATIVE)/pin.v,$(VIEWS_SIGNED_NETLIST),$(VIEWS_SIGNED_DEF)) > $(VIEWS_NEGATIVE)/netlist.log; \
	 expect_failure $$? 1 netlist; tail -4 $(VIEWS_NEGATIVE)/netlist.log; \
	 echo "=== views-check-reads, model cut short"; \
	 { $(call views_read,model,ss,$(VIEWS_NEGATIVE)/short.lib,$(RELEASE_STA),$(RELEASE_STA_ERRORS),negative/read_ss); }; \
	 expect_failure $$? 1 "reads, model"; \
	 echo "=== views-check-reads, abstract cut short"; \
	 { $(call views_read,abstract,ss,$(VIEWS_NEGATIVE)/short.lef,$(RELEASE_PNR),$(RELEASE_PNR_ERRORS),negative/read_abstract); }; \
	 expect_failure $$? 1 "reads, abstract"; \
	 echo "=== views-check-reads, no model"; \
	 { $(call views_read,model,ss,$(VIEWS_NEGATIVE)/missing.lib,$(RELEASE_STA),$(RELEASE_STA_ERRORS),negative/read_missing); }; \
	 expect_failure $$? 1 "reads, no file"; \
	 echo "views-check-negative: $$seen of $$expected damaged copies failed"; \
	 test $$seen -eq $$expected
