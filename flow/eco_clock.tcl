# Clock sink repair on the routed database
#
# Sourced by eco.tcl in the flow's mode, before the timing repair, so that the
# repair and every later pass time the new clock cells. Run 036's tree left a
# cloned clock gate with one of its two registers 40 um away (69 ps slew at
# TT against 60 ps) and the leaf beside the clock pin 63.6 ps ahead of the
# mean arrival at SS (window 55.6 ps). The tree stage places these cells from
# placement estimates, and the routed extraction is the first to show both.

# Register clock pin slew at SS that stands for 60 ps at TT
# Run 036's worst pin had 85.2 ps at SS and 68.95 ps at TT.
set clock_slew_limit 70.0
# A leaf whose port register's late arrival lies more than 50 ps ahead of the
# mean at SS is delayed until it lies within 35 ps. The window is 55.6 ps on
# the mean of late and early arrivals, which gave run 036's worst register
# 63.6 ps where the late arrival gives 69.4 ps.
set clock_early_limit 50.0
set clock_early_target 35.0
set clock_delay_master BUFx4f_ASAP7_75t_SL
set clock_delay_steps 3

set clock_added 0

proc clock_pin_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "sf: eco clock finds no slew at [get_full_name $pin]"
    }
    return [expr {max($rise, $fall)}]
}

proc odb_iterm {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "sf: eco clock finds no database pin for [get_full_name $pin]"
    }
    return $iterm
}

proc manhattan {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clone a clock gate beside each register whose clock pin slew is over
# Sinks of the same gate within 10 um of that register move with it.
set near [expr {10 * [$block getDbUnitsPerMicron]}]
set moved_sinks [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[clock_pin_slew $pin] <= $clock_slew_limit} continue
    set iterm [odb_iterm $pin]
    if {[dict exists $moved_sinks [[$iterm getInst] getName]]} continue
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        puts "sf: eco clock leaves [get_full_name $pin] at [format %.1f [clock_pin_slew $pin]] ps, its driver is no clock gate"
        continue
    }

    # Create the clone with the gate's inputs
    set slew [clock_pin_slew $pin]
    set register [$iterm getInst]
    set clone [odb::dbInst_create $block [$gate getMaster] "sf_eco_clock_gate_$clock_added"]
    foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
    }
    set output [odb::dbNet_create $block "sf_eco_clock_gate_${clock_added}_out"]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    lassign [$register getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED

    # Move the register and its neighbours on the same gate
    set sinks {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        if {[manhattan [$other getInst] $register] <= $near} {
            lappend sinks $other
        }
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $output
        dict set moved_sinks [[$sink getInst] getName] 1
    }
    puts [format "sf: eco clock gate %s cloned as %s beside %s for %d registers, slew %.1f ps" \
        [$gate getName] [$clone getName] [$register getName] [llength $sinks] $slew]
    incr clock_added
}

# Collect the registers on port paths, as the clock report does
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Mean arrival of clk at SS
proc clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Delay each leaf whose port registers come early
# A buffer goes in front of the leaf driver, one at a time, until the leaf's
# first port register found early lies within the target.
set mean [clock_mean]
set leaves [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $register]} continue
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset >= -$clock_early_limit} continue
    set net [[odb_iterm $pin] getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] $pin
    }
}
dict for {name pin} $leaves {
    set net [$block findNet $name]
    set leaf ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set leaf [$other getInst]
        }
    }
    if {$leaf eq ""} {
        puts [format "sf: eco clock leaves net %s at %+.1f ps of the mean at SS, it has no driver cell" \
            $name [expr {[get_property $pin arrival_max_rise] - $mean}]]
        continue
    }
    set clock_input A
    if {[string match ICG* [[$leaf getMaster] getName]]} {
        set clock_input CLK
    }
    set before [expr {[get_property $pin arrival_max_rise] - $mean}]
    for {set step 0} {$step < $clock_delay_steps} {incr step} {
        set offset [expr {[get_property $pin arrival_max_rise] - [clock_mean]}]
        if {$offset >= -$clock_early_target} break

        # Insert a buffer between the leaf driver and its clock input net
        set input [$leaf findITerm $clock_input]
        set feed [$input getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_master] "sf_eco_clock_delay_$clock_added"]
        set delayed [odb::dbNet_create $block "sf_eco_clock_delay_${clock_added}_out"]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $delayed
        $input disconnect
        $input connect $delayed
        lassign [$leaf getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr clock_added
    }
    set after [expr {[get_property $pin arrival_max_rise] - [clock_mean]}]
    puts [format "sf: eco clock leaf %s delayed by %d buffers, its port register %s from %+.1f to %+.1f ps of the mean at SS" \
        [$leaf getName] $step [get_full_name $pin] $before $after]
}
puts "sf: eco clock adds $clock_added cells"
