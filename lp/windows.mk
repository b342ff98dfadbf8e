# ============================================================================
# windows.mk : power windows of the workload and release 1.2's baseline
# ============================================================================

WINDOWS_OUT := $(LP_OUT)/windows
WINDOWS_BIN := $(WINDOWS_OUT)/obj/windows_tb

WINDOWS_CONFIGS := steps=signoff/emt_solver_1ghz_steps.toml \
                   plain_step=signoff/emt_solver_1ghz_plain_step.toml \
                   steps=signoff/emt_solver_1ghz_lp_steps.toml \
                   plain_step=signoff/emt_solver_1ghz_lp_plain_step.toml

# ============================================================================
# Windows
# ============================================================================

# Revision 2's bench and RTL under a monitor of the step strobes. The file
# lists are expanded when the recipe runs, after the copy exists.
$(WINDOWS_BIN): $(ECO_SRC)/design.json lp/windows_tb.sv lp/windows.mk
	@mkdir -p $(WINDOWS_OUT)
	$(call copy_bench,windows_tb,$(WINDOWS_OUT),$(ECO_SRC),lp/windows_tb.sv,2)

WINDOWS_RUN = python3 lp/windows.py --design $(GRADE_OUT)/design.json --bench $(WINDOWS_BIN) \
                  --out $(WINDOWS_OUT)

# The grade's workload run at its own period, against the committed bounds
.PHONY: lp-windows lp-windows-write
lp-windows: $(WINDOWS_BIN) $(GRADE_OUT)/design.json lp/windows.py
	$(WINDOWS_RUN) $(WINDOWS_CONFIGS)

lp-windows-write: $(WINDOWS_BIN) $(GRADE_OUT)/design.json lp/windows.py
	$(WINDOWS_RUN) --write $(WINDOWS_CONFIGS)

# ============================================================================
# Power by window
# ============================================================================

# Power and drop of release 1.2 over the whole workload, the stepping window
# and one plain step, one run after another.
WINDOWS_BASELINE := $(BUILD)/signoff/emt_solver_1ghz_workload \
                    $(BUILD)/signoff/emt_solver_1ghz_steps \
                    $(BUILD)/signoff/emt_solver_1ghz_plain_step

.PHONY: lp-baseline-power lp-baseline-split
lp-baseline-power: grade-src
	$(SIGNOFF) run signoff/emt_solver_1ghz.toml --only power,ir -j 2 --out $(word 1,$(WINDOWS_BASELINE))
	$(SIGNOFF) run signoff/emt_solver_1ghz_steps.toml --only power,ir -j 2 --out $(word 2,$(WINDOWS_BASELINE))
	$(SIGNOFF) run signoff/emt_solver_1ghz_plain_step.toml --only power,ir -j 2 --out $(word 3,$(WINDOWS_BASELINE))

# The split of each run by class and by macro and unit
lp-baseline-split: lp/power_split.py
	@mkdir -p $(WINDOWS_OUT)
	python3 lp/power_split.py workload=$(word 1,$(WINDOWS_BASELINE)) steps=$(word 2,$(WINDOWS_BASELINE)) \
	    plain_step=$(word 3,$(WINDOWS_BASELINE)) > $(WINDOWS_OUT)/baseline_split.txt
	cat $(WINDOWS_OUT)/baseline_split.txt

# The split must refuse a damaged copy of the whole run: a column dropped,
# an empty list, and a list without one macro's wrapper.
WINDOWS_BAD   := $(WINDOWS_OUT)/bad
WINDOWS_SPLIT := lp/power_split.py

.PHONY: lp-power-split-bad
lp-power-split-bad: $(WINDOWS_SPLIT)
	@rm -rf $(WINDOWS_BAD)
	@for copy in column empty macro; do \
	   mkdir -p $(WINDOWS_BAD)/$$copy/power; \
	   cp $(word 1,$(WINDOWS_BASELINE))/report.json $(WINDOWS_BAD)/$$copy/ || exit 1; \
	 done
	@cut -f1,2,3,4,6 $(word 1,$(WINDOWS_BASELINE))/power/instances.tsv > $(WINDOWS_BAD)/column/power/instances.tsv
	@: > $(WINDOWS_BAD)/empty/power/instances.tsv
	@grep -v '^u_lu_mem/' $(word 1,$(WINDOWS_BASELINE))/power/instances.tsv > $(WINDOWS_BAD)/macro/power/instances.tsv
	@status=0; \
	 for copy in column empty macro; do \
	   if python3 $(WINDOWS_SPLIT) workload=$(WINDOWS_BAD)/$$copy > /dev/null; then \
	     echo "lp-power-split-bad: the $$copy copy passed"; status=1; \
	   fi; \
	 done; \
	 [ $$status -eq 0 ] && echo "lp-power-split-bad: PASS, every damaged copy refused"
