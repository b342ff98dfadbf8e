# ============================================================================
# synth.tcl : gatesyn script for emt_solver at the slow corner
# ============================================================================
# Settings come from tools/synth.mk through the environment.

set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_RTL)
set sdc      $::env(SYNTH_SDC)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set stages   $::env(SYNTH_STAGES)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# LVT first: it sets the units and gives the flops and clock cells.
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
}

# memories last, since they are in ns and pF
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}

read_lef -tech    $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, the scan flops come in after the floorplan, and the
# xp cells crowd the pins.
set_dont_use {*DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and their stored polarity, so that the layout's
# scan swap and the equivalence proof can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_flatten_separator /
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $stages

report_results                > $reports/results.rpt
report_checks -path_count 20  > $reports/paths.rpt
report_cell_usage -flat       > $reports/cells.rpt
write_netlist $netlist
