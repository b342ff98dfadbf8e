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
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty -corner $corner $nldm/$macro.lib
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
tee -quiet -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
puts $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[WARNING [^]]*\].* not found} $line]} {
        error "constraints name what the design lacks: $line"
    }
}

# ============================================================================
# Wires
# ============================================================================

source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock nets are estimated on the mesh layers they will be routed on.
set_wire_rc -clock -layers {M5 M6}

# Layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
