# ============================================================================
# route.tcl : detailed route and timing of revision 3's nets
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

set out      $::env(REV3_OUT)
set stage    $::env(REV3_STAGE)
set platform $::env(PLATFORM_DIR)
set block    [ord::get_db_block]

# ============================================================================
# Route
# ============================================================================

# Only the nets that the patch left without wires, or with pins that their
# wires do not reach, are routed. Cells stay where they are, fill included.
detailed_route -output_drc $out/${stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

global_connect
check_placement -verbose
check_supply_pins

# ============================================================================
# Database
# ============================================================================

# Written before extraction, which drops the router's patches.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
write_db  $out/$stage.odb
write_def $out/$stage.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/$stage.v

detailed_route -check_only -output_drc $out/${stage}_drc_final.rpt

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
read_spef  $out/$stage.spef

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/${stage}_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt
write_summary $out/${stage}_timing.rpt

# The worst setup and hold path through each changed net, at each corner and
# in each mode
set report [open $out/${stage}_nets.rpt w]
puts $report [format "%-26s %-9s %10s %10s %10s %10s" net "" "setup SS" "hold SS" "setup FF" "hold FF"]
set file [open $out/patch_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver eq ""} { error "route: net $name has no driving pin" }
    foreach mode {func shift} {
        set slacks {}
        foreach {corner kind} {ss max ss min ff max ff min} {
            set scene [expr {$mode eq "func" ? $corner : "${corner}_shift"}]
            set paths [find_timing_paths -through $net -path_delay $kind -scenes $scene]
            lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $report [format "%-26s %-9s %10s %10s %10s %10s" $name $mode {*}$slacks]
    }
}
close $report
