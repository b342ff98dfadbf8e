# ============================================================================
# vt_recover.tcl : threshold voltage recovery by slack
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set out   $::env(FLOW_OUT)
set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}

if {[info exists ::env(VT_SPEF)]} {
    read_spef $::env(VT_SPEF)
    set parasitics "read from [file tail $::env(VT_SPEF)]"
} elseif {$routed} {
    extract_layout $out/vt_input.spef
    set parasitics "extracted with the platform's rcx rules"
    if {[info exists ::env(FLOW_SIGNOFF_EXTRACTION)] && $::env(FLOW_SIGNOFF_EXTRACTION) eq "1"} {
        set parasitics "extracted as sign-off extracts"
    }
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# The input delays count as in the ECO stage (FLOW_HOLD_PORT_REFERENCE).
if {[info exists ::env(FLOW_HOLD_PORT_REFERENCE)] && $::env(FLOW_HOLD_PORT_REFERENCE) eq "1"} {
    source $::env(FLOW_DIR)/port_reference.tcl
}

# ============================================================================
# Typical leakage
# ============================================================================

# The kit gives each cell a leakage group without a condition, which is the
# mean over its input states. That value is taken per cell, in pW.
proc typical_leakage {files} {
    set leakage {}
    set pattern {cell \((\w+)\)|leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;}
    foreach file $files {
        set channel [open $file]
        if {[string match *.gz $file]} { zlib push gunzip $channel }
        set text [read $channel]
        close $channel
        foreach {- name value} [regexp -all -inline $pattern $text] {
            if {$name ne ""} { set cell $name } else { dict set leakage $cell $value }
        }
    }
    return $leakage
}

set typical {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                   AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib} {
        lappend typical $nldm/asap7sc7p5t_[format $group $vt]
    }
}
set leakage [typical_leakage $typical]

# ============================================================================
# Cells and their slack
# ============================================================================

set flavours {SL SLVT L LVT R RVT}

# Worst setup slack over every pin of a cell, in ps.
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst setup and hold slack of each scene, in ps.
proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        dict set slacks $name [list [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name]]
    }
    return $slacks
}

set slacks_before [scene_slacks]
report_power -corner ss

# Clock buffers, inverters and gates keep their flavour, so that the tree's
# insertion delay and skew stay as built.
set cells       {}
set clock_cells {}
set candidates  {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem suffix]} continue
    if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]} continue
    lappend cells $cell
    dict set before $cell $suffix

    set clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { set clock 1 }
    }
    if {$clock} {
        lappend clock_cells $cell
    } elseif {$suffix ne "R" && ![$inst isDoNotTouch]} {
        lappend candidates [list $cell $stem $suffix [cell_slack $cell]]
    }
}

# ============================================================================
# Recovery
# ============================================================================

set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin  $::env(VT_HOLD_MARGIN)

# Each scene keeps its slack before recovery, or the margin where that is
# lower. The shift scenes can start with hold misses of their own.
set floors {}
dict for {scene slack} $slacks_before {
    lassign $slack setup hold
    dict set floors $scene [list [expr {min($setup, $setup_margin)}] [expr {min($hold, $hold_margin)}]]
}

proc floors_held {floors} {
    dict for {scene floor} $floors {
        lassign $floor setup hold
        if {[sta::worst_slack -max -corner $scene] < $setup} { return 0 }
        if {[sta::worst_slack -min -corner $scene] < $hold}  { return 0 }
    }
    return 1
}

# Cells with the most slack go first. Each swap is timed at once and taken
# back if a cell's own slack falls under the margin, or any scene's worst
# setup or hold slack falls under its floor.
set swaps    {}
set refused  0
set skipped  0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate cell stem suffix slack
    if {$slack < $setup_margin} { incr skipped; continue }

    set tries [expr {$suffix eq "SL" ? {R L} : {R}}]
    foreach try $tries {
        if {![llength [get_lib_cells -quiet */$stem$try]]} continue
        replace_cell $cell $stem$try
        if {[cell_slack $cell] >= $setup_margin && [floors_held $floors]} {
            lappend swaps [list [get_full_name $cell] $stem$suffix $stem$try]
            break
        }
        replace_cell $cell $stem$suffix
    }
    if {[get_property $cell ref_name] eq "$stem$suffix"} { incr refused }
}

set slacks_after [scene_slacks]

# ============================================================================
# Database
# ============================================================================

write_db  $out/vt.odb
write_def $out/vt.def

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {WELLTAP|SPACER} [$master getType]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/vt.v

