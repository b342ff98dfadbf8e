# ============================================================================
# emt_solver_1ghz_respin_plain_step.toml : release 1.5's power over one plain step
# ============================================================================

# The release's limits set a power goal for the whole workload, which a
# window would misjudge, so the window takes the grade's limits instead.
include = ["signoff/emt_solver_1ghz.limits.toml", "signoff/emt_solver_1ghz_respin_files.toml"]

# ----------------------------------------------------------------------------
# Window, written by lp/windows.py
# ----------------------------------------------------------------------------

# The plain step's window runs from the rising step_start of the first step
# that the case script marks as plain to the fall of its step_done,
# 3,942.5 ns of the workload at 1,000 ps. The bounds are written by
# lp/windows.py, and make lp-windows fails when a new run of the workload
# gives others.
[power]
from_ns = 337036.0
to_ns   = 340978.5
