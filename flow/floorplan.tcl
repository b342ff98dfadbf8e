# ============================================================================
# floorplan.tcl : outline, macro placement, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set out   $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# 2963 sites wide (160.0 um), nothing lost to snapping. The height is set in
# rows, since the outline grows only in y.
set width  [expr {2963 * 0.054}]
set height [expr {$::env(FLOW_ROWS) * 0.270}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Macros
# ============================================================================

# Heights are kept on the M4 pitch (0.048 um), so that the memories' pins lie
# on tracks. The line memories stand against the north edge. The branch state
# memories stand 0.48 um clear of u_coef_mem: a register file's lowest pin is
# 0.048 um above its edge, and a wire into it that ran along the wider macro's
# top broke the M4 spacing to that macro.
set top_row [expr {floor(($height - 42.0) / 0.048) * 0.048}]

set plan [list \
    u_lu_mem        91.00    0.00  R0 \
    u_ybase_mem    111.33    0.00  MY \
    u_elim_mem     139.67    0.00  R0 \
    u_coef_mem       0.00   15.84  MY \
    u_bstate_mem0    0.00  100.32  MY \
    u_bstate_mem1    0.00  133.92  MY \
    u_node_mem0     44.00    0.00  MY \
    u_node_mem1     44.00   33.60  MY \
    u_line_mem0     90.56 $top_row MY \
    u_line_mem1    127.28 $top_row R0 ]

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
if {[llength $macros] != [llength $plan] / 4} {
    error "the netlist holds [llength $macros] macros, the plan places [expr {[llength $plan] / 4}]"
}

foreach {prefix x y orient} $plan {
    set found [lmap inst $macros {
        if {![regexp "^[string map {. \\.} $prefix](\\\\?/|\\.)" [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "$prefix: [llength $found] macros match, the plan wants one"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-16s %-26s %8.3f %8.3f %s" $prefix [[$inst getMaster] getName] \
        [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] [$inst getOrient]]
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows are cut 2 um around every macro, which also closes any gap under 1 um.
# Row pieces under 14 um beside a macro get no tap, so they are dropped. A tap
# every 25 um keeps every cell within the kit's 30 um.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2 \
    -row_min_width 14

# ============================================================================
# Pins
# ============================================================================

set west  {reg_* cfg_clk cfg_rst_n rst_n step_* sw_state*}
set north {src_* vout_*}
set east  {lx_*}
set south {scan_*}

set_io_pin_constraint -region left:170-232   -pin_names [get_ports $west]
set_io_pin_constraint -region top:4-88       -pin_names [get_ports $north]
set_io_pin_constraint -region right:170-232  -pin_names [get_ports $east]
set_io_pin_constraint -region bottom:16-42   -pin_names [get_ports $south]
set_io_pin_constraint -region bottom:2-8     -pin_names [get_ports clk]

# Pins on the north and south edges are M5, which also carries the supply
# straps to the die's edge (pdn.tcl: a pair every 5.40 um from 0.30 um, 0.12
# wide, 0.072 apart). Those stretches, with a spacing either side, take no pin.
set strap_stretches {}
for {set x 0.30} {$x < $width} {set x [expr {$x + 5.40}]} {
    set from [format %.3f [expr {max(0.0, $x - 0.06 - 0.20)}]]
    set to   [format %.3f [expr {min($width, $x + 0.192 + 0.06 + 0.20)}]]
    lappend strap_stretches -exclude top:$from-$to -exclude bottom:$from-$to
}

# A speed grade keeps the pins of the released floorplan, each on the layer,
# at the centre and of the size that its DEF gives, so that the chip sees the
# same block edge.
proc copy_pins {def} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    set pattern {\n +- (\S+) \+ NET [^\n]*\n +\+ PORT\n +\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n +\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set copied 0
    foreach {- name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $text] {
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        incr copied
    }
    set ports [llength [[ord::get_db_block] getBTerms]]
    if {$copied != $ports} {
        error "$def gives $copied pins, the netlist has $ports ports"
    }
}

if {$::env(FLOW_PIN_DEF) ne ""} {
    copy_pins $::env(FLOW_PIN_DEF)
} else {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 {*}$strap_stretches
}

# ============================================================================
# Save
# ============================================================================

write_db  $out/floorplan.odb
write_def $out/floorplan.def
