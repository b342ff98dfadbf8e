# ============================================================================
# cts.tcl : clock trunk, trees below its taps, repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

set out    $::env(FLOW_OUT)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Mean place of a list of iterms, each with a weight.
proc centroid {weighted} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach {iterm weight} $weighted {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set total [expr {$total + $weight}]
    }
    list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]
}

# ============================================================================
# Memories off the tree
# ============================================================================

# The tree builder would give the memories a macro tree of their own, clocked
# well before the flops. Their clock pins leave the net here and get leaf
# buffers of their own on the register tree afterwards.
#
# With FLOW_MEMORY_GATES=1 a pin behind a clock gate stays on the gate's net,
# and the gate leaves the clock net in its place. It is then neither a trunk
# sink nor moved to a centroid, and it gets no tree of its own.
set gated_memories [expr {[info exists ::env(FLOW_MEMORY_GATES)] && $::env(FLOW_MEMORY_GATES) eq "1"}]
set memory_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {$gated_memories} {
            lassign [driver_of [$iterm getNet]] kind term
            if {$kind eq "iterm" && [string match ICG* [[[$term getInst] getMaster] getName]]} {
                dict lappend memory_gates [$term getInst] $iterm
                continue
            }
        }
        dict lappend memory_clocks $inst $iterm
        $iterm disconnect
    }
}

dict for {gate pins} $memory_gates {
    set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load
    }]
    if {[llength $loads] != [llength $pins]} {
        error "[$gate getName] clocks other cells beside memory clock pins"
    }
    set input [$gate findITerm CLK]
    if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne "clk"} {
        error "[$gate getName] is not clocked from the clock net"
    }
    $input disconnect
    puts "memory gate [$gate getName]: [llength $pins] clock pins, off the clock net"
}

# ============================================================================
# Clock gates at their registers
# ============================================================================

# The placer leaves each unit's clock gate beside its enable logic in the
# north band, while its registers spread over the die. Each gate moves to the
# middle of its registers, so that its tree starts there.
set gates {}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        list $load 1
    }]
    lassign [centroid [join $loads]] x y
    $inst setLocation $x $y
    dict set gates $inst [llength $loads]
    puts [format "gate %-24s %4d registers, moved to %6.1f %6.1f" [$inst getName] \
        [llength $loads] [microns $x] [microns $y]]
}
detailed_placement

# ============================================================================
# Trunk
# ============================================================================

# The main region holds the rows up to the top of u_bstate_mem1, the north
# band the rest. Each trunk tap stands at the mean place of the registers it
# serves, a gate counting once for each of its registers.
set band_floor [expr {167.0 * $micron}]
set sinks {main {} north {}}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set region [expr {$y < $band_floor ? "main" : "north"}]
    set weight [expr {[dict exists $gates $inst] ? [dict get $gates $inst] : 1}]
    dict lappend sinks $region $iterm $weight
}
lassign [centroid [dict get $sinks main]]  main_x  main_y
lassign [centroid [dict get $sinks north]] north_x north_y

# The root stands at the pin in the southwest corner and drives the trunk to a
# split buffer in the middle of the main region, which feeds both taps. The
# trunk's wide wire (0.12 um on M4 and M5, 0.16 um on M6 and M7) has a fifth
# of the plain wire's resistance, so a repeater is needed only beyond 200 um.
lassign [[lindex [[$block findNet clk] getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set pin_y      $micron
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_nets [list clk]

set driver [insert_buffer -buffer_cell $trunk_cell -net clk \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clk_trunk_root -net_name clk_trunk]
set span   [expr {abs($main_x - $pin_x) + abs($main_y - $pin_y)}]
set stages [expr {int(ceil($span / (200.0 * $micron)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$pin_x + ($main_x - $pin_x) * $stage / double($stages)}]
    set y [expr {$pin_y + ($main_y - $pin_y) * $stage / double($stages)}]
    set name [expr {$stage == $stages ? "clk_trunk_split" : "clk_trunk_repeater"}]
    set driver [insert_buffer -buffer_cell $trunk_cell -net [[[$driver findITerm Y] getNet] getName] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name clk_trunk]
    lappend trunk_nets [[[$driver findITerm A] getNet] getName]
}
set trunk_net [[$driver findITerm Y] getNet]
lappend trunk_nets [$trunk_net getName]

set taps {}
foreach {region x y} [list main $main_x $main_y north $north_x $north_y] {
    set names [lmap {iterm weight} [dict get $sinks $region] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    set tap [insert_buffer -buffer_cell $trunk_cell -net [$trunk_net getName] -load_pins $names \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clk_tap_$region -net_name clk_tap_$region]
    dict set taps $region [[$tap findITerm Y] getNet]
    dict set tap_cells $region $tap
    puts [format "tap %-6s %5d sinks at %6.1f %6.1f" $region [llength $names] [microns $x] [microns $y]]
}
detailed_placement

# ============================================================================
# Trees below the taps
# ============================================================================

# Clock cells are LVT or SLVT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_options [list -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr none \
    {*}$::env(FLOW_CTS_OPTIONS)]

# The tree builder works only on the nets listed. The gated trees come first,
# so that the main tap's tree sees the time behind each gate and balances
# its own registers against them.
set gated_nets [lmap inst [dict keys $gates] { [[$inst findITerm GCLK] getNet] getName }]
clock_tree_synthesis -clk_nets [concat $gated_nets cfg_clk] {*}$tree_options
clock_tree_synthesis -clk_nets [lmap region {main north} { [dict get $taps $region] getName }] {*}$tree_options

# Registers behind a clock net, through buffers and gates.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $iterm
        } elseif {[regexp "$::pass_through|^ICG" [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$out getNet]]
                }
            }
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $iterms]}
}

