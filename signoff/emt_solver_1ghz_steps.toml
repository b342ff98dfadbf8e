# ============================================================================
# emt_solver_1ghz_steps.toml : release 1.2's power over the steps alone
# ============================================================================

# Release 1.2's sign-off with the power check confined to the stepping
# window, which release 1.3 is judged against.
include = "signoff/emt_solver_1ghz.toml"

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
