# ============================================================================
# emt_solver_1ghz_respin_steps.toml : release 1.5's power over the steps alone
# ============================================================================

# The release's limits set a power goal for the whole workload, which a
# window would misjudge, so the window takes the grade's limits instead.
include = ["signoff/emt_solver_1ghz.limits.toml", "signoff/emt_solver_1ghz_respin_files.toml"]

# ----------------------------------------------------------------------------
# Window, written by lp/windows.py
# ----------------------------------------------------------------------------

# The stepping window runs from the first rising step_start to the fall of
# the last step_done, 27,952.5 ns of the workload at 1,000 ps. The bounds
# are written by lp/windows.py, and make lp-windows fails when a new run of
# the workload gives others.
[power]
from_ns = 331716.0
to_ns   = 359668.5
