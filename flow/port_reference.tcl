# ============================================================================
# port_reference.tcl : input delays from the extracted tree, per corner
# ============================================================================

# The constraints count each port's budget from the register nearest the
# mean clock arrival. The router picks that register once, as the
# constraints are read, from the tree without wires and for both corners at
# once, while sign-off picks it on its own extraction, one corner at a time.
# Sourced once the parasitics are read, this moves the reference of every
# input delay to the register nearest the mean at the corner that checks it:
# the slow corner's for -max (setup) and the fast corner's for -min (hold).
# Output delays keep the register picked when the constraints were read.

set port_reference_modes {func {ss ff} shift {ss_shift ff_shift}}

# ============================================================================
# Mean arrival
# ============================================================================

# Rising-edge registers of the clock, without macros and clock gates, as the
# constraints' own helper takes them
proc port_reference_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lappend sinks $pin
    }
    return $sinks
}

# The register whose arrival, midway between early and late, lies nearest
# the mean at the scene, with ties taken by name
proc port_reference_pin {clock sinks scene} {
    set head "([get_name $clock] ^) r "
    set arrivals {}
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "port reference: no rising arrival of [get_name $clock] at [get_full_name $pin] in $scene"
        }
        lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}]]
    }
    if {![llength $arrivals]} {
        error "port reference: [get_name $clock] reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    set ranked [lmap entry $arrivals { list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name arrival
    puts [format "port reference: %-8s %-9s mean %7.2f ps, %s at %7.2f ps" \
              [get_name $clock] $scene $mean $name $arrival]
    return $name
}

# ============================================================================
# Input delays
# ============================================================================

# The input delays of a mode as the timer holds them, one port and clock
# edge a line: {value clock options port reference}
set port_reference_line {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -[a-z_]+)*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}

proc port_reference_delays {mode file} {
    write_sdc -mode $mode -digits 6 $file
    set delays {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {![string match "set_input_delay *-reference_pin *" $line]} continue
        if {![regexp $::port_reference_line $line -> value clock options pin port]} {
            close $handle
            error "port reference: cannot read '$line' in $file"
        }
        set options [lsearch -all -inline -not -exact $options -add_delay]
        lappend delays [list $value $clock $options $port [string map {\\ {}} $pin]]
    }
    close $handle
    return $delays
}

foreach {mode scenes} $port_reference_modes {
    lassign $scenes slow fast
    if {$slow ni [lmap scene [sta::scenes] { $scene name }]} continue
    set_mode $mode

    set chosen {}
    foreach clock [all_clocks] {
        set sinks [port_reference_sinks $clock]
        dict set chosen [get_name $clock] -max [port_reference_pin $clock $sinks $slow]
        dict set chosen [get_name $clock] -min [port_reference_pin $clock $sinks $fast]
    }

    # A delay set with -add_delay and another reference stands beside the old
    # one, so the first delay of each port and side replaces what the port
    # held, and only the next (scan_en's second clock) is added.
    set delays [port_reference_delays $mode $::env(FLOW_OUT)/port_reference_$mode.sdc]
    set replaced {}
    foreach delay $delays {
        lassign $delay value clock options port
        set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
        set others [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
        foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
            set add [expr {[dict exists $replaced $port$side] ? "-add_delay" : ""}]
            dict set replaced $port$side 1
            set_input_delay $value -clock [get_clocks $clock] $side {*}$others {*}$add \
                -reference_pin [get_pins [dict get $chosen $clock $side]] [get_ports $port]
        }
    }

    # The timer must now hold each delay against the new register alone.
    set moved [port_reference_delays $mode $::env(FLOW_OUT)/port_reference_${mode}_moved.sdc]
    foreach delay $moved {
        lassign $delay value clock options port pin
        set side [lsearch -inline -regexp $options {^-(min|max)$}]
        if {$side eq "" || $pin ne [dict get $chosen $clock $side]} {
            error "port reference: $mode keeps $port against $pin ($clock $options)"
        }
    }
    if {[llength $moved] < [llength $delays]} {
        error "port reference: $mode held [llength $delays] input delays and holds [llength $moved]"
    }
    puts "port reference: $mode, [llength $moved] input delays moved"
}
set_mode func
