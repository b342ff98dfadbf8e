# ============================================================================
# patch.tcl : revision 2 cones copied into the released layout
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

set out   $::env(ECO_OUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# The same patch on release 1.0's placed database, before the clock tree,
# gives the view that the floorplan check reads. That view is not routed.
set view [expr {[info exists ::env(ECO_VIEW)] ? $::env(ECO_VIEW) : "patch"}]
set routed [expr {$view eq "patch"}]

set report [open $out/$view.rpt w]

# Edits from here on are routed at the end of the session.
if {$routed} {
    global_route -start_incremental
}

# ============================================================================
# Released cells
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts $report "released layout: [dict size $before] instances"

# Flat names keep their hierarchy characters escaped in the database.
proc db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the released layout" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# ============================================================================
# Sources of the copied logic
# ============================================================================

# An input port reaches the logic through its port buffer, so new loads go
# on the buffer's output.
proc port_source {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL"
            && [[$iterm getMTerm] getName] eq "A"} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

set new_nets  [dict create]
set new_insts {}
set tie_count 0

proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        if {$net eq "NULL"} { error "net $name exists already" }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

proc source_net {source} {
    global tie_count new_insts
    lassign $source kind first second
    switch $kind {
        new   { return [new_net $first] }
        port  { return [port_source $first] }
        cell  { return [pin_net [find_inst $first] $second] }
        added { return [new_net "eco_q_[dict get $::added_index $first]"] }
        const {
            set master [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco_tie_[incr tie_count]]
            lappend new_insts $inst
            set net [new_net eco_tie_net_$tie_count]
            [$inst findITerm [expr {$first ? "H" : "L"}]] connect $net
            return $net
        }
        default { error "unknown source '$source'" }
    }
}

# ============================================================================
# Cones
# ============================================================================

set added_index [dict create]
set added_regs  [dict create]

proc eco_register {name master outputs siblings} {
    global added_index added_regs new_insts
    set index [dict size $added_index]
    dict set added_index $name $index
    # The net of an added register carries its index alone, so the register
    # must have one output; the kit's flops have QN only.
    if {[llength $outputs] != 1} { error "$name: [llength $outputs] outputs, where one is handled" }
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} { error "cannot make $name" }
    [$inst findITerm [lindex $outputs 0]] connect [new_net "eco_q_$index"]
    dict set added_regs $name [list $inst $siblings]
    lappend new_insts $inst
}

proc eco_cell {name master connections} {
    global new_insts
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} { error "cannot make $name" }
    foreach {pin source} $connections {
        [$inst findITerm $pin] connect [source_net $source]
    }
    lappend new_insts $inst
}

# A changed point of a released register loses its old net, whose driver is
# swept below once nothing else reads it.
set changed_points {}
set orphaned {}
set rewired {}
proc eco_point {name pin source} {
    global changed_points orphaned added_regs
    if {[dict exists $added_regs $name]} {
        set inst [lindex [dict get $added_regs $name] 0]
    } else {
        set inst [find_inst $name]
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend orphaned $old
        lappend ::rewired [$old getName]
    }
    $iterm connect [source_net $source]
    lappend changed_points "$name/$pin"
}

source $::env(ECO_CONES)

puts $report "cells made: [llength $new_insts], points reconnected: [llength $changed_points]"
foreach point $changed_points { puts $report "  point   $point" }

# ============================================================================
# Dead logic
# ============================================================================

# Gates whose outputs no longer reach anything go, and so do their input
# nets' drivers in turn. Registers, macros, clock cells and ties are kept.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set work [lmap net $orphaned { $net getName }]
while {[llength $work]} {
    set net  [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    lassign [driver_of $net] kind term
    if {$kind ne "iterm"} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst] || [$inst isBlock] || [regexp {^(ICG|TIE|TAP|FILLER)} $master]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial]} continue
        if {![$iterm isOutputSignal]} {
            lappend inputs [$input getName]
            lappend rewired [$input getName]
        }
    }
    lappend removed "[$inst getName] $master"
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    lappend work {*}$inputs
}
puts $report "cells removed: [llength $removed]"
foreach line $removed { puts $report "  removed $line" }

