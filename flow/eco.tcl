# Timing ECO on the routed database
#
# Repairs the routed database with extracted parasitics and places the new,
# resized and moved cells with every other cell held. The nets whose pins
# changed lose their wires and get new guides; eco_route.tcl routes them in a
# session of their own, and eco_fill.tcl writes the result.
#
# ECO_ODB          routed database (6_final.odb of the base variant, or of
#                  the previous pass)
# ECO_SPEF_SLOW    extracted parasitics at the slow corner
# ECO_SPEF_FAST    extracted parasitics at the fast corner
# ECO_MODE         mode of this pass: flow (default) repairs slew, setup and
#                  hold with the flow's constraints; shift or capture repairs
#                  only hold in that test mode
# ECO_CHANGES_FILE written with the count of added cells, changed masters
#                  (Vt swaps among them) and nets to route again

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_nets.tcl]

set eco_mode flow
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} {
    set eco_mode $::env(ECO_MODE)
}
if {$eco_mode ni {flow shift capture}} {
    error "sf: eco mode $eco_mode is not flow, shift or capture"
}
if {![info exists ::env(ECO_CHANGES_FILE)]} {
    error "sf: eco needs ECO_CHANGES_FILE"
}
foreach name {ECO_ODB ECO_SPEF_SLOW ECO_SPEF_FAST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "sf: eco needs $name"
    }
}

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

# The parasitics are read once, before any edit: read again later, they
# would put the old wires back on nets that the repair has split.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc read_mode {mode} {
    if {$mode eq "flow"} {
        unset -nocomplain ::env(SF_MODE)
    } else {
        set ::env(SF_MODE) $mode
    }
    read_sdc $::env(SF_SDC_FILE)
}

