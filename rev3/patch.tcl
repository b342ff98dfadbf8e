# ============================================================================
# patch.tcl : revision 3 wired onto release 1.3's spare cells
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
source $::env(REV3_DIR)/delta.tcl

set out   $::env(REV3_OUT)
set block [ord::get_db_block]

lassign [read_delta $::env(REV3_DELTA)] gates moves

# ============================================================================
# Map
# ============================================================================

set spares [dict create]
set file [open $::env(REV3_MAP)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [string match "gate *" $line]} continue
    lassign [regexp -all -inline {\S+} $line] gate kind spare
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "patch: the map names $spare, which release 1.3 lacks" }
    if {[lindex [spare_kind $spare] 1] ne $kind} { error "patch: $spare is no $kind" }
    dict set spares $gate $inst
}
close $file
foreach gate $gates {
    if {![dict exists $spares [dict get $gate name]]} {
        error "patch: the map has no spare for [dict get $gate name]"
    }
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edits from here on are routed at the end of the session.
global_route -start_incremental

# ============================================================================
# Nets
# ============================================================================

# A flop's QN keeps the spare's net, which the scan chain runs on, so the
# delta's name for it stands for that net.
set alias [dict create]
foreach gate $gates {
    if {[dict get $gate kind] ne "flop"} continue
    set qn [[[dict get $spares [dict get $gate name]] findITerm QN] getNet]
    dict set alias [dict get $gate pins QN] $qn
}

proc delta_net {name} {
    if {[dict exists $::alias $name]} { return [dict get $::alias $name] }
    set net [$::block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![is_new_net $name]} { error "patch: release 1.3 has no net $name" }
    return [odb::dbNet_create $::block $name]
}

# ============================================================================
# Gates
# ============================================================================

# The used inputs leave their group's tie net. A flop keeps its clock, scan
# input and scan enable, and its QN stays on its net.
set touched [dict create]
set rewired [dict create]
foreach gate $gates {
    set inst [dict get $spares [dict get $gate name]]
    $inst setDoNotTouch 0
    dict for {pin name} [dict get $gate pins] {
        if {[dict get $gate kind] eq "flop" && $pin eq "QN"} {
            dict set touched [[delta_net $name] getName] 1
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![$iterm isInputSignal]} { error "patch: output [$inst getName]/$pin is already on [$old getName]" }
            $old setDoNotTouch 0
            $iterm disconnect
            dict set rewired [$old getName] 1
        }
        set net [delta_net $name]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch 1
}

# ============================================================================
# Released pins
# ============================================================================

foreach move $moves {
    lassign $move path name
    set iterm [released_pin $block $path]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "patch: $path is not connected" }
    $iterm disconnect
    dict set rewired [$old getName] 1
    set net [delta_net $name]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# ============================================================================
# Checks of the edit
# ============================================================================

# No cell may be made, removed, moved, resized or turned.
set after 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "patch: $name was made" }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "patch: $name was moved or changed"
    }
    incr after
}
if {$after != [dict size $before]} { error "patch: [expr {[dict size $before] - $after}] cells were removed" }

# Every new net has exactly one driver and at least one load.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { error "patch: net $name has $drivers drivers and $loads loads" }
}

# ============================================================================
# Global route
# ============================================================================

# A net that lost a pin loses its wires and is routed anew. A released net
# that only gained pins keeps its wires, and the router adds the branches.
set wires [open $out/patch_nets.txt w]
set anew 0
foreach name [lsort [dict keys [dict merge $touched $rewired]]] {
    set net [$block findNet $name]
    if {[dict exists $rewired $name] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr anew
    }
    puts $wires $name
}
close $wires

set cells [open $out/patch_cells.txt w]
foreach gate $gates { puts $cells [[dict get $spares [dict get $gate name]] getName] }
close $cells

puts "patch: [llength $gates] spares wired, [llength $moves] released pins moved,\
      [dict size [dict merge $touched $rewired]] nets touched, $anew of them routed anew"

global_route -end_incremental -congestion_report_file $out/patch_congestion.rpt

write_db  $out/patch.odb
write_def $out/patch.def
