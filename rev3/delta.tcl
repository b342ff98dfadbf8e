# ============================================================================
# delta.tcl : reader of revision 3's delta netlist
# ============================================================================

# Each gate becomes a dict of name, kind and pins (pin to net), each pin line
# a pair of released pin and new net. Any other line stops the reader.
proc read_delta {path} {
    set gates {}
    set moves {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            gate {
                set pins {}
                foreach word [lrange $words 3 end] {
                    if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} {
                        error "delta: line $number: '$word' is not pin=net"
                    }
                    dict set pins $pin $net
                }
                lappend gates [dict create name [lindex $words 1] kind [lindex $words 2] pins $pins]
            }
            pin {
                if {[llength $words] != 3} { error "delta: line $number: a pin line takes a pin and a net" }
                lappend moves [lrange $words 1 2]
            }
            default {
                error "delta: line $number: '[lindex $words 0]' is neither gate nor pin"
            }
        }
    }
    close $file
    if {![llength $gates]} { error "delta: $path holds no gate" }
    return [list $gates $moves]
}

proc is_new_net {name} {
    return [string match rev3_* $name]
}

# The released pin of a pin line, as instance and terminal
proc released_pin {block path} {
    set slash [string last / $path]
    set inst  [$block findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "delta: no instance for $path" }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "delta: no pin $path" }
    return $iterm
}

# A spare instance's group and kind from its name, spare_NN_kind
proc spare_kind {name} {
    if {![regexp {^spare_(\d+)_([a-z0-9_]+)$} $name -> group kind]} { return "" }
    return [list $group [string map {inv_a inv inv_b inv} $kind]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
