# ============================================================================
# scan_trace.tcl : clock roots and synchronizer stages of registers
# ============================================================================

# Cells that pass a signal on unchanged in the sense that matters here.
set ::pass_through {^(BUF|INV|HB|CKINV)[^_]*_ASAP7}

proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

# The driving iterm or bterm of a net, and which of the two it is.
proc driver_of {net} {
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
    }
    return {}
}

# The source of a net behind buffers and inverters.
proc source_of {net} {
    while {1} {
        lassign [driver_of $net] kind term
        if {$kind ne "iterm"} { return [list $kind $term] }
        set inst [$term getInst]
        if {![regexp $::pass_through [[$inst getMaster] getName]]} { return [list $kind $term] }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock port that a register's clock pin comes from, through buffers,
# inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        lassign [driver_of $net] kind term
        if {$kind eq "bterm"} { return [$term getName] }
        if {$kind ne "iterm"} { return "" }
        set gate [$term getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp $::pass_through $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
}

# Synchronizer registers: a first stage takes an asynchronous reset pin or a
# register of the other clock straight on its D pin, and a second stage of
# the same clock takes the first straight. A candidate without a second stage
# is a plain crossing register. Neither stage gets a scan flop.
proc synchronizer_stages {registers async_inputs} {
    set roots [dict create]
    foreach inst $registers { dict set roots $inst [clock_root $inst] }
    set candidates {}
    foreach inst $registers {
        lassign [source_of [[$inst findITerm D] getNet]] kind term
        if {$kind eq "bterm" && [$term getName] in $async_inputs} {
            lappend candidates $inst
        } elseif {$kind eq "iterm" && [dict exists $roots [$term getInst]]
                  && [dict get $roots [$term getInst]] ne [dict get $roots $inst]} {
            lappend candidates $inst
        }
    }
    set first {}
    set second {}
    foreach inst $registers {
        lassign [source_of [[$inst findITerm D] getNet]] kind term
        if {$kind ne "iterm"} continue
        set stage [$term getInst]
        if {$stage in $candidates && [dict get $roots $stage] eq [dict get $roots $inst]} {
            lappend second $inst
            if {$stage ni $first} { lappend first $stage }
        }
    }
    return [list $first $second]
}
