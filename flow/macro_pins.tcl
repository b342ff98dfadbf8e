# ============================================================================
# macro_pins.tcl : wire length and slack at chosen macros' pins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

estimate_parasitics -placement

proc net_length {net} {
    set box [$net getTermBBox]
    expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Per macro: pins, total and longest net length, and the worst setup slack at
# SS over the paths through its pins (into its inputs, out of its outputs).
puts [format "%-16s %5s %9s %8s %8s %8s" macro pins length_um longest setup_ps hold_ps]
foreach prefix $::env(MACRO_PINS) {
    set inst [$block findInst $prefix/u_macro]
    if {$inst eq "NULL"} { error "$prefix/u_macro is not in the layout" }
    set total 0.0
    set longest 0.0
    set count 0
    set setup 1e9
    set hold 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set length [net_length $net]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
        incr count
        set pin [get_pins $prefix/u_macro/[[$iterm getMTerm] getName]]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold,  [get_property $pin slack_min])}]
    }
    puts [format "%-16s %5d %9.0f %8.1f %8.1f %8.1f" $prefix $count $total $longest $setup $hold]
}

# Whole design
set total 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set total [expr {$total + [net_length $net]}]
}
puts [format "signal nets, half-perimeter length: %.0f um" $total]
