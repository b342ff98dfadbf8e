# ============================================================================
# pnr.mk : place and route tool for the layout stages
# ============================================================================

PNR_THREADS ?= 8
PNR         ?= laypnr -threads $(PNR_THREADS) -no_splash -exit

# The tree builder spends skew on timing unless it is bounded.
PNR_CTS_OPTIONS ?= -max_skew 40

# The ECO stage's hold repair mends only the ends that miss its margin.
# Without the option the repair also pads ends that meet it: on the 1.0 GHz
# grade it added 1,148 buffers for 48 ends under the margin, against 36 with
# the option (runs 25a and 25b).
PNR_ECO_HOLD_OPTIONS ?= -hold_missed_only
