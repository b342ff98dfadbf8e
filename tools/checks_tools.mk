# ============================================================================
# checks_tools.mk : router and simulator for the own checks
# ============================================================================

CHECKS_PNR      ?= timeout $(CHECKS_TIMEOUT) laypnr -threads 1 -no_splash -exit
CHECKS_VERILATE ?= poppy verilate
