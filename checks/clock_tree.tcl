# ============================================================================
# clock_tree.tcl : insertion delay and skew at SS and FF
# ============================================================================

source [file join [file dirname [info script]] layout.tcl]

set corner  [string toupper $::env(CLOCK_CORNER)]
set tag     [string tolower $corner]
set clock   clk

set insertion_limit_ps 350.0
set skew_limit_ps       80.0
set spread_limit_ps     $::env(CLOCK_SPREAD_PS)

# Inputs that start no data path of the core clock: the resets are
# asynchronous and bounded on their own, and scan_en is held in this mode.
set control_inputs {clk cfg_clk rst_n cfg_rst_n scan_en}

proc arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {[$path arrival] * 1e12}
}

# The leaf buffer that drives a memory clock pin and the clock gate above it,
# if any, each with the clock's arrival at its input
proc memory_branch {iterm edge} {
    set branch {gate {none 0.0} leaf {none 0.0}}
    set net [$iterm getNet]
    set level 0
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set input CLK
            set role gate
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input A
            set role [expr {$level ? "tree" : "leaf"}]
        } else {
            break
        }
        if {[dict exists $branch $role] && [lindex [dict get $branch $role] 0] eq "none"} {
            set pin [get_pins [string cat [$driver getName] / $input]]
            dict set branch $role [list [get_full_name [get_cells [$driver getName]]] \
                [expr {[arrival_ps $pin] - $edge}]]
        }
        set net [[$driver findITerm $input] getNet]
        incr level
    }
    return $branch
}

run_check clock_tree {
    read_views [list $corner]
    read_layout $::env(CLOCK_DEF)
    set_wires

    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef $::env(CLOCK_SPEF)
    } else {
        estimate_parasitics -placement
    }
    sta::find_timing_cmd 1

    # ========================================================================
    # Sinks
    # ========================================================================

    # Arrivals count from the clock's arrival at its own port.
    set edge [arrival_ps [sta::get_port_pin [get_ports $clock]]]

    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set registers [get_full_name $pin] [expr {[arrival_ps $pin] - $edge}]
    }
    if {![dict size $registers]} {
        error "no registers on $clock"
    }

    set macros {}
    set branches {}
    set unclocked_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pins 0
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![sta::is_clock $pin]} continue
            if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
            dict set macros [get_full_name $pin] [expr {[arrival_ps $pin] - $edge}]
            dict set branches [get_full_name $pin] \
                [memory_branch [$inst findITerm [get_property $pin lib_pin_name]] $edge]
            incr clock_pins
        }
        if {!$clock_pins} { lappend unclocked_macros [$inst getName] }
    }

    # Registers and memories that no clock reaches, as after a lost tree
    # buffer, would drop out of the sinks above unseen. They are counted
    # apart and fail the check.
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
    }

    # ========================================================================
    # Insertion delay and skew
    # ========================================================================

    set sinks [dict merge $registers $macros]
    set latest   [lindex [lsort -real -stride 2 -index 1 -decreasing $sinks] 0]
    set earliest [lindex [lsort -real -stride 2 -index 1 $sinks] 0]
    set insertion [tcl::mathfunc::max {*}[dict values $sinks]]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}[dict values $sinks]]}]

    # ========================================================================
    # Registers on port paths
    # ========================================================================

    set data_inputs [lmap port [all_inputs] {
        if {[get_name $port] in $control_inputs} continue
        set port
    }]
    set port_registers {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set clock_pin "[get_full_name [get_cells -of_objects $pin]]/CLK"
        if {[dict exists $registers $clock_pin]} { dict set port_registers $clock_pin input }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $registers $name]} { dict set port_registers $name output }
    }
    if {![dict size $port_registers]} {
        error "no registers on port paths of $clock"
    }

    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set spread 0.0
    dict for {pin kind} $port_registers {
        set gap [expr {abs([dict get $registers $pin] - $mean)}]
        if {$gap >= $spread} {
            set spread $gap
            set farthest $pin
        }
    }

    # ========================================================================
    # Memory branches
    # ========================================================================

    # Memory clock pins, behind their leaf buffers and any clock gate, are
    # held to the port registers' limit around the registers' mean arrival.
    # A memory clocked away from the registers spends setup on one side of
    # its pins and hold on the other.
    set memory_latest 0.0
    set memory_spread 0.0
    set leafless {}
    dict for {pin arrival} $macros {
        set memory_latest [expr {max($memory_latest, $arrival)}]
        set memory_spread [expr {max($memory_spread, abs($arrival - $mean))}]
        if {[lindex [dict get $branches $pin leaf] 0] eq "none"} { lappend leafless $pin }
    }

    # ========================================================================
    # Figures
    # ========================================================================

    puts [format "%s at %s: %d registers, %d memory clock pins, %d registers on port paths" \
        $clock $corner [dict size $registers] [dict size $macros] [dict size $port_registers]]
    puts [format "  unclocked %d register clock pins, %d memories" \
        [llength $unclocked] [llength $unclocked_macros]]
    puts [format "  port     %7.1f ps  taken off every arrival" $edge]
    puts [format "  latest   %7.1f ps  %s" $insertion $latest]
    puts [format "  earliest %7.1f ps  %s" [dict get $sinks $earliest] $earliest]
    puts [format "  mean     %7.1f ps  over the registers" $mean]
    puts [format "  farthest %7.1f ps  %s (%s)" [dict get $registers $farthest] $farthest \
        [dict get $port_registers $farthest]]
    dict for {pin arrival} $macros {
        set branch [dict get $branches $pin]
        puts [format "  memory   %7.1f ps  %s, %+.1f ps from the mean" $arrival $pin [expr {$arrival - $mean}]]
        foreach role {gate leaf} {
            lassign [dict get $branch $role] name input
            if {$name eq "none"} {
                puts [format "    %-4s none" $role]
            } else {
                puts [format "    %-4s %7.1f ps  at the input of %s" $role $input $name]
            }
        }
    }

    figure clock_insertion_${tag}_ps  [format %.1f $insertion]
    figure clock_skew_${tag}_ps       [format %.1f $skew]
    figure port_spread_${tag}_ps      [format %.1f $spread]
    figure memory_insertion_${tag}_ps [format %.1f $memory_latest]
    figure memory_spread_${tag}_ps    [format %.1f $memory_spread]

    set misses {}
    if {$insertion > $insertion_limit_ps}  { lappend misses "insertion delay over $insertion_limit_ps ps" }
    if {$skew > $skew_limit_ps}            { lappend misses "skew over $skew_limit_ps ps" }
    if {$spread > $spread_limit_ps}        { lappend misses "port register spread over $spread_limit_ps ps" }
    if {$memory_spread > $spread_limit_ps} { lappend misses "memory clock pin spread over $spread_limit_ps ps" }
    if {[llength $unclocked]} {
        lappend misses "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
    }
    if {[llength $leafless]} {
        lappend misses "memory clock pins without a leaf buffer: [join $leafless {, }]"
    }
    if {[llength $unclocked_macros]} {
        lappend misses "memories without $clock: [join $unclocked_macros {, }]"
    }
    foreach miss $misses { puts "clock_tree $corner: MISS $miss" }
    set ::clock_misses [llength $misses]
}

exit [expr {$::clock_misses ? 1 : 0}]
