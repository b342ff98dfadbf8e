# ============================================================================
# supply.tcl : every supply pin on its net
# ============================================================================

# Stops the run when an instance's supply pin is left open or sits on a net
# of the wrong kind, or when a supply net has no block pin.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set wanted {POWER VDD GROUND VSS}
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {![dict exists $wanted $kind]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get $wanted $kind]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} {
            lappend faults "$name has no block pin"
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply faults, first: [lrange $faults 0 4]"
    }
    puts "supply pins: every one on its net"
}
