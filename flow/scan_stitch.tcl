# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Scan flops by clock
# ============================================================================

set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "[$inst getName]: scan flop on clock '$root'"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Chain order
# ============================================================================

# Each chain takes a strip of the die, climbs its west half and comes down its
# east half, so both ends lie near the scan pins on the south edge.
proc chain_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half  [expr {[llength $flops] / 2}]
    set up    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    lmap flop [concat $up $down] { lindex $flop 0 }
}

# Seven chains on clk, cut into strips of equal count by x; chain 7 on cfg_clk.
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    set from [expr {$chain * $count / 7}]
    set to   [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [chain_order [lrange $core_flops $from $to]]
}
lappend chains [chain_order [dict get $domains cfg_clk]]

# ============================================================================
# Stitch
# ============================================================================

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $::env(FLOW_OUT)/scan_chains.rpt w]
foreach flops $chains chain {0 1 2 3 4 5 6 7} {
    if {![llength $flops]} { error "scan chain $chain is empty" }

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The scan output is tied low in the netlist, perhaps behind a buffer:
    # the buffer stays and takes the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [driver_of [$port getNet]] kind term
    if {$kind eq "iterm" && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        [[$term getInst] findITerm A] connect $net
    } else {
        $port connect $net
    }

    set last [lindex $flops end]
    puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $chain \
        [clock_root $last] [llength $flops] [[lindex $flops 0] getName] [$last getName]]
}
close $report

# Tie cells left without a load go.
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
puts "scan chains: [llength $chains], [join [lmap flops $chains { llength $flops }] { }] flops"
