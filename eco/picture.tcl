# ============================================================================
# picture.tcl : new cells and rerouted nets of the ECO
# ============================================================================

set lef $::env(PLATFORM_DIR)/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach file {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef/$file.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc read_names {file} {
    set names [dict create]
    set channel [open $file]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} { dict set names $name 1 }
    }
    close $channel
    return $names
}
set cells [read_names $::env(PICTURE_CELLS)]
set nets  [read_names $::env(PICTURE_NETS)]

# Only the macros, the new cells and the wires of the rerouted nets stay.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    } elseif {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [dict exists $cells [$inst getName]]} continue
    odb::dbInst_destroy $inst
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
