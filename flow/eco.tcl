# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

set out      $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set block    [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off run's extraction, one file for each corner, which the shift
# mode's scenes share. Without a sign-off folder the layout is extracted here
# by the same rules.
set parasitics $::env(FLOW_ECO_PARASITICS)
if {$parasitics ne ""} {
    foreach {scene file} {ss SS ss_shift SS ff FF ff_shift FF} {
        read_spef -corner $scene $parasitics/$file.spef
    }
} else {
    extract_layout $out/eco_start.spef
}

# With FLOW_HOLD_PORT_REFERENCE=1 the input delays count from the register
# at each corner's mean arrival on this extraction, as sign-off counts them.
if {[info exists ::env(FLOW_HOLD_PORT_REFERENCE)] && $::env(FLOW_HOLD_PORT_REFERENCE) eq "1"} {
    source $::env(FLOW_DIR)/port_reference.tcl
}

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/eco_setup_before.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/eco_hold_before.rpt

# ============================================================================
# Repair
# ============================================================================

remove_fillers

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup

# Only the ends that miss the margin are mended (FLOW_ECO_HOLD_OPTIONS).
# Padding every end near the margin as well added 1,148 buffers for 48 ends
# on the 1.0 GHz grade, against 36 (runs 25a and 25b).
repair_hold $::env(FLOW_ECO_HOLD_MARGIN) {*}$::env(FLOW_ECO_HOLD_OPTIONS)

# Cells that kept their master stay where they are; only new and resized
# cells are legalized.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend kept $inst
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires and are routed anew.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
      [dict size $touched] nets routed anew"

global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# ============================================================================
# Route and fill
# ============================================================================

detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect

check_placement -verbose
check_supply_pins

# ============================================================================
# Database
# ============================================================================

# Written before extraction, which drops the router's patches.
write_db  $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/eco.v

detailed_route -check_only -output_drc $out/eco_drc_final.rpt

extract_layout $out/eco.spef

write_summary $out/eco_timing.rpt
