# ============================================================================
# scan_swap.tcl : plain flops become scan flops
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

set out   $::env(FLOW_OUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Registers
# ============================================================================

set registers [lmap inst [$block getInsts] {
    if {![is_register $inst]} continue
    set inst
}]
lassign [synchronizer_stages $registers {rst_n cfg_rst_n}] first second

set report [open $out/scan_swap.rpt w]
puts $report "synchronizer first stages: [llength $first]"
foreach inst $first  { puts $report "  first  [$inst getName] ([clock_root $inst])" }
puts $report "synchronizer second stages: [llength $second]"
foreach inst $second { puts $report "  second [$inst getName] ([clock_root $inst])" }

# ============================================================================
# Swap
# ============================================================================

# The kit's scan flops have only QN, as the plain ones do, so pins carry over
# by name. A flop with an asynchronous control has no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $registers {
    if {$inst in $first || $inst in $second} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        error "[$inst getName]: $master has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts $report "scan flops: $swapped"
close $report
puts "scan flops: $swapped, synchronizer stages: [llength $first] + [llength $second]"

# ============================================================================
# Clock gates
# ============================================================================

# Clock gates are LVT or SLVT; an RVT gate from the netlist takes its LVT twin.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG\w+)_ASAP7_75t_R$} $master -> cell]} {
        $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
        puts "[$inst getName]: $master to ${cell}_ASAP7_75t_L"
    }
}

global_connect
check_supply_pins

write_db  $out/scan_swap.odb
write_def $out/scan_swap.def
