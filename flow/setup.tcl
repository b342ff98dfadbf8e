# ============================================================================
# setup.tcl : views, corners, design and wire values
# ============================================================================

set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
set lef      $platform/lef

# ============================================================================
# Corners
# ============================================================================

define_corners ss ff

# LVT first, as in synthesis; the memories have one typical view for both.
source $::env(FLOW_DIR)/kit_views.tcl
set corner_libraries {}
foreach {corner tag} {ss SS ff FF} {
    foreach file [kit_liberty $nldm $tag] {
        read_liberty -corner $corner $file
        dict lappend corner_libraries $corner $file
    }
}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_lef $lef/asap7_tech_1x_201209.lef
    read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_lef $lef/$macro.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}

# Behind the tree, clocks are propagated and port budgets follow the measured
# mean arrival.
if {[info exists ::env(FLOW_TREE_BUILT)]} {
    set ::clock_tree_built $::env(FLOW_TREE_BUILT)
}

# A name in the constraints that matches nothing is only a warning of the
# reader; here it stops the run.
proc read_constraints {file args} {
    tee -quiet -variable messages [list read_sdc {*}$args $file]
    puts $messages
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING [^]]*\].* not found} $line]} {
            error "constraints name what the design lacks: $line"
        }
    }
}

set_mode func
read_constraints $::env(FLOW_SDC)

# Behind the tree the shift mode is timed beside the functional one, at both
# corners, so that repair sees the scan enable's paths, which the functional
# mode holds still.
proc add_shift_mode {} {
    read_constraints $::env(FLOW_SHIFT_SDC) -mode shift
    if {"ss_shift" in [lmap scene [sta::scenes] { $scene name }]} return
    foreach corner {ss ff} {
        define_scene ${corner}_shift -mode shift -liberty [dict get $::corner_libraries $corner]
    }
    set_mode func
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    add_shift_mode
}

# ============================================================================
# Timing summary
# ============================================================================

proc write_summary {file} {
    set figures [list \
        "setup wns ss" [sta::worst_slack -max -corner ss] \
        "setup tns ss" [sta::total_negative_slack -max -corner ss] \
        "setup wns ff" [sta::worst_slack -max -corner ff] \
        "hold wns ss"  [sta::worst_slack -min -corner ss] \
        "hold wns ff"  [sta::worst_slack -min -corner ff] \
        "hold tns ff"  [sta::total_negative_slack -min -corner ff]]
    if {"ss_shift" in [lmap scene [sta::scenes] { $scene name }]} {
        lappend figures "hold shift ss" [sta::worst_slack -min -corner ss_shift] \
                        "hold shift ff" [sta::worst_slack -min -corner ff_shift]
    }
    set summary [open $file w]
    foreach {label value} $figures {
        puts $summary [format "%-14s %9.1f ps" $label $value]
    }
    close $summary
}

# ============================================================================
# Wires
# ============================================================================

source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock nets are estimated on the mesh layers they will be routed on. A base
# that times as sign-off does names a file of values measured against its
# extraction instead (FLOW_WIRE_RC).
if {[info exists ::env(FLOW_WIRE_RC)] && $::env(FLOW_WIRE_RC) ne ""} {
    source $::env(FLOW_WIRE_RC)
} else {
    set_wire_rc -clock -layers {M5 M6}
}

# Layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Hold repair. With FLOW_HOLD_DELAY_CELLS=1 the kit's delay cells are freed
# for it alone, since they give an end its delay in less area than buffers.
proc repair_hold {margin args} {
    set delay_cells [expr {[info exists ::env(FLOW_HOLD_DELAY_CELLS)] && $::env(FLOW_HOLD_DELAY_CELLS) eq "1"}]
    if {$delay_cells} {
        unset_dont_use {HB*xp67_ASAP7*}
    }
    repair_timing -hold -hold_margin $margin {*}$args
    if {$delay_cells} {
        set_dont_use {HB*xp67_ASAP7*}
    }
}

# ============================================================================
# Extraction
# ============================================================================

# The router's own extraction gives the clock trunk about a third of the
# resistance that sign-off's gives, because it leaves the vias out, and
# other capacitance. With FLOW_SIGNOFF_EXTRACTION=1 the layout is written as
# DEF and extracted by the open extractor with the kit's via resistance, as
# sign-off extracts it.
proc extract_layout {spef} {
    if {[info exists ::env(FLOW_SIGNOFF_EXTRACTION)] && $::env(FLOW_SIGNOFF_EXTRACTION) eq "1"} {
        set def [file rootname $spef]_extract.def
        write_def $def
        set ::env(EXTRACT_DEF)  $def
        set ::env(EXTRACT_SPEF) $spef
        exec openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/extract.tcl \
            > [file rootname $spef]_extract.log 2>@1
        file delete $def
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
}
