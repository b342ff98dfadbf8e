# ============================================================================
# views.tcl : hand-off views and Vt report of the final layout
# ============================================================================

source [file join [file dirname [info script]] kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
set out      $::env(VIEWS_OUT)
set top      $::env(FLOW_TOP)
set step     $::env(VIEWS_STEP)
set corner   $::env(VIEWS_CORNER)

# ============================================================================
# Corner
# ============================================================================

# One corner a session. With both loaded, the fast view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach library [kit_liberty $nldm [string toupper $corner]] {
    read_liberty $library
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ============================================================================
# Layout views
# ============================================================================

# Taps and fill carry no logic and stay out of the netlist.
if {$step eq "layout"} {
    write_def $out/$top.def
    write_abstract_lef -bloat_occupied_layers $out/$top.lef

    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {WELLTAP|SPACER} [$master getType]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$top.v
    exit
}

# ============================================================================
# Constraints
# ============================================================================

# The model's SDC has no driving cells: a driver on the clock port would be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ============================================================================
# Timing views
# ============================================================================

# A base that times as sign-off does hands off sign-off's extraction
# (FLOW_SIGNOFF_EXTRACTION), which the open extractor makes from the DEF.
if {$step eq "corner"} {
    if {[info exists ::env(FLOW_SIGNOFF_EXTRACTION)] && $::env(FLOW_SIGNOFF_EXTRACTION) eq "1"} {
        write_def $out/${top}_${corner}_extract.def
        set ::env(EXTRACT_DEF)  $out/${top}_${corner}_extract.def
        set ::env(EXTRACT_SPEF) $out/${top}_$corner.spef
        exec openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/extract.tcl \
            > $out/${top}_${corner}_extract.log 2>@1
        file delete $out/${top}_${corner}_extract.def
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/${top}_$corner.spef
    }
    read_spef  $out/${top}_$corner.spef

    write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top \
        $out/${top}_$corner.lib

    report_checks -path_delay min_max -format end -group_path_count 5
    exit
}

# ============================================================================
# Vt mix and leakage
# ============================================================================

set scene   [lindex [sta::scenes] 0]
set classes {SL SLVT L LVT R RVT}

proc leakage_uw {cell} {
    lassign [sta::instance_power $cell $::scene] internal switching leakage
    expr {$leakage * 1e6}
}

foreach group {all logic} {
    foreach vt {SLVT LVT RVT} {
        dict set figures $group $vt cells 0
        dict set figures $group $vt leakage 0.0
    }
}
dict set figures clock {SLVT 0 LVT 0 RVT 0}
dict set figures memories {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [get_cells [$inst getName]]
    if {[$master isBlock]} {
        dict lappend figures memories [list [get_full_name $cell] [$master getName] [leakage_uw $cell]]
        continue
    }
    if {[regexp {WELLTAP|SPACER} [$master getType]]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
        error "no Vt class in the cell name [$master getName]"
    }
    set vt [dict get $classes $suffix]
    set power [leakage_uw $cell]

    set groups {all logic}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { set groups {all} }
    }
    if {$groups eq "all"} {
        dict set figures clock $vt [expr {[dict get $figures clock $vt] + 1}]
    }
    foreach group $groups {
        dict with figures $group $vt {
            incr cells
            set leakage [expr {$leakage + $power}]
        }
    }
}

set channel [open $::env(VIEWS_VT_FIGURES) w]
puts $channel $figures
close $channel

# ============================================================================
# Vt report
# ============================================================================

# The session of the recovered database writes the report, with the figures
# of the recovery's input beside its own.
if {![info exists ::env(VIEWS_VT_BEFORE)]} exit

set channel [open $::env(VIEWS_VT_BEFORE)]
set before [read $channel]
close $channel
set after $figures

set report [open $out/vt.rpt w]
puts $report "Vt mix and standard-cell leakage of $top at TT"
puts $report "before  [file tail $::env(VIEWS_VT_INPUT)], the input of the Vt recovery"
puts $report "after   [file tail $::env(VIEWS_DB)], the final layout"
puts $report "leakage from the timing tool's power report with the kit's TT Liberty; taps and fill left out"

foreach group {all logic} title {"All standard cells" "Without clock cells"} {
    puts $report ""
    puts $report $title
    puts $report [format "%-8s %8s %7s %8s %7s %15s %15s" class before share after share "TT leak before" "TT leak after"]
    foreach when {before after} {
        set cell_total($when) 0
        set leakage_total($when) 0.0
        dict for {vt values} [dict get [set $when] $group] {
            incr cell_total($when) [dict get $values cells]
            set leakage_total($when) [expr {$leakage_total($when) + [dict get $values leakage]}]
        }
    }
    foreach vt {SLVT LVT RVT} {
        set row [list $vt]
        foreach when {before after} {
            set cells [dict get [set $when] $group $vt cells]
            lappend row $cells [expr {100.0 * $cells / $cell_total($when)}]
        }
        foreach when {before after} { lappend row [dict get [set $when] $group $vt leakage] }
        puts $report [format "%-8s %8d %6.1f%% %8d %6.1f%% %12.2f uW %12.2f uW" {*}$row]
    }
    puts $report [format "%-8s %8d %7s %8d %7s %12.2f uW %12.2f uW" total \
        $cell_total(before) "" $cell_total(after) "" $leakage_total(before) $leakage_total(after)]
}

puts $report ""
foreach when {before after} {
    set mix [dict get [set $when] clock]
    puts $report [format "Clock cells %-7s %5d (SLVT %d, LVT %d, RVT %d)" $when \
        [tcl::mathop::+ {*}[dict values $mix]] [dict get $mix SLVT] [dict get $mix LVT] [dict get $mix RVT]]
}

# The memories have a typical view only, which serves every corner.
puts $report ""
puts $report "Memories, typical view (listed apart, not in the totals above)"
puts $report [format "%-28s %-22s %15s" instance master "TT leak after"]
set memory_total 0.0
foreach memory [lsort -index 0 [dict get $after memories]] {
    lassign $memory name master power
    puts $report [format "%-28s %-22s %12.2f uW" $name $master $power]
    set memory_total [expr {$memory_total + $power}]
}
puts $report [format "%-51s %12.2f uW" total $memory_total]
close $report