# The north tap serves ungated registers alone, which its tree reaches well
# before the main tap's tree reaches the gated ones. Buffers in front of the
# north tap close the gap of the mean arrivals at SS to under one buffer.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

set main_registers  [registers_below [dict get $taps main]]
set north_registers [registers_below [dict get $taps north]]
set north_tap [dict get $tap_cells north]
for {set pad 0} {$pad < 16} {incr pad} {
    set gap [expr {[mean_arrival $main_registers] - [mean_arrival $north_registers]}]
    puts [format "north tap, %d pad buffers: %.1f ps behind the main tap" $pad $gap]
    if {$gap < 12.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$north_tap getName]/A] \
        -location [list [microns $north_x] [microns $north_y]] \
        -buffer_name clk_tap_north_pad -net_name clk_tap_north_pad
    estimate_parasitics -placement
}
detailed_placement

# The trunk, from the pin to the taps, gets wide wires at double spacing; the
# trees below keep the plain rule. The kit's width tables have no double
# width (M4 and M5 take 0.024 or 0.12 um, M6 and M7 0.032 or 0.16 um), and the
# router drew a width off the table at the least width, so the trunk takes
# the next width on each table.
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
    puts "trunk net $net"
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
# feeds the nearest such leaf, so that it is clocked with the flops. A gated
# pin keeps its gate: the gate takes that feed and drives the leaf, which
# drives the pin, because an ICGx1 alone cannot drive a macro clock pin
# within the tree's slew and insertion limits. The gate stands beside its
# leaf.
set branches {}
dict for {inst pins} $memory_clocks { lappend branches $pins {} }
dict for {gate pins} $memory_gates  { lappend branches $pins $gate }

set count 0
set memory_inputs {}
foreach {pins gate} $branches {
    set inst [[lindex $pins 0] getInst]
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
    set names [lmap pin $pins { string cat [$inst getName] / [[$pin getMTerm] getName] }]
    if {$gate eq ""} {
        foreach pin $pins { $pin connect $feed }
        set leaf [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$feed getName] -load_pins $names \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_memory_$count -net_name clknet_memory_$count]
        puts "[$inst getName]: leaf [$leaf getName], fed beside [$nearest getName]"
        lappend memory_inputs $leaf [$leaf findITerm A]
    } else {
        [$gate findITerm CLK] connect $feed
        set leaf [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
            -net [[[$gate findITerm GCLK] getNet] getName] -load_pins $names \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_memory_$count -net_name clknet_memory_$count]
        $gate setLocation [expr {round($x + $side * 2 * $micron)}] $y
        puts "[$inst getName]: leaf [$leaf getName] behind [$gate getName], fed beside [$nearest getName]"
        lappend memory_inputs $leaf [$gate findITerm CLK]
    }
    incr count
}
detailed_placement

# A memory far from the nearest leaf arrived up to 50 ps after the registers
# through the long wire to its own leaf. Such a leaf, or the gate in front of
# it, is fed one level higher in the tree, up to the tap, until its memory is
# within 10 ps of the registers' mean arrival at SS.
proc climb {leaf input register_mean} {
    while {1} {
        set load [lindex [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        set arrival [mean_arrival [list $load]]
        lassign [driver_of [$input getNet]] kind term
        if {$arrival <= $register_mean + 10.0 || $kind ne "iterm"} break
        if {[string match clk_tap* [[$term getInst] getName]]} break
        set upper [[[$term getInst] findITerm A] getNet]
        $input disconnect
        $input connect $upper
        estimate_parasitics -placement
    }
    return $arrival
}

# The feed of a gate can lie 100 um and more from it. Straight on the gate's
# clock pin that wire left up to 82 ps of slew at TT, over the 60 ps that
# register clock pins are held to, so a gate that sees more than 60 ps at SS
# gets a small buffer beside it, which takes the wire and then climbs in the
# gate's place.
estimate_parasitics -placement
set register_mean [mean_arrival [concat $main_registers $north_registers]]
set relays 0
foreach {leaf input} $memory_inputs {
    set arrival [climb $leaf $input $register_mean]
    set gate [$input getInst]
    if {[dict exists $memory_gates $gate]} {
        set slew [get_property [get_pins [$gate getName]/CLK] slew_max]
        if {$slew > 60.0} {
            lassign [$gate getLocation] x y
            set relay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$input getNet] getName] \
                -load_pins [list [$gate getName]/CLK] -location [list [microns $x] [microns $y]] \
                -buffer_name clkbuf_memory_feed -net_name clknet_memory_feed]
            estimate_parasitics -placement
            set arrival [climb $leaf [$relay findITerm A] $register_mean]
            puts [format "%s: %.1f ps of slew at SS, fed through %s" [$gate getName] $slew [$relay getName]]
            incr relays
        }
    }
    puts [format "%s: %.1f ps at SS, registers' mean %.1f ps" [$leaf getName] $arrival $register_mean]
}
if {$relays} {
    detailed_placement
}

# Repair would size or drop the buffers that were put in by hand.
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|tap)|^clkbuf_memory} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
foreach gate [dict keys $memory_gates] {
    set_dont_touch [$gate getName]
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# Port budgets now follow the measured mean arrival of the registers.
read_constraints $::env(FLOW_SDC)
add_shift_mode
estimate_parasitics -placement

report_clock_latency > $out/cts_latency_built.rpt

repair_timing -setup
repair_hold 10
detailed_placement

check_placement -verbose
global_connect
check_supply_pins

write_db  $out/cts.odb
write_def $out/cts.def

report_clock_skew           > $out/cts_skew.rpt
report_clock_latency        > $out/cts_latency.rpt
