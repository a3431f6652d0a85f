# Clock trees

# Every clock net is built here, level by level from the sinks up, so that
# gated and ungated registers pass through the same number of drivers. The
# SRAM clock gates, slower than a leaf, skip the tap level. Loads are grouped
# by recursive bisection, and each driver is placed at the centre of its
# loads. The sizes of the levels and the cells are derived in the plan. Runs
# after the SRAM clock pins and the divider are taken off the port net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sf_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "clock_tree: cell $name not found"
    }
    return $master
}

# Split items {x y payload} into count groups of nearly equal size
# Each cut is across the longer side of the group's bounding box.
proc sf_bisect {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set low_count [expr {$count / 2}]
    set cut [expr {int(round(double([llength $items]) * $low_count / $count))}]
    return [concat [sf_bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
        [sf_bisect [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Split items into groups of at most size items, each spanning at most span
# um of width plus height (no limit if span is 0)
# Run 020's groups were cut by count alone, and a gate whose 16 registers lay
# over 46 x 46 um gave them a 177 ps slew at TT. A group wider than the span
# is cut in two again, across its longer side, until it fits or holds two
# items.
proc sf_span {group} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc sf_fit_span {group span} {
    if {[llength $group] <= 2 || [sf_span $group] <= $span} {
        return [list $group]
    }
    lassign [sf_bisect $group 2] low high
    return [concat [sf_fit_span $low $span] [sf_fit_span $high $span]]
}

proc sf_groups {items size span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [expr {([llength $items] + $size - 1) / $size}]
    set groups {}
    foreach group [sf_bisect $items $count] {
        if {$span > 0} {
            lappend groups {*}[sf_fit_span $group [expr {$span * $dbu}]]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

proc sf_centre {group} {
    set x 0
    set y 0
    foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc sf_box_centre {group} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc sf_iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Create a placed driver with a new output net
proc sf_driver {master name x y input_pin output_pin} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm $output_pin] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return [list $inst $net [$inst findITerm $input_pin]]
}

# Sort a clock net's loads into registers and clock gates
proc sf_clock_loads {net skip} {
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$inst in $skip} continue
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
            lappend registers [list {*}[sf_iterm_location $iterm] $iterm]
        } else {
            error "clock_tree: unexpected clock load [$inst getName] ($master) on [$net getName]"
        }
    }
    return [list $registers $gates]
}

# Give each group of registers a leaf buffer
proc sf_leaf_buffers {registers size span master prefix} {
    set leaves {}
    set index 0
    foreach group [sf_groups $registers $size $span] {
        lassign [sf_centre $group] x y
        lassign [sf_driver $master "${prefix}_$index" $x $y A Y] inst net input
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend leaves [list $x $y $input]
        incr index
    }
    puts "sf: clock tree: $index leaf buffers named ${prefix}_*"
    return $leaves
}

# Clone each clock gate for each group of its registers
# The first group stays on the original gate.
proc sf_gate_clones {gates size span master prefix} {
    set block [ord::get_db_block]
    set leaves {}
    set clones 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(SDFH|DFF)} $load]} {
                error "clock_tree: gate [$gate getName] drives $load, not a register"
            }
            lappend sinks [list {*}[sf_iterm_location $iterm] $iterm]
        }
        set enable [[$gate findITerm ENA] getNet]
        set test_enable [[$gate findITerm SE] getNet]
        [$gate findITerm CLK] disconnect
        $gate swapMaster $master
        set first 1
        foreach group [sf_groups $sinks $size $span] {
            lassign [sf_centre $group] x y
            if {$first} {
                set inst $gate
                set first 0
            } else {
                set inst [odb::dbInst_create $block $master "${prefix}_$clones"]
                set net [odb::dbNet_create $block "${prefix}_${clones}_out"]
                $net setSigType CLOCK
                [$inst findITerm ENA] connect $enable
                [$inst findITerm SE] connect $test_enable
                [$inst findITerm GCLK] connect $net
                foreach item $group {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            lappend leaves [list $x $y [$inst findITerm CLK]]
        }
    }
    puts "sf: clock tree: [llength $gates] clock gates cloned into [expr {[llength $gates] + $clones}]"
    return $leaves
}

set port_net [[$block findBTerm clk] getNet]
set ctl_mux [$block findInst u_clock_reset.u_ctl_clk_mux]

# Leaves of the core clock
# A clock gate drives at most 16 registers and a leaf buffer 24, which puts
# gated and ungated registers within a few picoseconds of each other. The
# control clock mux stays on the port net.
# The spans keep the registers' clock slew under 60 ps at TT. On run 020's
# routed layout (width plus height of each driver's loads against the worst
# slew at them, TT, extracted): gates spanning at most 45 um gave at most
# 48 ps and the 40 wider than 55 um up to 177 ps; leaf buffers spanning at
# most 60 um gave at most 47 ps and the five wider ones 74 to 98 ps; taps
# spanning at most 80 um gave their loads at most 44 ps and the ten wider
# ones up to 97 ps. In run 028 a leaf buffer whose 12 registers spanned 54 um,
# ten of them at one end and two 40 um away, stood at their centroid, 14 um
# from the centre of their box, and the two far registers saw 64.7 ps at TT.
# Leaf buffers therefore span at most 50 um.
set leaf_cell BUFx6f_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
set leaf_sinks 24
set gate_sinks 16
set leaf_span 50
set gate_span 45
set tap_span 80
lassign [sf_clock_loads $port_net [list $ctl_mux]] registers gates
puts "sf: clock tree: [llength $registers] ungated registers, [llength $gates] clock gates on the port net"
set leaves [sf_leaf_buffers $registers $leaf_sinks $leaf_span [sf_master $leaf_cell] sf_clock_leaf]
lappend leaves {*}[sf_gate_clones $gates $gate_sinks $gate_span [sf_master $gate_cell] sf_clock_gate]

# SRAM clock gates beside their pins
# Each gate first joins the taps' grouping as a leaf, so that it falls into
# the tap of its neighbourhood; once the trunk is built it moves up to the
# driver of that tap (see below).
set sram_gate_cell ICGx4_ASAP7_75t_SL
set sram_gates {}
foreach entry $::sf_sram_gates {
    lassign $entry gate pin
    lassign [sf_iterm_location $pin] x y
    $gate swapMaster [sf_master $sram_gate_cell]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    lappend leaves [list $x $y [$gate findITerm CLK]]
    lappend sram_gates $gate
}
puts "sf: clock tree: [llength $::sf_sram_gates] SRAM clock gates"
set ::sf_sram_gates {}

# Give each group of loads a driver
proc sf_level {loads size span master prefix} {
    set drivers {}
    set index 0
    foreach group [sf_groups $loads $size $span] {
        lassign [sf_box_centre $group] x y
        lassign [sf_driver $master "${prefix}_$index" $x $y A Y] inst net input
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lappend drivers [list $x $y $input]
        incr index
    }
    puts "sf: clock tree: $index drivers named ${prefix}_*"
    return $drivers
}

# Taps and trunk levels up to a few regional drivers
# With the spans, 110 taps make 28 drivers and then 7: the limit is 8 regional
# drivers, so that the tree keeps run 020's two trunk levels (74 taps, 19 and
# 5 drivers) rather than gaining a third, which would add a stage to the
# insertion delay.
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_cell BUFx16f_ASAP7_75t_SL
set level [sf_level $leaves 8 $tap_span [sf_master $tap_cell] sf_clock_tap]
set depth 0
while {[llength $level] > 8} {
    set level [sf_level $level 4 0 [sf_master $trunk_cell] "sf_clock_trunk${depth}"]
    incr depth
}

# SRAM clock gates one level up
# The gate's rising delay with the SRAM's 25 fF pin is about 47 ps at SS,
# against 22 ps for the BUFx12f that clocked each SRAM in release 1.0. Fed
# from a tap, the gates clocked every SRAM about 25 ps late (run 028): hold
# into the SRAM inputs and the paths out of them lost that much. Fed from the
# trunk driver above their tap, they skip the tap's delay, so the SRAMs are
# clocked about as in release 1.0, and the gate enables, with slack to spare,
# take the earlier edge instead.
if {$depth == 0} {
    error "clock_tree: no trunk level above the taps to feed the SRAM clock gates"
}
set moved 0
foreach gate $sram_gates {
    set clock_input [$gate findITerm CLK]
    set tap_net [$clock_input getNet]
    set tap ""
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tap [$iterm getInst]
        }
    }
    if {$tap eq "" || ![string match sf_clock_tap_* [$tap getName]]} {
        error "clock_tree: SRAM clock gate [$gate getName] is not fed by a tap"
    }
    set trunk_net [[$tap findITerm A] getNet]
    if {$trunk_net eq "NULL"} {
        error "clock_tree: tap [$tap getName] has no input net"
    }
    $clock_input disconnect
    $clock_input connect $trunk_net
    incr moved
    if {[llength [$tap_net getITerms]] == 1} {
        set tap_name [$tap getName]
        [$tap findITerm A] disconnect
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        puts "sf: clock tree: $tap_name removed, it has no loads left"
    }
}
puts "sf: clock tree: $moved SRAM clock gates fed from the trunk level above their taps"

