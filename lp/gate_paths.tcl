# ============================================================================
# gate_paths.tcl : enable paths of the memory clock gates
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_spef -corner ss $::env(GATE_SPEF_SS)
read_spef -corner ff $::env(GATE_SPEF_FF)

# Setup at SS and hold at FF at each memory gate's enable, with the start of
# the worst setup path
set rows {}
foreach pin [get_pins -hierarchical */u_icg/ENA] {
    set name [get_full_name $pin]
    if {![regexp {^u_\w+_mem\d?/} $name]} continue
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "gate_paths: $name has no timed path"
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0]
    set start [get_full_name [get_property $path startpoint]]
    lappend rows [list [string map {/u_icg/ENA ""} $name] $setup $hold $start]
}
if {[llength $rows] != 14} {
    error "gate_paths: [llength $rows] memory gates found, 14 expected"
}

set out [open $::env(GATE_REPORT) w]
puts $out [format "%-30s %9s %9s  %s" gate "setup SS" "hold FF" "worst setup path from"]
foreach row [lsort -real -index 1 $rows] {
    lassign $row gate setup hold start
    puts $out [format "%-30s %7.1f ps %6.1f ps  %s" $gate $setup $hold $start]
}
close $out
