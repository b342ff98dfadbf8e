# ============================================================================
# proofs.mk : proofs, mutants and gate measure of release 1.3
# ============================================================================

LP_PROOFS  := $(LP_OUT)/proofs
LP_MUTANTS := $(LP_OUT)/mutants
LP_MUT_JOBS ?= 3

# ----------------------------------------------------------------------------
# Proof inputs
# ----------------------------------------------------------------------------

LP_WRAPPERS := sram_2048x39 sram_256x128 sram_256x64 regfile_128x64

# One dropped term of each gate flag, the twins of lp_gates.sby, and the
# flag mutant that only the property catches
LP_TWINS := lu_phase_subst_dropped ybase_phase_refac_dropped elim_host2_dropped \
            coef_phase_inject_dropped bstate0_read_phase_branch_dropped \
            bstate0_write_own_bstate_inject_dropped bstate1_read_host_bstate1_read_dropped \
            bstate1_write_phase_branch_dropped line0_inject_line_busy_dropped line1_host7_dropped \
            node0_read_host_node0_read_dropped node0_write_phase_subst_dropped \
            node1_read_node_phases_dropped node1_write_phase_inject_dropped \
            node1_read_host_node1_read_dropped

# Mutants of lp/mutants.txt that survive the bench: flags that run a gate
# in more cycles, each proved to keep the gate property
LP_EQUAL := $(shell sed -n 's/^rtl\/emt_solver.v\t.*\t\([a-z0-9_]*\)\tequivalent: .*/\1/p' lp/mutants.txt)

PROOF_RUNS += lp_top:equal lp_gates:all_gates lp_gates:lines \
              $(addprefix lp_gates:,$(LP_EQUAL)) lp_gates:memory_busy_stuck_1
PROOF_NEGATIVE += lp_top:scan_out_tied \
                  $(addprefix lp_gates:,$(LP_TWINS))

LP_PROOF_COPIES := $(PROOF_MUTANTS)/lp_rtl.v $(PROOF_MUTANTS)/emt_solver_lp.v \
                   $(PROOF_MUTANTS)/emt_solver_rev2.v $(PROOF_MUTANTS)/wrappers_rev2.v \
                   $(PROOF_MUTANTS)/emt_solver_scan_out_tied.v \
                   $(patsubst %,$(PROOF_MUTANTS)/emt_solver_%.v,$(LP_TWINS) $(LP_EQUAL)) \
                   $(PROOF_MUTANTS)/lp_rtl_memory_busy_stuck_1.v

proofs proofs-negative: $(LP_PROOF_COPIES)

# The wrapper miters are bounded and slow, so they run apart from make
# proofs, the free twins included.
.PHONY: lp-memory-proofs
lp-memory-proofs: $(LP_PROOF_COPIES)
	@$(call proof_loop,$(addprefix lp_memory:,$(LP_WRAPPERS)),PASS)
	@$(call proof_loop,$(addprefix lp_memory:,$(addsuffix _free,$(LP_WRAPPERS))),FAIL)

