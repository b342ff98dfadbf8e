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

lp-gate-measure: lp-src lp/gate_measure.sv lp/gate_measure_check.py
	@mkdir -p $(LP_MEASURE)
	$(call copy_bench,gate_measure,$(LP_MEASURE),$(LP_SRC),lp/gate_measure.sv,$(LP_MEASURE_JOBS))
	$(LP_MEASURE)/obj/gate_measure $(TB_ARGS_workload) +period_ns=$(TB_PERIOD_NS) \
	    > $(LP_MEASURE)/workload.log 2>&1 < /dev/null
	@grep -v '^- ' $(LP_MEASURE)/workload.log | grep -q '^BENCH PASS' \
	    || { echo "lp-gate-measure: the workload run did not pass (log $(LP_MEASURE)/workload.log)"; exit 1; }
	@python3 lp/gate_measure_check.py $(LP_MEASURE)/workload.log \
	    || { echo "lp-gate-measure: a port was used with its gate closed, or the table is not whole"; exit 1; }

# ----------------------------------------------------------------------------
# Wrapper miters by word, and the line unit's busy terms
# ----------------------------------------------------------------------------

# Each wrapper beside revision 2's, one freely chosen word at a time, with
# the gate's latch and the memory array kept. The twins leave reads, or one
# register file port, outside the flag.
LP_WRAP_TWINS := sram_2048x39_reads_free sram_256x128_reads_free sram_256x64_reads_free \
                 regfile_128x64_reads_free regfile_128x64_writes_free

# The two read terms of memory_busy, each implied by another term from a
# reset, and the two mutants that drop them against the unit
LP_LINE_PROOFS := rx_read_full copy_read_run memory_busy_rx_read_dropped memory_busy_copy_read_dropped
LP_LINE_TWINS  := rx_read_full_power_up copy_read_run_no_reset memory_busy_rx_full_dropped \
                  memory_busy_copy_run_dropped
LP_LINE_MUTANTS := memory_busy_rx_read_dropped memory_busy_copy_read_dropped \
                   memory_busy_rx_full_dropped memory_busy_copy_run_dropped

# Wrapper mutants of lp/mutants.txt: those listed as equivalent must pass
# the word miter, the others must fail it.
LP_WRAP_EQUAL  := $(shell awk -F'\t' '$$1 ~ /^rtl\/(sram|regfile)/ && $$5 ~ /^equivalent: / { print $$4 }' lp/mutants.txt)
LP_WRAP_CAUGHT := $(shell awk -F'\t' '$$1 ~ /^rtl\/(sram|regfile)/ && NF == 4 { print $$4 }' lp/mutants.txt)

PROOF_RUNS += $(addprefix lp_wrap_word:,$(LP_WRAPPERS) $(LP_WRAP_EQUAL)) \
              $(addprefix lp_line_busy:,$(LP_LINE_PROOFS))
PROOF_NEGATIVE += $(addprefix lp_wrap_word:,$(LP_WRAP_TWINS) $(LP_WRAP_CAUGHT)) \
                  $(addprefix lp_line_busy:,$(LP_LINE_TWINS))

LP_LINE_COPIES := $(LP_LINE_MUTANTS:%=$(PROOF_MUTANTS)/lp_line_unit_%.v)
LP_WRAP_COPIES := $(patsubst %,$(PROOF_MUTANTS)/lp_wrap_rtl_%.v,$(LP_WRAP_EQUAL) $(LP_WRAP_CAUGHT))

proofs proofs-negative: $(LP_LINE_COPIES) $(LP_WRAP_COPIES)

$(PROOF_MUTANTS)/lp_line_unit_%.v: lp-src lp/mutants.txt tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py --list lp/mutants.txt $* $(LP_SRC)/rtl/line_unit.v $@ \
	    'module line_unit (' 'module line_unit_mutant ('

