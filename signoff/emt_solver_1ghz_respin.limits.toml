# Bridgton-EMT solver partition, base respin of revision 3: the specification's limits
include = "signoff/emt_solver_1ghz_lp.limits.toml"

# Release 1.3's hold buffers recovered: release 1.3 and 1.4 read 7,482.7 um2.
[[goal]]
figure = "cell_area_um2"
max = 7400