# Root at the port
# The root buffer sits at the clock pin, so that the port's own driver sees
# only a short stub.
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
lassign [sf_driver [sf_master $trunk_cell] sf_clock_root $root_x $root_y A Y] root root_net root_input
$root_input connect $port_net

# Feed each regional driver straight from the root
# A common top driver at the centre of the regions sent the clock of the
# regions near the port up to the middle of the die and back. Each region's
# wire instead runs from the root up, then across, with a repeater for every
# 110 um of the longest route.
# Every route gets as many repeaters as the longest, spread along its length,
# so that the regions next to the pin are not clocked a stage early.
set repeat_distance [expr {110 * $dbu}]
set repeaters 0
foreach node $level {
    lassign $node node_x node_y
    set length [expr {abs($node_x - $root_x) + abs($node_y - $root_y)}]
    set repeaters [expr {max($repeaters, int($length / $repeat_distance))}]
}
set index 0
foreach node $level {
    lassign $node node_x node_y input
    set rise [expr {abs($node_y - $root_y)}]
    set length [expr {abs($node_x - $root_x) + $rise}]
    set net $root_net
    for {set step 1} {$step <= $repeaters} {incr step} {
        set along [expr {$length * $step / ($repeaters + 1)}]
        if {$along <= $rise} {
            set x $root_x
            set y [expr {$root_y + ($node_y > $root_y ? $along : -$along)}]
        } else {
            set x [expr {$root_x + ($node_x > $root_x ? 1 : -1) * ($along - $rise)}]
            set y $node_y
        }
        lassign [sf_driver [sf_master $trunk_cell] "sf_clock_repeater_$index" $x $y A Y] inst next repeater_input
        $repeater_input connect $net
        set net $next
        incr index
    }
    $input connect $net
}
puts "sf: clock tree: root feeds [llength $level] regional drivers through $index repeaters, $depth trunk levels"

