# ============================================================================
# exception_paths.tcl : endpoints covered by each timing exception
# ============================================================================

# ============================================================================
# Views and layout
# ============================================================================

source [file join [file dirname [info script]] kit_views.tcl]

set platform $::env(PLATFORM_DIR)
set macros   {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# SS Liberty
set libraries [kit_liberty $platform/lib/NLDM SS]
foreach library $libraries {
    read_liberty $library
}

# routed layout
set def $::env(EXCEPTIONS_DEF)
if {![file isfile $def]} {
    error "no layout $def"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $def

# ============================================================================
# Exception statements
# ============================================================================

set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path
                        set_clock_groups set_case_analysis}
set cut_commands       {set_false_path set_clock_groups}

# {line command text} of every top-level exception in the file. A statement
# inside a block cannot be evaluated on its own, so it stops the run.
proc exception_statements {file} {
    set pattern "^\\s*([join $::exception_commands |])\\M"
    set channel [open $file]
    set statements {}
    set number 0
    set text ""
    while {[gets $channel line] >= 0} {
        incr number
        if {$text eq ""} {
            set first $number
        }
        append text $line \n
        if {[string index $line end] eq "\\" || ![info complete $text]} continue
        if {[regexp $pattern $text -> command]} {
            lappend statements [list $first $command [string trim $text]]
        } elseif {[regexp -line $pattern $text]} {
            close $channel
            error "$file:$first: an exception inside a block can't be listed"
        }
        set text ""
    }
    close $channel
    return $statements
}

# A name in the constraints that matches nothing is only a warning of the
# reader. Here it stops the run, as a count on it would be wrong.
proc read_constraints {mode file} {
    tee -quiet -variable messages [list read_sdc -mode $mode $file]
    if {$messages ne ""} {
        puts $messages
    }
    foreach message [split $messages \n] {
        if {[regexp {^\[WARNING [^]]*\].* not found} $message]} {
            error "$file: $message"
        }
    }
}

# ============================================================================
# Modes
# ============================================================================

# Clocks stay ideal. The port budgets then take no reference pin, and which
# paths an exception matches does not depend on latency.
set ::clock_tree_built 0

set out $::env(EXCEPTIONS_OUT)
file mkdir $out

# mode, line, command, path side, search options
set rows {}

foreach {mode sdc} $::env(EXCEPTIONS_MODES) {
    set statements [exception_statements $sdc]
    read_constraints $mode $sdc

    # False paths and clock groups hide the paths they cut from the search.
    # The counts are made in a copy of the mode without them, with the same
    # line numbers.
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    foreach statement $statements {
        lassign $statement line command text
        if {$command ni $cut_commands} continue
        set last [expr {$line + [llength [split $text \n]] - 2}]
        set lines [lreplace $lines $line-1 $last {*}[lrepeat [expr {$last - $line + 2}] ""]]
    }
    set copy $out/${mode}_open.sdc
    set channel [open $copy w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    read_constraints ${mode}_open $copy
    set_mode ${mode}_open

    # Arguments are evaluated now, while this mode's clocks and variables
    # stand, by putting list in place of the command.
    foreach statement $statements {
        lassign $statement line command text
        set words [uplevel #0 "list [string range $text [string length $command] end]"]

        # search options
        set options {}
        set groups {}
        for {set at 0} {$at < [llength $words]} {incr at} {
            set word [lindex $words $at]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                lappend options $word [lindex $words [incr at]]
            } elseif {$word eq "-group"} {
                lappend groups [lindex $words [incr at]]
            } elseif {$word in {-name -comment}} {
                incr at
            }
        }

        # path side
        switch -glob -- "$command [lsearch -inline -regexp $words {^-(setup|hold)$}]" {
            "set_max_delay *"       { set side max }
            "set_min_delay *"       { set side min }
            "* -hold"               { set side min }
            "* -setup"              { set side max }
            "set_multicycle_path *" { set side max }
            default                 { set side min_max }
        }

        switch $command {
            set_clock_groups {
                foreach one $groups {
                    foreach other $groups {
                        if {$one ne $other} {
                            lappend rows [list $mode $sdc $line $command $side [list -from $one -to $other]]
                        }
                    }
                }
            }
            set_case_analysis {
                lappend rows [list $mode $sdc $line $command constant [lindex $words end]]
            }
            default {
                if {![llength $options]} {
                    error "$sdc:$line: $command names no -from, -through or -to"
                }
                lappend rows [list $mode $sdc $line $command $side $options]
            }
        }
    }
}

# A mode that is read after the first scene is defined stays empty, so the
# scenes follow every read. From then on set_mode no longer moves the commands
# to another mode, and the command scene carries it instead.
foreach {mode sdc} $::env(EXCEPTIONS_MODES) {
    define_scene ss_$mode        -mode $mode        -liberty $libraries
    define_scene ss_${mode}_open -mode ${mode}_open -liberty $libraries
}

# ============================================================================
# Counts
# ============================================================================

proc endpoints {scene side options} {
    set pins {}
    foreach end [find_timing_paths -scenes $scene -path_delay $side {*}$options \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        dict set pins [$end pin] 1
    }
    return [dict keys $pins]
}

proc held_pins {} {
    set pins {}
    foreach pin [all_registers -data_pins] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set pins $pin 1
        }
    }
    return $pins
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[get_property [$pin instance] ref_name] in $::macros} {
        return macro
    }
    return [get_property $pin lib_pin_name]
}

# timed endpoints, as written
foreach {mode sdc} $::env(EXCEPTIONS_MODES) {
    set timed($mode) [llength [endpoints ss_$mode max {}]]
}

# path exceptions
set covered {}
foreach row $rows {
    lassign $row mode sdc line command side options
    if {$command eq "set_case_analysis"} continue
    dict set covered $row [endpoints ss_${mode}_open $side $options]
}

# A case analysis covers the register inputs that it alone holds constant,
# as tie cells hold others. It is lifted last, because it also cuts paths of
# the exceptions above.
foreach row $rows {
    lassign $row mode sdc line command side options
    if {$command ne "set_case_analysis"} continue
    sta::set_cmd_scene ss_${mode}_open
    set held [held_pins]
    unset_case_analysis $options
    dict set covered $row [dict keys [dict remove $held {*}[dict keys [held_pins]]]]
}

# ============================================================================
# Table
# ============================================================================

set table [open $out/exceptions.tsv w]
puts $table [join {mode sdc line command side endpoints kinds} \t]
set union {}
foreach row $rows {
    lassign $row mode sdc line command side options
    set names {}
    set kinds {}
    foreach pin [dict get $covered $row] {
        lappend names [get_full_name $pin]
        dict incr kinds [pin_kind $pin]
        if {$command ne "set_case_analysis"} {
            dict set union [get_full_name $pin] 1
        }
    }
    set name ${mode}_[file rootname [file tail $sdc]]_$line
    if {[incr written($name)] > 1} {
        append name _$written($name)
    }
    set list [open $out/$name.txt w]
    puts $list [join [lsort $names] \n]
    close $list
    puts $table [join [list $mode $sdc $line $command $side [llength $names] $kinds] \t]
    puts [format "%-6s %-18s %-20s %-8s %6d  %s" $mode [file tail $sdc]:$line $command $side [llength $names] $kinds]
}
close $table

# union over modes
set list [open $out/union.txt w]
puts $list [join [lsort [dict keys $union]] \n]
close $list

foreach {mode sdc} $::env(EXCEPTIONS_MODES) {
    puts [format "timed endpoints %-6s %6d" $mode $timed($mode)]
}
puts [format "union of path exceptions over all modes %6d" [dict size $union]]
