# ============================================================================
# pdn.tcl : power grid from followpins to the top straps
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

set out $::env(FLOW_OUT)

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M8 and M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.00 -offset  4.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 20.00 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 20.00 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way. Joined straight, they took via rows along the
# whole die wherever two straps overlapped, which cut the vertical routing
# there; M7 straps join them at crossings instead. M7 lies under every M9
# strap and halfway between: at a 20 um pitch the register files on the west
# edge drew their current sideways over 10 um of M6 and dropped 3.6%.
# Spread the upper cuts: the default arrays break the V6, V7 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Memories
# ============================================================================

# The memories' rails are M4 bars across the whole macro, reached from the
# M5 straps that run over them.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

write_db  $out/pdn.odb
write_def $out/pdn.def