proc report_mode {mode when} {
    puts "sf: eco $mode $when"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "sf: eco $mode $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# Record each net's pins and each cell's place and footprint
# A net is routed again when any of these changed. The kit's Vt flavours of a
# cell share one layout, so a Vt swap keeps the footprint and the wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} name
    return $name
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set signatures [dict create]
set masters [dict create]
set cell_names [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [footprint [$inst getMaster]]
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set cell_names [$inst getName] [[$inst getMaster] getName]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}

# Slack before the ECO
# The constraints keep input delays with a reference pin, which OpenSTA cannot
# replace (and deleting the clocks to read another mode crashed OpenSTA in
# run 020), so one session reads one mode. The flow's mode, whose free scan
# enable times the functional and the shift paths together, comes first; a
# pass of its own in shift and in capture then repairs the hold misses that
# only the test clocking shows.
read_mode $eco_mode
report_mode $eco_mode "before repair"

# Repair with the routed wires as the estimate for nets that keep them
remove_fillers
# Keep the incremental global route on the flow's layers
# This session sets no layer range of its own, so the global router could
# use M8 and M9. In run 028 the fourth ECO pass gave a net a guide on M8,
# which the route session refused.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# The tree stage places every clock cell (flow/clock_tree.tcl), and the ECO
# moves none of them
set moved {}

# Repair clock sinks
if {$eco_mode eq "flow"} {
    source [file join [file dirname [info script]] eco_clock.tcl]
}

# A pass whose input meets the limits of its mode changes nothing, so that a
# repeated pass in the flow's mode ends the chain once the extraction of the
# earlier passes' changes shows no miss, instead of chasing its margins.
set clean [expr {[sta::worst_slack -min] >= 0}]
# No fanout limit is set, and counting fanout violations crashed OpenROAD
# (signal 11 in sta::CheckFanouts::check) in the fourth pass of runs 035 and 036.
if {$eco_mode eq "flow"} {
    set clean [expr {$clean && [sta::worst_slack -max] >= 0
        && [sta::max_slew_violation_count] == 0
        && [sta::max_capacitance_violation_count] == 0}]
}
if {$clean} {
    puts "sf: eco $eco_mode pass finds its input within the limits and repairs nothing"
} else {
    # Slew first: on the routed wires, weak hold buffers before the SRAMs'
    # data pins missed the 320 ps limit and slowed those paths.
    if {$eco_mode eq "flow"} {
        repair_design -slew_margin 10 -cap_margin 10 -verbose
        repair_timing -setup -setup_margin 10 -skip_pin_swap -verbose
    }
    # The hold buffers serve the hold repair only. Allowed in the slew and
    # setup repair, they are taken there as weak wire repeaters, judged
    # without the new wires' parasitics.
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Place only new, resized and moved cells
# Every other placed cell keeps its place: the repair adds cells as PLACED,
# so the cells to hold are those of the routed database with their
# footprint, Vt swaps among them.
set held {}
set placed [dict create]
set free 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[lsearch -exact $moved $inst] < 0 && [dict exists $masters $name]
        && [dict get $masters $name] eq [footprint [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        dict set placed $name 1
        incr free
    }
}
# The new cells keep the flow's padding of one site to their neighbours, for
# their pins' access.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
puts "sf: eco holds [llength $held] cells and places $free new, resized or moved cells"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# The check judges legality without the padding, which held cells of an
# earlier pass need not keep.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Release the held nets whose wiring lies over a placed cell
# A new or resized cell's pins are reached on M2 through V1, and a held net's
# M1 or M2 wire, or its V1 or V2 via, over the cell leaves them no way in: in
# run 020 the route session could not clear six such shorts on M2. Each such
# net loses its wires like a changed net, and its guides are drawn from its
# wires (the incremental global route leaves nets alone whose pins stay).
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach name [dict keys $placed] {
    set box [[$block findInst $name] getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            dict lappend bins "$i $j" [list $x1 $y1 $x2 $y2]
        }
    }
}

proc covers_placed {x1 y1 x2 y2} {
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
        for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
            if {![dict exists $::bins "$i $j"]} continue
            foreach box [dict get $::bins "$i $j"] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set released {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $path_iterator begin $wire
    while {!$hit && [$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > 2} continue
            if {[covers_placed [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        lappend released $net
    }
}
# Guides from the wires, one gcell of the global route around each shape,
# as the global route writes them
set tech [[ord::get_db] getTech]
set gcell [eco_gcell $block]
foreach net $released {
    eco_release_net $net
}
puts "sf: eco releases [llength $released] held nets whose M1 or M2 wiring lies over a placed cell"

# Remove the wires of nets whose pins changed, and route them again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $net
}
puts "sf: eco routes [llength $rerouted] nets again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Slack after the repair
# The rerouted nets have no wires yet, so these figures are a guide only;
# sign-off extracts the new layout, and a later pass in the flow's mode
# repairs on that extraction.
report_mode $eco_mode "after repair, rerouted nets without parasitics"

# Write the nets to route with their guides
# The repair and the incremental global route leave more nets without wires
# than those whose pins changed (313 more in run 015), so every net without
# wires is routed again.
set count [eco_write_route_files $block $::env(RESULTS_DIR)/6_0_eco_nets.txt \
    $::env(RESULTS_DIR)/6_0_eco_guides.txt]
puts "sf: eco leaves $count nets to the route session"

# Write each master's size for the routing window
set sizes [open $::env(RESULTS_DIR)/6_0_eco_masters.txt w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $sizes [list [$master getName] [$master getWidth] [$master getHeight]]
    }
}
close $sizes

# Count what changed, so that a pass without changes keeps its input
set added 0
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr kept
    if {![dict exists $cell_names $name]} {
        incr added
    } elseif {[dict get $cell_names $name] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
set removed [expr {[dict size $cell_names] - ($kept - $added)}]
set changes [open $::env(ECO_CHANGES_FILE) w]
puts $changes "$added $swapped $removed [llength $rerouted] $count $free"
close $changes
puts "sf: eco $eco_mode pass: $added cells added, $swapped masters changed, $removed removed, $free placed, [llength $rerouted] nets changed, $count nets to route"

write_def $::env(RESULTS_DIR)/6_0_eco.def
write_db $::env(RESULTS_DIR)/6_0_eco.odb
puts "sf: eco repair done"
