# ============================================================================
# emt_solver_1ghz_plain_step.toml : release 1.2's power over one plain step
# ============================================================================

# Release 1.2's sign-off with the power check confined to one plain step,
# whose energy release 1.3 is compared with.
include = "signoff/emt_solver_1ghz.toml"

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