# The copies are cut from the patched folders, which are remade on every
# run, so they are written again each time.
$(PROOF_MUTANTS)/lp_rtl.v: lp-src
	@mkdir -p $(@D)
	cat $(filter-out %/emt_solver.v,$(sort $(wildcard $(LP_SRC)/rtl/*.v))) \
	    $(sort $(wildcard $(LP_SRC)/tb/models/*.v)) > $@

$(PROOF_MUTANTS)/lp_rtl_memory_busy_stuck_1.v: $(PROOF_MUTANTS)/lp_rtl.v lp/mutants.txt tests/proofs/mutate.py
	python3 tests/proofs/mutate.py --list lp/mutants.txt memory_busy_stuck_1 $(LP_SRC)/rtl/line_unit.v $@.unit
	cat $(filter-out %/emt_solver.v %/line_unit.v,$(sort $(wildcard $(LP_SRC)/rtl/*.v))) $@.unit \
	    $(sort $(wildcard $(LP_SRC)/tb/models/*.v)) > $@
	rm -f $@.unit

$(PROOF_MUTANTS)/emt_solver_lp.v: lp-src
	@mkdir -p $(@D)
	cp $(LP_SRC)/rtl/emt_solver.v $@

# Revision 2's top and wrappers under names of their own
LP_INSTANCES := u_lu_mem:sram_2048x39 u_ybase_mem:sram_2048x39 u_elim_mem:sram_2048x39 \
                u_coef_mem:sram_256x128 u_bstate_mem0:regfile_128x64 u_bstate_mem1:regfile_128x64 \
                u_line_mem0:sram_256x64 u_line_mem1:sram_256x64 u_node_mem0:regfile_128x64 \
                u_node_mem1:regfile_128x64

$(PROOF_MUTANTS)/emt_solver_rev2.v: eco-src tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $(ECO_SRC)/rtl/emt_solver.v $@ \
	    'module emt_solver (' 'module emt_solver_rev2 (' \
	    $(foreach pair,$(LP_INSTANCES),$(call lp_renamed,$(subst :, ,$(pair))))

lp_renamed = '$(word 2,$(1)) $(word 1,$(1)) (' '$(word 2,$(1))_rev2 $(word 1,$(1)) ('

$(PROOF_MUTANTS)/wrappers_rev2.v: eco-src tests/proofs/mutate.py
	@mkdir -p $(@D)
	rm -f $@.part
	for wrapper in $(LP_WRAPPERS); do \
	    python3 tests/proofs/mutate.py $(ECO_SRC)/rtl/$$wrapper.v $@.one \
	        "module $$wrapper (" "module $${wrapper}_rev2 (" && cat $@.one >> $@.part || exit 1; \
	done
	rm -f $@.one
	mv $@.part $@

$(PROOF_MUTANTS)/emt_solver_scan_out_tied.v: lp-src tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $(LP_SRC)/rtl/emt_solver.v $@ "assign scan_out = 8'd0;" "assign scan_out = 8'hff;"

$(PROOF_MUTANTS)/emt_solver_%.v: lp-src lp/mutants.txt tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py --list lp/mutants.txt $* $(LP_SRC)/rtl/emt_solver.v $@

# ----------------------------------------------------------------------------
# Mutants of the changed lines
# ----------------------------------------------------------------------------

# Each mutant of lp/mutants.txt against the locked testbench on the patched
# copy. Survivors must be listed as equivalent; each such flag mutant is a
# task of lp_gates.sby in make proofs.
.PHONY: lp-mutants lp-gate-measure
lp-mutants: lp-src lp/mutants.txt eco/mutants.py
	python3 eco/mutants.py --src $(LP_SRC) --out $(LP_MUTANTS) --list lp/mutants.txt \
	    --jobs $(LP_MUT_JOBS) --period-ns $(TB_PERIOD_NS) -- $(VERILATE)

# ----------------------------------------------------------------------------
# Gate measure on the workload
# ----------------------------------------------------------------------------

LP_MEASURE      := $(LP_PROOFS)/measure
LP_MEASURE_JOBS ?= 2

lp-gate-measure: lp-src lp/gate_measure.sv
	@mkdir -p $(LP_MEASURE)
	$(call copy_bench,gate_measure,$(LP_MEASURE),$(LP_SRC),lp/gate_measure.sv,$(LP_MEASURE_JOBS))
	$(LP_MEASURE)/obj/gate_measure $(TB_ARGS_workload) +period_ns=$(TB_PERIOD_NS) \
	    > $(LP_MEASURE)/workload.log 2>&1 < /dev/null
	@grep -v '^- ' $(LP_MEASURE)/workload.log | grep -q '^BENCH PASS' \
	    || { echo "lp-gate-measure: the workload run did not pass (log $(LP_MEASURE)/workload.log)"; exit 1; }
	@grep '^MEASURE' $(LP_MEASURE)/workload.log
	@! grep '^MEASURE' $(LP_MEASURE)/workload.log | awk 'NR > 2 && $$NF != 0 { bad = 1 } END { exit !bad }' \
	    || { echo "lp-gate-measure: a port was used with its gate closed"; exit 1; }
