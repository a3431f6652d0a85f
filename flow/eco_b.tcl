# Revision B on the routed revision A database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_b_pins.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

foreach name {ECO_ODB ECO_SPEF_SLOW ECO_SPEF_FAST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "sf: eco_b needs $name"
    }
}
foreach name {ECO_NETS_FILE ECO_GUIDE_FILE ECO_MASTER_FILE ECO_PATCHED_DEF} {
    if {![info exists ::env($name)]} {
        error "sf: eco_b needs $name"
    }
}

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set ::clock_tree_built 1

# Slack of the base with its extracted wires
# One session reads one mode, the flow's, because OpenSTA cannot replace an
# input delay that has a reference pin.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
unset -nocomplain ::env(SF_MODE)
read_sdc $::env(SF_SDC_FILE)

proc report_eco {when} {
    puts "sf: eco_b $when"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "sf: eco_b $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
    sf_report_port_slack $when slow fast
}
report_eco "base, east pins"

# Record each net's pins and each cell's place and footprint
# A net is routed again when any of these changed. The kit's Vt flavours of a
# cell share one layout, so a Vt swap keeps the footprint and the wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
    return $name
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [$inst getLocation] [$inst getOrient] [footprint [[$inst getMaster] getName]]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set signatures [dict create]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set routed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
    if {[$net getWire] ne "NULL"} {
        dict set routed [$net getName] 1
    }
}

# Freeze the clock network, the registers and the macros
# The clock network is every pin behind the registers' clock pins, back to
# the clock port, the divider and the clock mux included.
set clock_insts [dict create]
set clock_nets [dict create]
foreach pin [get_fanin -to [all_registers -clock_pins] -flat] {
    if {![get_property $pin is_port]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set clock_insts [$inst getName] $inst
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
        dict set clock_nets [$net getName] $net
    }
}
foreach cell [all_registers] {
    set inst [sta::sta_to_db_inst $cell]
    dict set clock_insts [$inst getName] $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set clock_insts [$inst getName] $inst
    }
}
puts "sf: eco_b holds [dict size $clock_insts] clock cells, registers and macros and [dict size $clock_nets] clock nets"

# Move the pins and remove their old wires
# Each bterm is taken off its net and put back, so that the incremental
# global route sees the net as changed.
# Keep the incremental global route on the flow's layers
# This session sets no layer range of its own, so the global router could
# use M8 and M9. In run 028 the fourth ECO pass gave a net a guide on M8,
# which the route session refused.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set pin_nets [sf_place_north_pins]
foreach net $pin_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
}

# Take out the fill, which the fill step places again
remove_fillers

# Estimate the wires of the moved pins
# The extracted wires of the pin nets now lead to the east edge. Placement
# estimates replace them on every net, so the repair works on one model.
estimate_parasitics -placement
report_eco "north pins before repair, estimated wires"

# Limit the repair to the paths of the moved pins
# Only cells between the moved ports and their registers may change, and only
# nets that touch them or a moved port.
set moved_inputs [get_ports {bi_* ack_*} -filter "direction == input"]
set moved_outputs [get_ports {bi_* ack_*} -filter "direction == output"]
if {[llength $moved_inputs] + [llength $moved_outputs] != [llength $pin_nets]} {
    error "sf: eco_b expected [llength $pin_nets] bi_ and ack_ ports"
}
set cone [dict create]
foreach cell [concat [get_fanout -from $moved_inputs -flat -only_cells] \
        [get_fanin -to $moved_outputs -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $clock_insts [$inst getName]]} continue
    dict set cone [$inst getName] 1
}
set touchable_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set free [expr {[llength [$net getBTerms]] > 0 && [lsearch -exact $pin_nets $net] >= 0}]
    foreach iterm [$net getITerms] {
        if {[dict exists $cone [[$iterm getInst] getName]]} {
            set free 1
            break
        }
    }
    if {$free && ![dict exists $clock_nets [$net getName]]} {
        incr touchable_nets
    } else {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $cone [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "sf: eco_b may change [dict size $cone] cells and $touchable_nets nets on the moved pins' paths"

# Repair slew, setup and then hold
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Setup is repaired by sizing and Vt swaps alone. With gate cloning the
# repair stopped with ODB-0373 (a connection to a dont_touch net), and with
# buffering it stopped with RSZ-3006.
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose

# Hold repair can meet the same fault, and the base's own hold misses lie
# outside the repair's scope, so a failure is reported and the ECO goes on.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
    puts "sf: eco_b hold repair stopped: $message"
}
report_eco "north pins after repair, estimated wires"

# Place only new and resized cells
# Every other cell is locked in place, Vt swaps among them.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set held {}
set free 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name]
        && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        incr free
    }
}
puts "sf: eco_b holds [llength $held] cells and places $free new or resized cells"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# The check judges legality without the padding: the base is the timing
# ECO's result, whose repair placed its cells without the flow's padding of
# one site (run 020: 112 cells), and the new cells above were placed with it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Count the changes against the base's placed standard cells
set base_cells 0
dict for {name master} $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[[ord::get_db] findMaster $master] isBlock]} continue
    incr base_cells
}
set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
        incr resized
    } elseif {[dict get $masters $name] ne $master} {
        incr swapped
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
        incr moved
    }
}
set changed [expr {$added + $resized + $swapped + $moved}]
puts [format "sf: eco_b cells: %d added, %d resized, %d Vt swaps, %d moved, %d in all, %.2f%% of %d placed standard cells" \
    $added $resized $swapped $moved $changed [expr {100.0 * $changed / $base_cells}] $base_cells]

