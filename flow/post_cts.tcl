# Clock tree completion and timing repair

set block [ord::get_db_block]

# Clock the divider from the root net
set root_net [$block findNet $::sf_divider_clock_net]
$::sf_divider_clock_pin connect $root_net
puts "sf: divider clocked from net [$root_net getName]"

# Keep repair off the divider's output and the mux input
# The divider's output is also data for the control release logic. A hold
# buffer there would sit in the ctl_clk path too.
set divider_output [[[$::sf_divider_clock_pin getInst] findITerm QN] getNet]
set mux_input [[[$block findInst u_clock_reset.u_ctl_clk_mux] findITerm A1] getNet]
$divider_output setDoNotTouch 1
$mux_input setDoNotTouch 1

# Find the ungated leaf nets of each SRAM clock
# Walk down from the original net through tree buffers only, so that no SRAM
# lands behind a clock gate. A leaf net drives at least one flip-flop.
set leaves {}
foreach entry $::sf_sram_clock_pins {
    set root [lindex $entry 1]
    if {[dict exists $leaves $root]} continue
    set found {}
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$load findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                incr registers
            }
        }
        if {$registers} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend found [list $net [$iterm getInst]]
                }
            }
        }
    }
    if {![llength $found]} {
        error "no ungated leaf net found below $root"
    }
    dict set leaves $root $found
}

# Give each SRAM its own clock buffer beside the nearest leaf buffer
# The buffer is fed from the net above the nearest leaf, so the SRAM is
# clocked at about the leaf's delay. Hung on the leaf net itself, 80 to 116 um
# of leaf wire put the SRAMs about 175 ps behind the registers. Placed at the
# SRAM's clock pin, each buffer added about 100 um of wire to the net above,
# up to five on one net, and the leaves on that net, with two port registers
# at the south edge, came 91.5 ps after the mean at SS (run 008's tree).
# Beside the leaf buffer it adds almost no wire there and drives the long
# wire to the pin alone.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
if {$buffer_master eq "NULL"} {
    error "clock buffer BUFx12_ASAP7_75t_SL not found"
}
set sram_index 0
foreach entry $::sf_sram_clock_pins {
    lassign $entry iterm root
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    if {$parent eq "NULL"} {
        error "leaf driver [$best getName] has no input net"
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$sram_index"]
    set net [odb::dbNet_create $block "sram_clock_$sram_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "sf: %s clocked by %s from net %s" [[$iterm getInst] getName] [$buffer getName] [$parent getName]]
    incr sram_index
}
global_connect
estimate_parasitics -placement

# Read the constraints again with the tree built
# Port budgets follow the built tree, so they are set again from the mean
# clock arrival before the repair.
set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold
# The SRAM inputs need about 50 ps of hold at every corner. With BUFx2 alone
# the repair had moved the total hold slack by under a tenth after 4,400
# cells, so the HB delay cells, which the platform bars with the other weak
# cells, are freed for it.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# Bound the setup passes. Run 006 stalled at -45 ps on the release arbiter
# after 500 iterations and went on swapping the same buffers with no gain, so what is left
# is taken to the repair after global routing.
repair_timing_helper -max_iterations 500
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
