# ============================================================================
# layout.tcl : kit views, layout and figures for the checks
# ============================================================================

source [file join [file dirname [info script]] .. flow kit_views.tcl]

set ::checks_platform $::env(CHECKS_PLATFORM)
set ::checks_macros   {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Liberty of every Vt for each corner tag given (SS, FF, TT)
proc read_views {corners} {
    set nldm $::checks_platform/lib/NLDM
    define_corners {*}[lmap tag $corners { string tolower $tag }]
    foreach tag $corners {
        set corner [string tolower $tag]
        foreach library [kit_liberty $nldm $tag {RVT LVT SLVT}] {
            read_liberty -corner $corner $library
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
