# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

set lef $::env(PLATFORM_DIR)/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach file {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef/$file.lef
}
read_def $::env(PICTURE_DEF)

# The supply wires hide the cells; the picture leaves them out.
if {$::env(PICTURE_SUPPLY) eq "off"} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