# Control clock
# The divider's inverted output also feeds the control logic as data. Those
# loads get an inverter of their own, so that the clock inverter drives the
# mux alone.
# Placement can put buffers between the inverter and the mux (run 019), so
# the search looks through them and the mux is then fed by the inverter.
set mux_input [$ctl_mux findITerm A1]
set net [$mux_input getNet]
set clock_inverter ""
for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} break
    set driver_master [[$driver getMaster] getName]
    if {[string match INV* $driver_master]} {
        set clock_inverter $driver
        break
    }
    if {![string match BUF* $driver_master]} break
    set net [[$driver findITerm A] getNet]
}
if {$clock_inverter eq ""} {
    error "clock_tree: the control clock mux is not driven by an inverter"
}
if {[$mux_input getNet] ne [[$clock_inverter findITerm Y] getNet]} {
    set bypassed [$mux_input getNet]
    $mux_input disconnect
    $mux_input connect [[$clock_inverter findITerm Y] getNet]
    puts "sf: clock tree: the control clock mux is fed by [$clock_inverter getName], past $depth buffers"

    # remove buffers left without loads
    while {$bypassed ne "NULL" && [llength [$bypassed getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$bypassed getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || $driver eq $clock_inverter} break
        set next [[$driver findITerm A] getNet]
        puts "sf: clock tree: [$driver getName] removed, it has no loads left"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $bypassed
        set bypassed $next
    }
}
set divider_output [[$clock_inverter findITerm A] getNet]
set inverted_net [[$clock_inverter findITerm Y] getNet]

# Move the divider's other loads behind a buffer beside it
# Synthesis can hang control logic far away on the divider's output itself.
# In run 019 two such loads about 150 um off gave the divider 31 fF and a
# 152 ps slew at SS, which put ctl_clk at 431 ps against its cap of 420 ps.
set divider_buffer [odb::dbInst_create $block [sf_master BUFx2_ASAP7_75t_SL] sf_ctl_divider_buffer]
set buffered_net [odb::dbNet_create $block sf_ctl_divider_buffer_out]
set buffered 0
foreach iterm [$divider_output getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $clock_inverter} continue
    $iterm disconnect
    $iterm connect $buffered_net
    incr buffered
}
[$divider_buffer findITerm A] connect $divider_output
[$divider_buffer findITerm Y] connect $buffered_net
$divider_buffer setLocation {*}[$clock_inverter getLocation]
$divider_buffer setPlacementStatus PLACED
puts "sf: clock tree: $buffered loads of the divider moved behind sf_ctl_divider_buffer"