# ============================================================================
# Target places
# ============================================================================

# Each new cell starts at the mean place of the released cells on its nets,
# or of its placed new neighbours; four rounds reach every new cell. A cell
# that reads only released nets goes beside their drivers, so that a long
# wire hangs on the new cell's output and not on a released net.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bits that the patch adds to a released register bus go beside its
# released bits, so that the stages of a widened synchronizer stay together.
set placed [dict create]
dict for {name entry} $added_regs {
    set inst [lindex $entry 0]
    if {![regexp {^(.*)\[\d+\](.*)$} $name -> stem tail]} continue
    set xs {}
    set ys {}
    foreach other [$block getInsts] {
        set other_name [$other getName]
        if {![dict exists $before $other_name]} continue
        set other_name [string map {\\/ / \\[ [ \\] ]} $other_name]
        if {![regexp {^(.*)\[\d+\](.*)$} $other_name -> other_stem other_tail]} continue
        if {$other_stem ne $stem || $other_tail ne $tail} continue
        lassign [centre $other] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
}

for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $placed $inst]} continue
        set reads_new 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] eq "CLOCK"} continue
            if {[dict exists $new_nets [$net getName]]} { set reads_new 1 }
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {!$reads_new} {
                if {[$iterm isOutputSignal]} continue
                lassign [driver_of $net] kind term
                if {$kind eq "iterm"} {
                    lassign [centre [$term getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
                continue
            }
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $before [$neighbour getName]] || [dict exists $placed $neighbour]} {
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} { error "[$inst getName] has no placed neighbour" }
}

# ============================================================================
# Shared buffers and inverters
# ============================================================================

# A copied buffer or inverter on a released net repeats what the released
# buffer tree of that net already gives. Its loads move to a released net
# of the same value, and the copy goes. A register's own output is never
# taken: its flop is weak, and a new load there slowed the core reset's
# paths to the step outputs by about 20 ps. Nor is a net on a critical path:
# the chosen net is the nearest of those whose driver has at least 150 ps of
# setup slack, or the one with the most slack. Nets on the clock, and nets
# whose logic reaches an output port before a register, are left alone, so
# that no port's timing model moves: a shared inverter on reg_rdata bit 7's
# port buffer had slowed that output by 66 ps at SS.
proc tree_nets {net depth} {
    set same     [list $net]
    set inverted {}
    if {$depth == 0} { return [list $same $inverted] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x} $master -> kind]} continue
        set output [pin_net $inst Y]
        if {[dict exists $::new_nets [$output getName]]} continue
        lassign [tree_nets $output [expr {$depth - 1}]] further_same further_inverted
        if {$kind eq "BUF"} {
            lappend same {*}$further_same
            lappend inverted {*}$further_inverted
        } else {
            lappend same {*}$further_inverted
            lappend inverted {*}$further_same
        }
    }
    return [list $same $inverted]
}

# Whether logic behind a net reaches an output port before a register.
proc reaches_port {net} {
    set seen [dict create]
    set work [list $net]
    while {[llength $work]} {
        set net  [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [$inst isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
            }
        }
    }
    return 0
}

proc usable {net} {
    if {[dict exists $::new_nets [$net getName]]} { return 0 }
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} { return 0 }
    lassign [driver_of $net] kind term
    if {$kind ne "iterm" || [is_register [$term getInst]]} { return 0 }
    expr {![reaches_port $net]}
}

proc driver_slack {net} {
    set term [lindex [driver_of $net] 1]
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[catch {get_property [get_pins $pin] slack_max} slack] || ![string is double -strict $slack]} {
        return -1e9
    }
    return $slack
}

