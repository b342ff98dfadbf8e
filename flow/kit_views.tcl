# ============================================================================
# kit_views.tcl : ASAP7 Liberty files of one corner
# ============================================================================

# Cell groups of each Vt in the order given, then the memories, whose one
# typical view serves every corner.
proc kit_liberty {nldm tag {vts {LVT RVT SLVT}}} {
    set files {}
    foreach vt $vts {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $nldm/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        lappend files $nldm/$macro.lib
    }
    return $files
}
