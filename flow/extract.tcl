# ============================================================================
# extract.tcl : open extraction of a routed DEF, as sign-off's
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lef      $platform/lef

read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance
# The technology LEF gives the cut layers none, so they take the kit's
# values, which setRC.tcl gives in kilohms.
set handle [open $platform/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)$} [read $handle]]
close $handle
if {![llength $vias]} {
    error "extract: no via resistance in $platform/setRC.tcl"
}
foreach {- layer kilohms} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
