# ============================================================================
# spares.tcl : spare cell groups on a grid over the rows
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set spare_pitch  20.0
set spare_prefix spare

# ============================================================================
# Masters
# ============================================================================

# The smallest RVT drive of each kind that the flow may use. The kit has no
# multiplexer, so an AO22 with an inverter on its select stands in.
set spare_kinds {
    flop   {SDFHx1}
    inv_a  {INVx1}
    inv_b  {INVx1}
    ao22   {AO22x1 AO22x2}
    buf    {BUFx2}
    nand2  {NAND2x1 NAND2xp5}
    nor2   {NOR2x1 NOR2xp33}
    tie    {TIELOx1}
    aoi21  {AOI21x1 AOI21xp5}
    oai21  {OAI21x1 OAI21xp5}
    xor2   {XOR2x1 XOR2xp5 XOR2x2}
}

proc spare_master {names} {
    foreach name $names {
        set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
        set cells  [get_lib_cells -quiet */${name}_ASAP7_75t_R]
        if {$master eq "NULL" || ![llength $cells]} continue
        if {[get_property [lindex $cells 0] dont_use]} continue
        return $master
    }
    error "spares: no usable master among $names"
}

set masters {}
set group_width 0
foreach {kind names} $spare_kinds {
    set master [spare_master $names]
    dict set masters $kind $master
    incr group_width [$master getWidth]
}

# ============================================================================
# Rows and fixed cells
# ============================================================================

# The floorplan cuts the rows around every macro and its halo and leaves the
# channels between macros without rows, so the rows alone give the area.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$row getOrient] [[$row getSite] getWidth]]
}

# Taps and any other fixed cell take their slots, keyed by row bottom.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc slot_free {y from to} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach span [dict get $::taken $y] {
        lassign $span left right
        if {$from < $right && $to > $left} { return 0 }
    }
    return 1
}

# The free start nearest to a target centre in one row, on the site grid and
# within half a pitch, or nothing.
proc free_start {row width target reach} {
    lassign $row x0 y0 x1 y1 orient site
    set first [expr {$x0 + round(($target - $width / 2.0 - $x0) / double($site)) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach start [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
            if {$start < $x0 || $start + $width > $x1} continue
            if {[slot_free $y0 $start [expr {$start + $width}]]} { return $start }
        }
    }
    return ""
}

# ============================================================================
# Grid
# ============================================================================

# The grid is centred on the core. A point that falls outside every row lies
# over a macro, a halo or a channel and gets no group.
set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $micron)}]
set reach [expr {$pitch / 2}]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch)}]
set levels  [expr {int(([$core yMax] - [$core yMin]) / $pitch)}]
set grid_x0 [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set grid_y0 [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($levels - 1) * $pitch) / 2}]

set slots {}
set skipped 0
for {set level 0} {$level < $levels} {incr level} {
    set y [expr {$grid_y0 + $level * $pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$grid_x0 + $column * $pitch}]

        set inside 0
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 1; break }
        }
        if {!$inside} { incr skipped; continue }

        # The nearest free slot in the rows within a quarter pitch above or
        # below, by distance from the point.
        set best ""
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            set rise [expr {abs(($y0 + $y1) / 2 - $y)}]
            if {$rise > $pitch / 4} continue
            set start [free_start $row $group_width $x $reach]
            if {$start eq ""} continue
            set cost [expr {$rise + abs($start + $group_width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $start $row $x $y]
            }
        }
        if {$best eq ""} { incr skipped; continue }
        lassign $best cost start row
        dict lappend taken [lindex $row 1] [list $start [expr {$start + $group_width}]]
        lappend slots $best
    }
}
if {![llength $slots]} {
    error "spares: no grid point of $spare_pitch um finds a free slot"
}

# ============================================================================
# Groups
# ============================================================================

# Inputs go to the group's tie cell and outputs stay open. The combinational
# cells and the tie stay untouched by repair. The flop is left free, because
# the tree builder must move its clock pin onto a leaf. It takes the core
# clock and scan_en, so that the stitcher puts it on a chain, and its QN gets
# a net for the stitcher to carry on from.
set clock_net  [$block findNet clk]
set enable_net [[$block findBTerm scan_en] getNet]
set spare_insts {}
set group 0
foreach slot $slots {
    lassign $slot cost start row x y
    lassign $row x0 y0 x1 y1 orient
    set tag [format %s_%02d $spare_prefix $group]

    set low [odb::dbNet_create $block ${tag}_low]
    set cells {}
    set left $start
    dict for {kind master} $masters {
        set inst [odb::dbInst_create $block $master ${tag}_$kind]
        $inst setOrient $orient
        $inst setLocation $left $y0
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        dict set cells $kind $inst
        lappend spare_insts $inst
    }

    foreach iterm [[dict get $cells tie] getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $low }
    }
    dict for {kind inst} $cells {
        if {$kind in {tie flop}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        set_dont_touch [$inst getName]
    }
    set flop [dict get $cells flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D]   connect $low
    [$flop findITerm SE]  connect $enable_net
    [$flop findITerm QN]  connect [odb::dbNet_create $block ${tag}_q]
    set_dont_touch [list [[dict get $cells tie] getName] [$low getName]]

    dict set spare_groups $group [list $x $y $left $y0 $start]
    incr group
}

# Spare cells stay where they are placed through the rest of the placement;
# the place stage frees them again once legalized.
proc spare_cells {} {
    return $::spare_insts
}

# ============================================================================
# Report
# ============================================================================

proc um {value} {
    format %.3f [expr {$value / double($::micron)}]
}

set area 0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set area_um2  [expr {$area / $micron / $micron}]
set instances [llength [$block getInsts]]

set report [open $::env(FLOW_OUT)/spares.rpt w]
puts $report [format "spare cells   %d groups, %d cells, %.1f um2, %.2f%% of %d instances" \
    $group [llength $spare_insts] $area_um2 [expr {100.0 * [llength $spare_insts] / $instances}] $instances]
puts $report [format "grid          %.1f um, %d x %d points from (%s, %s) um, %d points without a slot" \
    $spare_pitch $columns $levels [um $grid_x0] [um $grid_y0] $skipped]
puts $report ""
puts $report [format "%-8s %-24s %6s" kind master count]
dict for {kind master} $masters {
    puts $report [format "%-8s %-24s %6d" $kind [$master getName] $group]
}
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s %9s" group grid_x grid_y x y width]
dict for {index place} $spare_groups {
    lassign $place x y right bottom start
    puts $report [format "%-10s %9s %9s %9s %9s %9s" [format %s_%02d $spare_prefix $index] \
        [um $x] [um $y] [um $start] [um $bottom] [um [expr {$right - $start}]]]
}
close $report
puts "spares: $group groups of [dict size $masters] cells on a $spare_pitch um grid, $skipped points without a slot"