set data_inverter [odb::dbInst_create $block [sf_master INVx2_ASAP7_75t_SL] sf_ctl_divider_data]
[$data_inverter findITerm A] connect $buffered_net
set data_net [odb::dbNet_create $block sf_ctl_divider_data_out]
[$data_inverter findITerm Y] connect $data_net
set moved 0
foreach iterm [$inverted_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $ctl_mux} continue
    $iterm disconnect
    $iterm connect $data_net
    incr moved
}
$data_inverter setLocation {*}[$clock_inverter getLocation]
$data_inverter setPlacementStatus PLACED
$clock_inverter swapMaster [sf_master INVx3_ASAP7_75t_SL]
puts "sf: clock tree: $moved data loads moved off the control clock inverter"

# Control clock tree
# One driver at the centre of the control registers feeds taps of eight
# leaves each, which feed the leaf buffers and the gates' clones, so that the
# tree builder has nothing left to build. In run 020 the driver fed its 19
# leaves over 38 x 110 um itself, with a 139 ps slew at TT at their inputs.
set ctl_net [[$ctl_mux findITerm Y] getNet]
lassign [sf_clock_loads $ctl_net {}] registers gates
set ctl_leaves [sf_leaf_buffers $registers $leaf_sinks $leaf_span [sf_master $leaf_cell] sf_ctl_clock_leaf]
lappend ctl_leaves {*}[sf_gate_clones $gates $gate_sinks $gate_span [sf_master $gate_cell] sf_ctl_clock_gate]
set ctl_leaves [sf_level $ctl_leaves 8 $tap_span [sf_master $tap_cell] sf_ctl_clock_tap]
lassign [sf_box_centre $ctl_leaves] x y
lassign [sf_driver [sf_master $trunk_cell] sf_ctl_clock_root $x $y A Y] inst net input
foreach leaf $ctl_leaves {
    [lindex $leaf 2] connect $net
}
$input connect $ctl_net
puts "sf: clock tree: ctl_clk root feeds [llength $ctl_leaves] taps"

# Keep the tree builder off the built nets
# The flow's tree stage calls the builder unconditionally, and with no net
# left to build it would rebuild the trunk.
if {[info commands ::sf_tree_builder] eq ""} {
    rename ::clock_tree_synthesis ::sf_tree_builder
}
proc ::clock_tree_synthesis {args} {
    puts "sf: clock tree: every clock net is built, so the tree builder is not run"
}
