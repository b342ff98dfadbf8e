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

# With FLOW_ROUTE_FEW_CELLS=1 the setup repair on global routes changes
# only the cells of failing paths. Its last step otherwise sizes every cell
# together: on release 1.6 it resized 1,847 cells, 891 of them up, for one
# end 0.9 ps under the slack that it keeps in hand (run 43a).
PNR_ROUTE_SETUP_OPTIONS ?= $(if $(filter 1,$(FLOW_ROUTE_FEW_CELLS)),-few_cells)
