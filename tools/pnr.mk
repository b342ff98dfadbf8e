# ============================================================================
# pnr.mk : place and route tool for the layout stages
# ============================================================================

PNR_THREADS ?= 8
PNR         ?= laypnr -threads $(PNR_THREADS) -no_splash -exit

# The tree builder spends skew on timing unless it is bounded.
PNR_CTS_OPTIONS ?= -max_skew 40
