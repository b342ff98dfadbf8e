# ============================================================================
# release_tools.mk : layout and timing tools for the release steps
# ============================================================================

RELEASE_THREADS ?= 4
RELEASE_PNR     ?= laypnr -threads $(RELEASE_THREADS) -no_splash -exit
RELEASE_STA     ?= sta -no_splash -exit

# Lines by which each tool reports an error, for the view checks' logs
RELEASE_PNR_ERRORS := ^\[ERROR|^Error
RELEASE_STA_ERRORS := ^Error
