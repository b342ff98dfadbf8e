# ============================================================================
# ir_drop.tcl : static drop of VDD and VSS at TT
# ============================================================================

source [file join [file dirname [info script]] layout.tcl]

set supply_v       0.70
set drop_limit_pct 2.5

# Macro powers of the floorplan budget, in W; a memory not listed takes the
# last entry.
set macro_power {
    fakeram7_2048x39 3.0e-3
    fakeram_256x128  2.5e-3
    *                1.5e-3
}

# The largest distance from the rail's level over the nodes of a voltage
# file, and the instance and place where it occurs.
proc worst_node {path level} {
    set channel [open $path]
    set header [gets $channel]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $channel
        error "unexpected header in $path: $header"
    }
    set drop -1.0
    set nodes 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            close $channel
            error "unreadable line in $path: $line"
        }
        incr nodes
        if {abs($voltage - $level) > $drop} {
            set drop [expr {abs($voltage - $level)}]
            set where "[string map {\\ ""} [lindex $fields 0]] ([lindex $fields end-2], [lindex $fields end-1])"
        }
    }
    close $channel
    if {!$nodes} {
        error "no nodes in $path"
    }
    list $drop $where
}

run_check ir_drop {
    read_views {TT}
    read_layout $::env(IR_DEF)
    set_wires

    # The kit leaves M8 and M9 without resistance, and the straps there are
    # the block's pins; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

    # Cell power is the vectorless estimate under the functional clocks.
    set ::clock_tree_built 1
    read_sdc $::env(IR_SDC)

    # ========================================================================
    # Loads
    # ========================================================================

    set macro_total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        foreach {pattern power} $macro_power {
            if {[string match $pattern $master]} break
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set macro_total [expr {$macro_total + $power}]
        puts [format "  %-24s %-20s %5.2f mW" [string map {\\ ""} [$inst getName]] $master [expr {$power * 1e3}]]
    }
    if {$macro_total == 0.0} {
        error "no memories found"
    }

    # ========================================================================
    # Analysis
    # ========================================================================

    # The sources are the nets' block pins, the top straps. The analysis
    # takes them for any source type, which only matters for a net without
    # pins. The worst node is read from the voltage file, which has more
    # digits than the report.
    set worst {}
    foreach {net level} [list VDD $supply_v VSS 0.0] {
        set_pdnsim_net_voltage -net $net -voltage $level
        set voltages $::env(IR_OUT)/$net.voltage.csv
        file delete $voltages
        tee -variable report [list analyze_power_grid -net $net -source_type FULL -voltage_file $voltages]
        if {![regexp {Worstcase IR drop:\s+[-0-9.eE+]+} $report]
            || ![regexp {Total power\s*:\s*([-0-9.eE+]+)\s*W} $report -> total]} {
            error "no worst-case drop or total power for $net in the report"
        }
        lassign [worst_node $voltages $level] drop where
        dict set worst $net [expr {100.0 * $drop / $supply_v}]
        puts [format "%s: worst drop %.2f mV at %s" $net [expr {$drop * 1e3}] $where]
    }

    # ========================================================================
    # Figures
    # ========================================================================

    figure power_mw          [format %.2f [expr {$total * 1e3}]]
    figure macro_power_mw    [format %.2f [expr {$macro_total * 1e3}]]
    figure ir_drop_vdd_pct   [format %.3f [dict get $worst VDD]]
    figure ir_drop_vss_pct   [format %.3f [dict get $worst VSS]]

    set ::ir_misses 0
    dict for {net pct} $worst {
        if {$pct > $drop_limit_pct} {
            puts "ir_drop: MISS $net drops [format %.2f $pct] %, over $drop_limit_pct %"
            incr ::ir_misses
        }
    }
}

exit [expr {$::ir_misses ? 1 : 0}]