# Check that the clock network, registers and macros are untouched
set touched 0
dict for {name inst} $clock_insts {
    if {[dict get $masters $name] ne [[$inst getMaster] getName] || [dict get $places $name] ne [$inst getLocation]} {
        puts "sf: eco_b changed frozen cell $name"
        incr touched
    }
}
dict for {name net} $clock_nets {
    if {[dict exists $signatures $name] && [dict get $signatures $name] ne [net_signature $net]} {
        puts "sf: eco_b changed clock net $name"
        incr touched
    }
}
if {$touched > 0} {
    error "sf: eco_b changed $touched frozen cells or clock nets"
}
puts "sf: eco_b left every clock cell, clock net, register and macro as it was"

# Remove the wires of nets whose pins changed
set rerouted $pin_nets
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $pin_nets $net] >= 0} continue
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
puts "sf: eco_b routes [llength $rerouted] nets again, [llength $pin_nets] of them on moved pins"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_b_congestion.rpt

# Route again the nets that lost their wires with unchanged pins
# In the first trial two such nets, both on the buffer place25686, were
# left without wires and were not routed in the window.
set lost 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || ![dict exists $routed [$net getName]]} continue
    if {[lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
        incr lost
    }
}
puts "sf: eco_b routes $lost more nets that lost their wires, [llength $rerouted] in all"

# Write the rerouted nets with their guides
# A net without guides would be left out of the routing window.
set names [open $::env(ECO_NETS_FILE) w]
set guides [open $::env(ECO_GUIDE_FILE) w]
set margin [$block micronsToDbu 1.0]
foreach net $rerouted {
    # Guide a net that lost its wires after the global route over its pins' box
    # on M1 to M4. In run 034 a Vt swap left net24329 with neither wires nor
    # guides, and its route stopped the check round.
    if {[llength [$net getGuides]] == 0} {
        set x1 1e12
        set y1 1e12
        set x2 -1e12
        set y2 -1e12
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        set x1 [expr {max(0, int($x1) - $margin)}]
        set y1 [expr {max(0, int($y1) - $margin)}]
        set x2 [expr {int($x2) + $margin}]
        set y2 [expr {int($y2) + $margin}]
        foreach {layer via_layer to_term} {M1 M2 1 M2 M3 0 M3 M4 0 M4 M4 0} {
            puts $guides [list [$net getName] $layer $x1 $y1 $x2 $y2 $via_layer 0 $to_term]
        }
        puts "sf: eco_b guides [$net getName] over its pins' box, it has no global route"
    }
    puts $names [$net getName]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        puts $guides [list [$net getName] [[$guide getLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$guide isCongested] [$guide isConnectedToTerm]]
    }
}
close $names
close $guides

# Write each master's size for the routing window
set sizes [open $::env(ECO_MASTER_FILE) w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $sizes [list [$master getName] [$master getWidth] [$master getHeight]]
    }
}
close $sizes

# Clear the repair's limits before writing
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_def $::env(ECO_PATCHED_DEF)
write_db $::env(RESULTS_DIR)/6_0_eco_b.odb
puts "sf: eco_b repair done"
