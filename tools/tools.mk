# ============================================================================
# tools.mk : tool commands, one fragment per tool
# ============================================================================

-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/equiv.mk
