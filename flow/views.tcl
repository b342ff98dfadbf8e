# ============================================================================
# views.tcl : hand-off views of the layout at one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
set out      $::env(VIEWS_OUT)
set top      $::env(FLOW_TOP)
set corner   $::env(VIEWS_CORNER)

# ============================================================================
# Corner
# ============================================================================

# One corner a session. With both loaded, the fast view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
define_corners $corner
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $tag]
    }
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}

# ============================================================================
# Design and constraints
# ============================================================================

read_db $::env(VIEWS_DB)

# The model's SDC has no driving cells: a driver on the clock port would be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ============================================================================
# Parasitics
# ============================================================================

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}

if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${top}_$corner.spef
    read_spef  $out/${top}_$corner.spef
} else {
    # Before routing, the estimate stands in for the extraction.
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement -spef_file $out/${top}_$corner.spef
}

# ============================================================================
# Views
# ============================================================================

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top \
    $out/${top}_$corner.lib

# Abstract and netlist do not depend on the corner. Taps and fillers carry
# no logic and stay out of the netlist.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef

    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {WELLTAP|SPACER} [$master getType]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$top.v
}

report_checks -path_delay min_max -format end -group_path_count 5
