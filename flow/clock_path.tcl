# Control clock path repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the tree stage's database
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Find the inverter between the divider and the clock mux
set mux [$block findInst u_clock_reset.u_ctl_clk_mux]
if {$mux eq "NULL"} {
    error "control clock mux u_clock_reset.u_ctl_clk_mux not found"
}
set mux_input_net [[$mux findITerm A1] getNet]
set inverter [driver_of $mux_input_net]
if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "the control clock mux is not driven by an inverter"
}

# Walk back through the buffers that hold repair put on the divider's output
# The divider's output also feeds the control release logic as data, and its
# hold fix from the root-clocked divider landed ahead of the branch, in the
# ctl_clk path (about 340 ps at SS in run 006).
set net [[$inverter findITerm A] getNet]
set chain {}
while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "no driver on [$net getName] between the divider and the clock mux"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} break
    if {![regexp {^(HB|BUF)} $master]} {
        error "unexpected cell $master ([$driver getName]) between the divider and the clock mux"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
}
set divider_net $net
puts "sf: [llength $chain] buffers between the divider output [$divider_net getName] and the clock inverter"

# Feed the inverter from the divider directly and drop buffers left without loads
if {[llength $chain]} {
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $divider_net
    foreach buffer $chain {
        set output [[$buffer findITerm Y] getNet]
        if {[sink_count $output] == 0} {
            puts "sf: removing [$buffer getName]"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
}

# Remove the balancing buffers at the top of the ctl_clk tree
# The tree builder delayed ctl_clk to the core tree's latency, but the
# divider already puts ctl_clk behind clk.
set removed 0
set mux_output_net [[$mux findITerm Y] getNet]
while {1} {
    set sinks {}
    foreach iterm [$mux_output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] != 1} break
    set buffer [[lindex $sinks 0] getInst]
    if {![string match delaybuf_* [$buffer getName]]} break
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $mux_output_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}
puts "sf: removed $removed balancing buffers from the ctl_clk tree"

# Feed the mux's test input from the root through five buffers
# The tree builder took that pin for a register and balanced it with a chain
# of 18 delay buffers, which put the control registers about 250 ps behind
# their functional clock in capture. Straight from the root they were
# 120 ps ahead of it, and the capture hold repair then cost setup in
# functional mode. Five buffers match the divider, its inverter and wire.
set divider_clock_net [[[driver_of $divider_net] findITerm CLK] getNet]
set test_input [$mux findITerm B1]
set net [$test_input getNet]
set test_driver [driver_of $net]
if {$test_driver eq "" || ![string match ctl_test_clock_delay_* [$test_driver getName]]} {
    $test_input disconnect
    set removed 0
    while {$net ne $divider_clock_net && [sink_count $net] == 0} {
        set buffer [driver_of $net]
        if {$buffer eq "" || ![string match delaybuf_* [$buffer getName]]} break
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    lassign [$mux getLocation] mux_x mux_y
    set buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]
    set net $divider_clock_net
    for {set index 0} {$index < 5} {incr index} {
        set buffer [odb::dbInst_create $block $buffer_master "ctl_test_clock_delay_$index"]
        set output [odb::dbNet_create $block "ctl_test_clock_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $mux_x $mux_y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $test_input connect $net
    global_connect
    puts "sf: test clock input fed from [$divider_clock_net getName] through 5 buffers, $removed delay buffers removed"
}

# Move the scan link off the divider's output
# The next register of the divider's chain takes its scan input from that
# net, which repair may not touch. In run 007 that register was on ctl_clk
# and missed hold by 301 ps, so it gets a buffer of its own that repair can
# pad.
set scan_loads {}
foreach iterm [$divider_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_loads $iterm
    }
}
if {[llength $scan_loads]} {
    $divider_net setDoNotTouch 0
    set scan_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ctl_divider_scan_buffer]
    set scan_net [odb::dbNet_create $block ctl_divider_scan]
    [$scan_buffer findITerm A] connect $divider_net
    [$scan_buffer findITerm Y] connect $scan_net
    foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $scan_net
    }
    lassign [[driver_of $divider_net] getLocation] divider_x divider_y
    $scan_buffer setLocation $divider_x $divider_y
    $scan_buffer setPlacementStatus PLACED
    global_connect
}
puts "sf: [llength $scan_loads] scan inputs moved off the divider output"

# Size the inverter up and keep repair off both nets
$inverter swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
$divider_net setDoNotTouch 1
$mux_input_net setDoNotTouch 1

# Repair again with the faster control clock
set ::clock_tree_built 1
read_sdc $::env(SF_SDC_FILE)
estimate_parasitics -placement
puts "sf: control clock path repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_iterations 500
detailed_placement
check_placement -verbose
puts "sf: clock path stage after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Keep the repaired database as the tree stage's result
write_db $::env(RESULTS_DIR)/4_cts.odb
