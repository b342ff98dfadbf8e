# ============================================================================
# vt_mix.tcl : Vt shares of the cells and leakage at TT
# ============================================================================

source [file join [file dirname [info script]] layout.tcl]

set slvt_limit_pct 35.0
set rvt_floor_pct  30.0

set flavours  {R RVT L LVT SL SLVT}
set physical  {^(TAPCELL|FILLER|DECAP)}

# ============================================================================
# Measure one layout
# ============================================================================

proc measure {def} {
    read_views {TT}
    read_layout $def

    set counts [dict create RVT 0 LVT 0 SLVT 0]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
            continue
        }
        if {[regexp $::physical $master]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
            error "no Vt flavour in the cell name $master"
        }
        dict incr counts [dict get $::flavours $suffix]
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {!$cells} {
        error "no standard cells in $def"
    }

    # Leakage needs no activity, so no constraints are read.
    set scene [lindex [sta::scenes] 0]
    lassign [sta::design_power $scene] internal switching leakage total
    set macro_leakage 0.0
    foreach name $macros {
        lassign [sta::instance_power [get_cells $name] $scene] internal switching power total
        set macro_leakage [expr {$macro_leakage + $power}]
    }
    if {![string is double -strict $leakage] || $leakage <= 0} {
        error "no leakage from the power report"
    }

    dict create vt_cells $cells \
        vt_rvt_pct  [expr {100.0 * [dict get $counts RVT]  / $cells}] \
        vt_lvt_pct  [expr {100.0 * [dict get $counts LVT]  / $cells}] \
        vt_slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}] \
        leakage_cells_tt_uw [expr {($leakage - $macro_leakage) * 1e6}] \
        leakage_tt_uw       [expr {$leakage * 1e6}]
}

# ============================================================================
# Figures of the earlier layout
# ============================================================================

# One session holds one layout, so the earlier one is measured by a second
# session of this script, started first so that both run side by side.
proc start_elsewhere {def} {
    set session [list env VT_DEF=$def VT_BEFORE_DEF= {*}$::env(VT_SESSION) [info script]]
    open "|$session 2>@1" r
}

proc finish_elsewhere {channel def} {
    set output [read $channel]
    catch {close $channel}
    set found {}
    foreach line [split $output \n] {
        if {[regexp {^FIGURE (\S+)\s+(\S+)$} $line -> name value]} {
            dict set found $name $value
        }
    }
    foreach name {vt_cells vt_rvt_pct vt_lvt_pct vt_slvt_pct leakage_cells_tt_uw leakage_tt_uw} {
        if {![dict exists $found $name]} {
            error "the session on $def gave no $name:\n[join [lrange [split $output \n] end-10 end] \n]"
        }
    }
    return $found
}

# ============================================================================
# Check
# ============================================================================

run_check vt_mix {
    set before {}
    set earlier ""
    if {[info exists ::env(VT_BEFORE_DEF)] && $::env(VT_BEFORE_DEF) ne ""} {
        set earlier $::env(VT_BEFORE_DEF)
        if {![file isfile $earlier]} {
            error "no layout $earlier"
        }
        set channel [start_elsewhere $earlier]
    }
    set after [measure $::env(VT_DEF)]
    if {$earlier ne ""} {
        set before [finish_elsewhere $channel $earlier]
    }

    if {[dict size $before]} {
        puts [format "%-22s %12s %12s" "" before after]
        puts [format "%-22s %12d %12d" vt_cells [dict get $before vt_cells] [dict get $after vt_cells]]
        foreach name {vt_rvt_pct vt_lvt_pct vt_slvt_pct leakage_cells_tt_uw leakage_tt_uw} {
            puts [format "%-22s %12.1f %12.1f" $name [dict get $before $name] [dict get $after $name]]
        }
        figure leakage_cells_tt_before_uw [format %.2f [dict get $before leakage_cells_tt_uw]]
    }
    figure vt_cells [dict get $after vt_cells]
    foreach name {vt_rvt_pct vt_lvt_pct vt_slvt_pct} {
        figure $name [format %.1f [dict get $after $name]]
    }
    figure leakage_cells_tt_uw [format %.2f [dict get $after leakage_cells_tt_uw]]
    figure leakage_tt_uw       [format %.2f [dict get $after leakage_tt_uw]]

    set misses {}
    if {[dict get $after vt_slvt_pct] > $slvt_limit_pct} { lappend misses "SLVT over $slvt_limit_pct %" }
    if {[dict get $after vt_rvt_pct] < $rvt_floor_pct}   { lappend misses "RVT under $rvt_floor_pct %" }
    foreach miss $misses { puts "vt_mix: MISS $miss" }
    set ::vt_misses [llength $misses]
}

exit [expr {$::vt_misses ? 1 : 0}]
