# ============================================================================
# cts.tcl : clock trees, memories on the register tree, repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

set out   $::env(FLOW_OUT)
set block [ord::get_db_block]

# ============================================================================
# Memories off the tree
# ============================================================================

# The tree builder would give the memories a macro tree of their own, clocked
# well before the flops. Their clock pins leave the net here and get leaf
# buffers of their own on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend memory_clocks $inst $iterm
        $iterm disconnect
    }
}

# ============================================================================
# Trees
# ============================================================================

# Clock cells are LVT or SLVT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -apply_ndr none {*}$::env(FLOW_CTS_OPTIONS)

# The trunk, from the pin down to the first branches, gets double width and
# spacing; the tree below its taps keeps the plain rule.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [$block getNets] {
    if {[regexp {^(clk|clknet_0_clk|clknet_1_\w*clk)$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        puts "trunk net [$net getName]"
    }
}

# ============================================================================
# Memories on the register tree
# ============================================================================

# Leaf buffers of the ungated tree: their clock reaches the port through
# buffers alone, and they drive flops.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set flops 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} { incr flops }
    }
    lassign [source_of [[$inst findITerm A] getNet]] kind term
    if {$flops && $kind eq "bterm" && [$term getName] eq "clk"} { lappend leaves $inst }
}

# Each memory takes a leaf buffer beside its clock pins, fed from the net that
# feeds the nearest such leaf, so that it is clocked with the flops.
set micron [$block getDbUnitsPerMicron]
set count 0
dict for {inst pins} $memory_clocks {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {$x + $side * 3 * $micron}]

    set distance 1e12
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set gap [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$gap < $distance} { set distance $gap; set nearest $leaf }
    }
    set feed [[$nearest findITerm A] getNet]
    foreach pin $pins { $pin connect $feed }
    set names [lmap pin $pins { string cat [$inst getName] / [[$pin getMTerm] getName] }]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$feed getName] -load_pins $names \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name clkbuf_memory_$count -net_name clknet_memory_$count
    puts "[$inst getName]: leaf clkbuf_memory_$count, fed beside [$nearest getName]"
    incr count
}
detailed_placement

# ============================================================================
# Repair behind the tree
# ============================================================================

# Port budgets now follow the measured mean arrival of the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement

check_placement -verbose
global_connect
check_supply_pins

write_db  $out/cts.odb
write_def $out/cts.def

report_clock_skew           > $out/cts_skew.rpt
report_clock_latency        > $out/cts_latency.rpt