# The patched RTL with one wrapper replaced by its mutant
$(PROOF_MUTANTS)/lp_wrap_rtl_%.v: lp-src lp/mutants.txt tests/proofs/mutate.py
	@mkdir -p $(@D)
	wrapper=$$(awk -F'\t' '$$4 == "$*" { print $$1 }' lp/mutants.txt); \
	python3 tests/proofs/mutate.py --list lp/mutants.txt $* $(LP_SRC)/$$wrapper $@.unit || exit 1; \
	cat $$(ls $(LP_SRC)/rtl/*.v | grep -v -e '/emt_solver\.v$$' -e "/$$(basename $$wrapper)$$") $@.unit \
	    $(sort $(wildcard $(LP_SRC)/tb/models/*.v)) > $@ || exit 1; \
	rm -f $@.unit

# ----------------------------------------------------------------------------
# Other wrapper attempts
# ----------------------------------------------------------------------------

# The word miters with the gate taken as a clock enable and the memory as
# flops, and the whole-memory miters of lp_memory.sby on copies cut to 2, 4
# and 8 words. Both are slower or narrower than the word miters above and
# run apart from make proofs.
LP_DEPTH_BITS  := 1 2 3
LP_DEPTH_FILES  = $(LP_SRC)/rtl/clock_gate.v $(LP_SRC)/tb/models/ICGx1_ASAP7_75t_R.v \
                  $(addprefix $(LP_SRC)/rtl/,$(addsuffix .v,$(LP_WRAPPERS))) \
                  $(filter-out %/ICGx1_ASAP7_75t_R.v,$(sort $(wildcard $(LP_SRC)/tb/models/*.v))) \
                  $(PROOF_MUTANTS)/wrappers_rev2.v
LP_DEPTH_TASKS := $(foreach wrapper,$(LP_WRAPPERS),$(wrapper)_words2 $(wrapper)_words4 $(wrapper)_words8)

.PHONY: lp-wrap-enable lp-wrap-depth
lp-wrap-enable: $(PROOF_MUTANTS)/lp_rtl.v $(PROOF_MUTANTS)/wrappers_rev2.v
	@$(call proof_loop,$(addprefix lp_wrap_word:,$(addsuffix _enable,$(LP_WRAPPERS))),PASS)

lp-wrap-depth: $(LP_DEPTH_BITS:%=$(PROOF_MUTANTS)/lp_wrap_depth_%.v)
	@$(call proof_loop,$(addprefix lp_wrap_depth:,$(LP_DEPTH_TASKS)),PASS)
	@$(call proof_loop,$(addprefix lp_wrap_depth:,$(addsuffix _words2_free,$(LP_WRAPPERS))),FAIL)

$(PROOF_MUTANTS)/lp_wrap_depth_%.v: lp-src $(PROOF_MUTANTS)/wrappers_rev2.v tests/proofs/lp_wrap_depth.py
	@mkdir -p $(@D)
	python3 tests/proofs/lp_wrap_depth.py $* $@ $(LP_DEPTH_FILES)

# ----------------------------------------------------------------------------
# Gate measure on a damaged copy
# ----------------------------------------------------------------------------

# The measure must reject a copy whose LU gate misses the substitution
# phase, in which the LU memory is read. The damaged bench fails as well,
# so the run only has to end. The measure's table must then be whole and
# must name the damaged gate.
LP_MEASURE_BAD    ?= $(LP_PROOFS)/measure_negative
LP_MEASURE_DAMAGE := lu_phase_subst_dropped
LP_MEASURE_GATE   := lu

# The bench's file lists are read when the recipe starts, so the damaged
# copy is made by a rule of its own before it.
.PHONY: lp-gate-measure-negative
lp-gate-measure-negative: $(LP_MEASURE_BAD)/src/rtl/emt_solver.v lp/gate_measure.sv lp/gate_measure_check.py
	$(call copy_bench,gate_measure,$(LP_MEASURE_BAD),$(LP_MEASURE_BAD)/src,lp/gate_measure.sv,$(LP_MEASURE_JOBS))
	-$(LP_MEASURE_BAD)/obj/gate_measure $(TB_ARGS_workload) +period_ns=$(TB_PERIOD_NS) \
	    > $(LP_MEASURE_BAD)/workload.log 2>&1 < /dev/null
	@grep -v '^- ' $(LP_MEASURE_BAD)/workload.log | grep '^BENCH \(PASS\|FAIL\)' \
	    || { echo "lp-gate-measure-negative: the damaged run did not end (log $(LP_MEASURE_BAD)/workload.log)"; exit 1; }
	@python3 lp/gate_measure_check.py $(LP_MEASURE_BAD)/workload.log > $(LP_MEASURE_BAD)/check.log; \
	 status=$$?; cat $(LP_MEASURE_BAD)/check.log; \
	 if [ $$status -eq 1 ] && grep -q '^closed $(LP_MEASURE_GATE):' $(LP_MEASURE_BAD)/check.log; then \
	     echo "lp-gate-measure-negative: the measure rejects $(LP_MEASURE_DAMAGE), as it must"; \
	 else \
	     echo "lp-gate-measure-negative: the measure did not reject $(LP_MEASURE_DAMAGE) (status $$status)"; exit 1; \
	 fi

$(LP_MEASURE_BAD)/src/rtl/emt_solver.v: lp-src lp/mutants.txt tests/proofs/mutate.py
	rm -rf $(LP_MEASURE_BAD)/src
	mkdir -p $(LP_MEASURE_BAD)/src
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_MEASURE_BAD)/src/
	python3 tests/proofs/mutate.py --list lp/mutants.txt $(LP_MEASURE_DAMAGE) $(LP_SRC)/rtl/emt_solver.v $@
