# ============================================================================
# place.tcl : global placement, scan chains and placed timing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

set out $::env(FLOW_OUT)

# Spare cells are placed only for a base that carries them (FLOW_SPARES=1).
set spares [expr {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) eq "1"}]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY)

# Spare flops must exist before the stitch, so that they join the chains.
if {$spares} {
    source $::env(FLOW_DIR)/spares.tcl
}

source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $::env(FLOW_DENSITY)

# Every port that switches gets a buffer of its own. Clock inputs and
# scan_en, which case analysis holds, are left out; scan_en gets its buffer
# tree below.
buffer_ports -inputs -outputs

# scan_en is held by case analysis, which would keep its net out of the
# repair: it is let go for the repair, so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Paths that cross the die, such as the host read mux, end on x1 drivers of
# long wires after placement; they are sized and buffered here.
repair_timing -setup

detailed_placement

# Spare cells were held at their grid points through placement and repair.
# Later stages may move them by a few sites to legalize their own cells.
if {$spares} {
    foreach inst [spare_cells] { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
global_connect
check_supply_pins

# Any finding stops the run: an unclocked register, an input without a delay,
# an endpoint without a check. Messages of the library reader that the first
# timing update prints are no findings.
tee -quiet -variable setup_text {
    check_setup -verbose -no_clock -no_input_delay -no_output_delay \
        -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
set report [open $out/check_setup.rpt w]
puts $report $setup_text
close $report

set findings [lmap line [split $setup_text \n] {
    if {[string trim $line] eq "" || [string match {\[*\]*} $line]} continue
    string trim $line
}]
if {[llength $findings]} {
    error "check_setup is not clean, first: [lrange $findings 0 2]"
}

write_db  $out/place.odb
write_def $out/place.def

# Tap cells have no function and no timing view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/place.v
