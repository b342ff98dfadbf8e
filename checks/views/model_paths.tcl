# ============================================================================
# model_paths.tcl : timing model against the block on named port paths
# ============================================================================

source [file join [file dirname [info script]] .. .. flow kit_views.tcl]

set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)
set figures   $::env(CHECK_FIGURES)
set tolerance $::env(CHECK_TOLERANCE_PS)

# name, setup or hold, from or to, port
set paths {
    lx_rx_setup  max from lx_rx_data[0]
    lx_rx_hold   min from lx_rx_data[0]
    vout_output  max to   vout_data[0]
    lx_tx_output max to   lx_tx_data[0]
    reg_setup    max from reg_wdata[0]
}

proc stop {message} {
    puts "views-check model [string toupper $::corner]: cannot run: $message"
    exit 2
}

# Ports of the netlist view, wired straight to one instance of the model
proc write_wrapper {netlist top file} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set ports {}
    set declarations {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
        lappend ports $name
        lappend declarations " $direction $range$name;"
    }
    if {![llength $ports]} { stop "no ports in $netlist" }
    set channel [open $file w]
    puts $channel "module model_top ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel " $top u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
}

if {[catch {
    # ========================================================================
    # Libraries and design
    # ========================================================================

    foreach library [kit_liberty $::env(PLATFORM_DIR)/lib/NLDM [string toupper $corner]] {
        read_liberty $library
    }

    if {$side eq "block"} {
        read_db $::env(CHECK_DB)
    } else {
        foreach file [list $::env(CHECK_LIB) $::env(CHECK_NETLIST)] {
            if {![file isfile $file]} { stop "no file $file" }
        }
        read_liberty $::env(CHECK_LIB)
        set wrapper [file rootname $figures]_top.v
        write_wrapper $::env(CHECK_NETLIST) $::env(FLOW_TOP) $wrapper
        read_verilog $wrapper
        link_design model_top
        if {![llength [get_lib_cells -quiet */$::env(FLOW_TOP)]]} { stop "no cell $::env(FLOW_TOP) in the model" }
    }

    # ========================================================================
    # Constraints
    # ========================================================================

    # Port delays are read before the tree counts, so that both sides count
    # them from the clock's edge at the clk pin; the model has no registers
    # whose mean arrival could serve as the reference.
    set ::clock_tree_built 0
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    if {$side eq "block"} {
        read_spef $::env(CHECK_SPEF)
    }

    # ========================================================================
    # Paths
    # ========================================================================

    set measured {}
    foreach {name kind direction port} $paths {
        set found [find_timing_paths -path_delay $kind -$direction [get_ports $port]]
        if {![llength $found]} { stop "no $kind path $direction $port" }
        set slack [get_property [lindex $found 0] slack]
        if {![string is double -strict $slack]} { stop "no slack on the $kind path $direction $port" }
        dict set measured $name $slack
        puts [format "%-14s %-4s %-5s %-16s slack %9.2f ps" $name $kind $direction $port $slack]
    }
} message]} {
    stop $message
}

# ============================================================================
# Verdict
# ============================================================================

if {$side eq "block"} {
    set channel [open $figures w]
    puts $channel $measured
    close $channel
    exit 0
}

if {![file isfile $figures]} { stop "no figures of the block in $figures" }
set channel [open $figures]
set block [read $channel]
close $channel

set misses 0
puts [format "%-14s %10s %10s %8s" path block model gap]
foreach {name kind direction port} $paths {
    if {![dict exists $block $name]} { stop "the block's figures lack $name" }
    set gap [expr {[dict get $measured $name] - [dict get $block $name]}]
    set verdict ok
    if {abs($gap) > $tolerance} {
        set verdict MISS
        incr misses
    }
    puts [format "%-14s %7.2f ps %7.2f ps %5.2f ps  %s" $name [dict get $block $name] \
        [dict get $measured $name] $gap $verdict]
}
puts [format "views-check model %s: %s, %d of %d paths beyond %s ps" [string toupper $corner] \
    [expr {$misses ? "FAIL" : "PASS"}] $misses [expr {[llength $paths] / 4}] $tolerance]
exit [expr {$misses ? 1 : 0}]
