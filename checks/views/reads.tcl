# ============================================================================
# reads.tcl : views read beside the kit's libraries and LEFs
# ============================================================================

source [file join [file dirname [info script]] .. .. flow kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set top      $::env(FLOW_TOP)
set view     $::env(CHECK_VIEW)
set macros   {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

proc stop {message} {
    puts "views-check reads [file tail $::view]: cannot run: $message"
    exit 2
}

if {![file isfile $view]} { stop "no file $view" }

if {[catch {
    # ========================================================================
    # Timing model
    # ========================================================================

    if {$::env(CHECK_SIDE) eq "model"} {
        foreach library [kit_liberty $platform/lib/NLDM [string toupper $::env(CHECK_CORNER)]] {
            read_liberty $library
        }
        read_liberty $view

        set cell [get_lib_cells -quiet */$top]
        if {[llength $cell] != 1} { stop "[llength $cell] cells named $top" }
        set pins [get_lib_pins -quiet */$top/*]
        set arcs [llength [$cell timing_arc_sets]]
        puts "model [get_full_name $cell]: [llength $pins] pins, $arcs timing arcs"
        if {![llength $pins] || !$arcs} { stop "the model has no pins or no arcs" }
    }

    # ========================================================================
    # Abstract
    # ========================================================================

    if {$::env(CHECK_SIDE) eq "abstract"} {
        set lef $platform/lef
        read_lef $lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro $macros {
            read_lef $lef/$macro.lef
        }
        read_lef $view

        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} { stop "no macro $top" }
        set width  [expr {[$master getWidth] / double([[ord::get_db] getDbuPerMicron])}]
        set height [expr {[$master getHeight] / double([[ord::get_db] getDbuPerMicron])}]
        set pins   [llength [$master getMTerms]]
        puts "abstract $top: [$master getType], $width x $height um, $pins pins"
        if {!$pins} { stop "the abstract has no pins" }
    }
} message]} {
    stop $message
}

puts "views-check reads [file tail $view]: read"
