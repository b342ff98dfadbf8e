# ============================================================================
# layout.tcl : kit views, layout and figures for the checks
# ============================================================================

set ::checks_platform $::env(CHECKS_PLATFORM)
set ::checks_macros   {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Liberty of every Vt for each corner tag given (SS, FF, TT), with the
# memories' typical view, which serves every corner.
proc read_views {corners} {
    set nldm $::checks_platform/lib/NLDM
    define_corners {*}[lmap tag $corners { string tolower $tag }]
    foreach tag $corners {
        set corner [string tolower $tag]
        foreach vt {RVT LVT SLVT} {
            foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                           AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $nldm/asap7sc7p5t_[format $group $vt $tag]
            }
        }
        foreach macro $::checks_macros {
            read_liberty -corner $corner $nldm/$macro.lib
        }
    }
}

proc read_layout {def} {
    if {![file isfile $def]} {
        error "no layout $def"
    }
    set lef $::checks_platform/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::checks_macros {
        read_lef $lef/$macro.lef
    }
    read_def $def
    puts "layout $def: [llength [[ord::get_db_block] getInsts]] instances"
}

# Wire values of the kit, with clock nets on the M5 and M6 mesh layers as the
# specification estimates them.
proc set_wires {} {
    source $::checks_platform/setRC.tcl
    set_wire_rc -clock -layers {M5 M6}
}

proc figure {name value} {
    puts [format "FIGURE %-28s %s" $name $value]
}

# Runs the check body; any error (a missing file, an unreadable report, a
# crash inside the tool) ends the session with a non-zero status.
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "$name: cannot run: $message"
        exit 2
    }
}
