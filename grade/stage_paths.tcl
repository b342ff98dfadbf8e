# ============================================================================
# stage_paths.tcl : worst FMA stage and port paths at SS
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_spef -corner ss $::env(STAGE_SPEF)

set out [open $::env(STAGE_REPORT) w]

# The worst path to or from the given objects: its slack, start, end and the
# threshold voltages of the cells on its data path, or nothing where no path
# is timed. The report gives one path for each path group, and the one with
# the least slack is taken.
proc worst_path {label arguments} {
    tee -quiet -variable text [list report_checks {*}$arguments -scenes ss -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -format full -digits 1]
    set worst {}
    foreach path [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] "\x01"] 1 end] {
        set start [lindex [split $path] 0]
        regexp {\nEndpoint: (\S+)} $path -> end
        set mix {SL 0 L 0 R 0}
        set slack ""
        foreach line [split $path \n] {
            if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} break
            if {[regexp {\(\S+_ASAP7_75t_(SL|L|R)\)} $line -> flavour]} { dict incr mix $flavour }
        }
        if {$slack eq ""} { error "stage_paths: a path for $label has no slack" }
        if {![llength $worst] || $slack < [lindex $worst 1]} {
            set worst [list $label $slack $start $end [dict get $mix SL] [dict get $mix L] [dict get $mix R]]
        }
    }
    return $worst
}

proc write_row {channel row} {
    lassign $row label slack start end slvt lvt rvt
    puts $channel [format "%-22s %8.1f  SLVT %2d  LVT %2d  RVT %2d  %s -> %s" \
        $label $slack $slvt $lvt $rvt $start $end]
}

# ============================================================================
# FMA stages
# ============================================================================

# The substitution engine's FMA and both lanes' FMAs, one register group for
# each stage. The bypass is the result register back into the input
# register.
set units {u_subst_fma u_branch_unit/g_lane*.u_lane/u_fma}
set fma_cells {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    foreach unit $units {
        if {[string match "$unit/*" $name]} { lappend fma_cells $name $cell; break }
    }
}

proc registers {group} {
    set found {}
    foreach {name cell} $::fma_cells {
        foreach unit $::units {
            if {[string match "$unit/${group}_*" $name]} { lappend found $cell; break }
        }
    }
    if {![llength $found]} { error "stage_paths: no register of group $group" }
    return $found
}

proc stage_row {label arguments} {
    set row [worst_path $label $arguments]
    if {![llength $row]} { error "stage_paths: no path for $label" }
    return $row
}

puts $out "FMA stages at SS, worst setup path of each (slack in ps; cells on the data path)"
foreach {label group} {
    "issue (input)"          in
    "operand"                op
    "multiply tree"          mul
    "product add, align"     aln
    "add"                    add
    "normalize and round"    rnd
} {
    write_row $out [stage_row $label [list -to [registers $group]]]
}
write_row $out [stage_row "bypass" [list -from [registers rnd] -to [registers in]]]

# ============================================================================
# Port paths
# ============================================================================

# The five worst paths that start at an input or end at an output, each to
# or from its own port. Ports that no path reaches, such as the unread bits
# of the word formats, are passed over.
set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk}} continue
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row [worst_path $name [list $direction $port]]
    if {[llength $row]} { lappend rows $row }
}
if {[llength $rows] < 5} {
    error "stage_paths: only [llength $rows] ports have a timed path"
}
puts $out ""
puts $out "Port paths at SS, the five worst (slack in ps; cells on the data path)"
foreach row [lrange [lsort -real -index 1 $rows] 0 4] {
    write_row $out $row
}

close $out
