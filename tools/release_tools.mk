# ============================================================================
# release_tools.mk : place and route tool for the release steps
# ============================================================================

RELEASE_THREADS ?= 4
RELEASE_PNR     ?= laypnr -threads $(RELEASE_THREADS) -no_splash -exit