estimate_parasitics -placement
set shared {}
foreach inst $new_insts {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master -> kind]} continue
    set input [pin_net $inst A]
    if {[dict exists $new_nets [$input getName]]} continue
    set output [pin_net $inst Y]

    lassign [tree_nets $input 6] same inverted
    set candidates [expr {$kind eq "BUF" ? $same : $inverted}]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set xs [lmap iterm $loads { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $loads { lindex [centre [$iterm getInst]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set best ""
    set most ""
    foreach candidate $candidates {
        if {![usable $candidate]} continue
        set slack [driver_slack $candidate]
        if {$most eq "" || $slack > $most_slack} {
            set most $candidate
            set most_slack $slack
        }
        if {$slack < 150} continue
        lassign [centre [[lindex [driver_of $candidate] 1] getInst]] cx cy
        set gap [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    if {$best eq ""} { set best $most }
    if {$best eq ""} continue

    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $best
    }
    puts $report [format "shared  %-12s %-20s by %-14s slack %7.1f ps" [$inst getName] $master [$best getName] \
                     [driver_slack $best]]
    lappend shared $inst
    dict unset new_nets [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set new_insts [lmap inst $new_insts { if {$inst in $shared} continue; set inst }]

# A new load on a register output that reaches a port slows that port's
# clock-to-output: the weak flop drives the added wire too, and the wire to
# tx_wait's logic on tx_count[2] had cost lx_tx_valid 17 ps at SS. Such a
# net feeds its new loads through one small buffer beside the register,
# unless they are inverters or buffers alone, which stand there already.
set isolated 0
foreach net [lsort -unique [concat {*}[lmap inst $new_insts {
    lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }
}]]] {
    if {[dict exists $new_nets [$net getName]] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    lassign [driver_of $net] kind term
    if {$kind ne "iterm" || ![is_register [$term getInst]] || ![reaches_port $net]} continue
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] ni $new_insts} continue
        set iterm
    }]
    set gates [lmap iterm $loads {
        if {[regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {![llength $gates]} continue
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_iso_[incr isolated]]
    set output [new_net eco_iso_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation {*}[[$term getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    puts $report [format "buffer  %-12s on %-14s from %s, %d new loads" [$buffer getName] [$net getName] \
                     [[$term getInst] getName] [llength $loads]]
}

# ============================================================================
# Clocks
# ============================================================================

# A new register joins the leaf net of the nearest register that shares its
# clock in the patched netlist, so it hangs on the same branch of the tree.
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The router redraws a leaf that gains a sink, which moves its other sinks'
# arrival by a few ps. A leaf none of whose registers reaches an output
# port is therefore taken before a nearer one that does, so that the ports'
# timing models keep their clock.
proc leaf_reaches_port {leaf} {
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {![is_register $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet]]} {
                return 1
            }
        }
    }
    return 0
}

set leaf_ports [dict create]
dict for {name entry} $added_regs {
    lassign $entry inst siblings
    set best ""
    set quiet ""
    foreach sibling $siblings {
        set other [find_inst $sibling]
        set leaf [pin_net $other CLK]
        if {![dict exists $leaf_ports [$leaf getName]]} {
            dict set leaf_ports [$leaf getName] [leaf_reaches_port $leaf]
        }
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
        if {[dict get $leaf_ports [$leaf getName]]} continue
        if {$quiet eq "" || $gap < $quiet_gap} {
            set quiet $other
            set quiet_gap $gap
        }
    }
    if {$quiet ne ""} { set best $quiet }
    [$inst findITerm CLK] connect [pin_net $best CLK]
    puts $report "clock   $name on [[pin_net $best CLK] getName] with [$best getName]"
}

# ============================================================================
# Scan
# ============================================================================

# As in the released layout, every new register but a synchronizer stage
# becomes a scan flop. It goes into the chain of its clock just ahead of the
# nearest scan flop, which then shifts from the new flop's output.
set registers [lmap inst [$block getInsts] { if {![is_register $inst]} continue; set inst }]
lassign [synchronizer_stages $registers {rst_n cfg_rst_n}] first second
set scan_flops [lmap inst $registers {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set inst
}]

dict for {name entry} $added_regs {
    lassign $entry inst siblings
    if {$inst in $first || $inst in $second} {
        puts $report "scan    $name is a synchronizer stage and stays a plain flop"
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        error "$name: $master has no scan twin"
    }
    set root [clock_root $inst]
    set nearest ""
    foreach other $scan_flops {
        set gap [distance $inst $other]
        if {$nearest eq "" || $gap < $nearest_gap} {
            if {[clock_root $other] ne $root} continue
            set nearest $other
            set nearest_gap $gap
        }
    }
    if {$nearest eq ""} { error "$name: no scan flop on $root" }

    set pins {}
    foreach pin {CLK D QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    set position [lsearch -exact $new_insts $inst]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] [db_name $name]]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm SE] connect [pin_net $nearest SE]

    set shift [pin_net $nearest SI]
    lappend rewired [$shift getName]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $shift
    [$nearest findITerm SI] connect [pin_net $inst QN]
    lset new_insts $position $inst
    dict set added_regs $name [list $inst $siblings]
    puts $report "scan    $name shifts from [$shift getName] into [$nearest getName] ($root)"
}

# ============================================================================
# Placement
# ============================================================================

# Fillers around each target make room; every released cell is held, so
# only the new cells are legalized, and the gaps left over are filled again.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set room [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set row   [[lindex [$block getRows] 0] getSite]
set row   [$row getHeight]
set by_row [dict create]
foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fillers} continue
    dict lappend by_row [[$other getBBox] yMin] $other
}
set cleared {}
foreach inst $new_insts {
    lassign [centre $inst] x y
    dict for {bottom row_fillers} $by_row {
        if {$bottom + $row <= $y - $row || $bottom >= $y + $row} continue
        set kept {}
        foreach other $row_fillers {
            set box [$other getBBox]
            if {[$box xMax] < $x - $room || [$box xMin] > $x + $room} {
                lappend kept $other
                continue
            }
            lappend cleared [$other getName]
            odb::dbInst_destroy $other
        }
        dict set by_row $bottom $kept
    }
}
puts $report "fillers cleared: [llength $cleared]"

set is_new [dict create]
foreach inst $new_insts { dict set is_new $inst 1 }
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
if {$routed} {
    filler_placement -prefix ECO_FILLER_ $fillers
}
global_connect

check_placement -verbose
check_supply_pins

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}
puts $report "released cells moved: $moved"
foreach inst $new_insts {
    puts $report [format "placed  %-48s %-24s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
if {$moved} {
    close $report
    error "$moved released cells moved"
}

if {!$routed} {
    close $report
    write_def $out/$view.def
    exit
}

# ============================================================================
# Global route
# ============================================================================

# Every net on a new cell, and every net that gained or lost a pin, is
# routed. A released net that only gained pins keeps its wires, and the
# router adds the branches to the new pins, so that the clock leaves and
# port paths that the new cells hang on keep their timing. A net that lost
# a pin loses its wires and is routed anew.
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
set cells [open $out/patch_cells.txt w]
foreach inst $new_insts { puts $cells [$inst getName] }
close $cells

set wires [open $out/patch_nets.txt w]
set anew 0
foreach {name net} $touched {
    if {$name in $rewired && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr anew
    }
    puts $wires $name
}
close $wires
puts $report "nets touched: [dict size $touched], of them routed anew: $anew"
puts "eco: [llength $new_insts] cells made, [llength $removed] removed, [dict size $touched] nets touched"
close $report

global_route -end_incremental -congestion_report_file $out/patch_congestion.rpt

write_db  $out/patch.odb
write_def $out/patch.def