set channel [open $out/vt_swaps.txt w]
foreach swap $swaps { puts $channel [join $swap "  "] }
close $channel

# ============================================================================
# Report
# ============================================================================

foreach vt {SLVT LVT RVT} {
    foreach when {before after} {
        set count($when,$vt) 0
        set power($when,$vt) 0.0
    }
}
foreach cell $cells {
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> stem suffix
    foreach when {before after} vt_suffix [list [dict get $before $cell] $suffix] {
        set vt [dict get $flavours $vt_suffix]
        incr count($when,$vt)
        set power($when,$vt) [expr {$power($when,$vt) + [dict get $leakage $stem$vt_suffix]}]
    }
}
set total [llength $cells]

set clock_mix   {SLVT 0 LVT 0 RVT 0}
set clock_power 0.0
foreach cell $clock_cells {
    set name [get_property $cell ref_name]
    regexp {_(SL|L|R)$} $name -> suffix
    dict incr clock_mix [dict get $flavours $suffix]
    set clock_power [expr {$clock_power + [dict get $leakage $name]}]
}

set report [open $out/vt.rpt w]
puts $report "Threshold voltage mix of [$block getName]"
puts $report "parasitics $parasitics, setup margin $setup_margin ps, hold margin $hold_margin ps"
puts $report "leakage of the standard cells from the kit's TT Liberty, memories left out"
puts $report ""
puts $report [format "%-8s %8s %7s %8s %7s %14s %14s" flavour before share after share "TT leak before" "TT leak after"]
foreach vt {SLVT LVT RVT} {
    puts $report [format "%-8s %8d %6.1f%% %8d %6.1f%% %11.2f uW %11.2f uW" $vt \
        $count(before,$vt) [expr {100.0 * $count(before,$vt) / $total}] \
        $count(after,$vt)  [expr {100.0 * $count(after,$vt) / $total}] \
        [expr {$power(before,$vt) * 1e-6}] [expr {$power(after,$vt) * 1e-6}]]
}
set leak_before [expr {($power(before,SLVT) + $power(before,LVT) + $power(before,RVT)) * 1e-6}]
set leak_after  [expr {($power(after,SLVT) + $power(after,LVT) + $power(after,RVT)) * 1e-6}]
puts $report [format "%-8s %8d %7s %8d %7s %11.2f uW %11.2f uW" total $total "" $total "" $leak_before $leak_after]
puts $report ""
puts $report [format "%-28s %d (SLVT %d, LVT %d, RVT %d)" "clock cells, kept" [llength $clock_cells] \
    [dict get $clock_mix SLVT] [dict get $clock_mix LVT] [dict get $clock_mix RVT]]
puts $report [format "%-28s %.2f uW" "their TT leakage" [expr {$clock_power * 1e-6}]]
puts $report [format "%-28s %d" "candidates" [llength $candidates]]
puts $report [format "%-28s %d" "swapped" [llength $swaps]]
puts $report [format "%-28s %d" "under the margin, not tried" $skipped]
puts $report [format "%-28s %d" "tried and taken back" $refused]
puts $report ""
puts $report [format "%-10s %14s %14s %14s %14s" scene "setup before" "setup after" "hold before" "hold after"]
dict for {scene before} $slacks_before {
    lassign $before setup hold
    lassign [dict get $slacks_after $scene] setup_now hold_now
    puts $report [format "%-10s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $scene $setup $setup_now $hold $hold_now]
}
close $report

report_power -corner ss

# ============================================================================
# Targets
# ============================================================================

set slvt_share [expr {100.0 * $count(after,SLVT) / $total}]
set rvt_share  [expr {100.0 * $count(after,RVT) / $total}]
set faults {}
if {$slvt_share > $::env(VT_SLVT_MAX)} {
    lappend faults [format "SLVT share %.1f%% over %s%%" $slvt_share $::env(VT_SLVT_MAX)]
}
if {$rvt_share < $::env(VT_RVT_MIN)} {
    lappend faults [format "RVT share %.1f%% under %s%%" $rvt_share $::env(VT_RVT_MIN)]
}
if {[dict get $clock_mix RVT]} {
    lappend faults "[dict get $clock_mix RVT] clock cells are RVT"
}
if {![floors_held $floors]} {
    lappend faults "a scene's slack fell under its floor"
}
foreach fault $faults { puts "vt target missed: $fault" }
if {[llength $faults]} { error "Vt recovery misses its targets" }
