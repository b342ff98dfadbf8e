# ============================================================================
# sim.mk : testbench runs and mutants of revision 2's patched copy
# ============================================================================

# ECO_OUT and ECO_SRC come from eco/eco.mk, the run list, plusargs and
# period from tb/tb.mk. The patched copy's bench is built as tb/tb.mk builds
# the released one, from the copy's models, RTL and bench files.

ECO_SIM      := $(ECO_OUT)/sim
ECO_BIN      := $(ECO_SIM)/obj/emt_solver_tb
ECO_MUTANTS  := $(ECO_OUT)/mutants
ECO_MUT_JOBS ?= 4

# plusargs of release 1.0's runs, one entry each
ECO_RELEASED_ARGS = $(foreach run,$(TB_RUNS),$(TB_ARGS_$(run))|)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The copy is remade whenever a copied file or a patch changes, so its
# design.json stands for all of its files. The file lists are expanded when
# the recipe runs, after the copy exists.
# A patched copy's bench under a top module of its own: the top, the build
# folder, the copy, files added after the bench's and the build's jobs
copy_bench = $(VERILATE) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(5) \
    --top-module $(1) --Mdir $(2)/obj -o $(1) \
    $(sort $(wildcard $(3)/tb/models/*.v)) $(sort $(wildcard $(3)/rtl/*.v)) \
    $(3)/tb/emt_solver_tb.sv $(sort $(wildcard $(3)/tb/tb_*.sv)) $(4) \
    > $(2)/build.log 2>&1 || { tail -40 $(2)/build.log; exit 1; }

$(ECO_BIN): $(ECO_SRC)/design.json eco/sim.mk
	@mkdir -p $(ECO_SIM)
	$(call copy_bench,emt_solver_tb,$(ECO_SIM),$(ECO_SRC),,2)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Release 1.0's runs of tb/tb.mk under their own names, then each run of the
# copy's design.json that is not among them, named after its plusargs as
# sign-off names it. Each is judged as tb/tb.mk judges a run, and the last
# line counts them. A run list that cannot be made fails.
.PHONY: eco-sim eco-mutants eco-mutants-negative

eco-sim: $(ECO_BIN)
	@tab=$$(printf '\t'); \
	 { $(foreach run,$(TB_RUNS),printf '%s\t%s\n' '$(run)' '$(TB_ARGS_$(run))';) } > $(ECO_SIM)/runs.txt; \
	 python3 -c 'import json, sys; \
	     known = {" ".join(a.split()) for a in sys.argv[2].split("|") if a.strip()}; \
	     extra = [" ".join(p.split()) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
	     [print(",".join(w.lstrip("+") for w in p.split()).replace("/", "_") + "\t" + p) \
	      for p in extra if p not in known]' \
	     $(ECO_SRC)/design.json '$(ECO_RELEASED_ARGS)' >> $(ECO_SIM)/runs.txt \
	     || { echo "eco-sim: cannot read the runs of $(ECO_SRC)/design.json"; exit 1; }; \
	 passed=0; failed=0; \
	 while IFS="$$tab" read -r name args; do \
	   log=$(ECO_SIM)/$$name.log; \
	   start=$$(date +%s.%N); \
	   $(ECO_BIN) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	   status=$$?; \
	   secs=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	   last=$$(grep -v '^- ' $$log | tail -n 1); \
	   if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	      grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	     grep -E '^(ERROR|INFO|FIGURE|BENCH)|%Error' $$log | tail -n 20; \
	     echo "eco-sim-$$name: FAIL after $$secs s (log $$log)"; \
	     failed=$$((failed + 1)); \
	   else \
	     grep '^FIGURE' $$log || true; \
	     echo "eco-sim-$$name: PASS $$(grep -o 'simulated [0-9.]* us' $$log), $$secs s"; \
	     passed=$$((passed + 1)); \
	   fi; \
	 done < $(ECO_SIM)/runs.txt; \
	 echo "eco-sim: $$passed passed, $$failed failed"; \
	 [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant of eco/mutants.txt against the patched bench and the copy's
# sign-off runs; the runner fails when a mutant survives.
eco-mutants: $(ECO_SRC)/design.json eco/mutants.txt eco/mutants.py
	python3 eco/mutants.py --src $(ECO_SRC) --out $(ECO_MUTANTS)/patched --list eco/mutants.txt \
	    --pending signoff/pending --jobs $(ECO_MUT_JOBS) --period-ns $(TB_PERIOD_NS) -- $(VERILATE)

# The same mutants against release 1.0's bench with only revision 2's ID
# and script folder, and release 1.0's runs. It has no check of the new
# bits, so the runner must report survivors (status 1); any other outcome,
# a clean pass or a step that cannot run, fails this target.
eco-mutants-negative: $(ECO_SRC)/design.json eco/mutants.txt eco/mutants.py
	@python3 eco/mutants.py --src $(ECO_SRC) --out $(ECO_MUTANTS)/negative --list eco/mutants.txt \
	    --negative tb --jobs $(ECO_MUT_JOBS) --period-ns $(TB_PERIOD_NS) -- $(VERILATE); \
	 status=$$?; \
	 if [ $$status -eq 1 ]; then \
	   echo "eco-mutants-negative: PASS, the runner reports survivors against the bench without the new checks"; \
	 else \
	   echo "eco-mutants-negative: FAIL, the runner ended with status $$status, expected 1"; exit 1; \
	 fi
