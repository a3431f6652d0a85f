# Floorplan and scan check

source [file join [file dirname [info script]] .. flow macro_names.tcl]
source [file join [file dirname [info script]] .. flow floorplan_plan.tcl]
source [file join [file dirname [info script]] .. flow eco_b_pins.tcl]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check_floorplan: FAIL $message"
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow setting $name is not set"
    }
    return $::env($name)
}

# Read the placed database
set placed $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set placed $::env(CHECK_ODB)
}
puts "check_floorplan: reading $placed"
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Utilization at the start, from the floorplan database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set start_block [[$start_db getChip] getBlock]
set start_core [$start_block getCoreArea]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
set target 53
puts [format "check_floorplan: utilization at start %.1f%%, planned %s%%" $utilization $target]
if {abs($utilization - $target) > 2.0} {
    fail [format "utilization at start %.1f%% is not 53%% +-2" $utilization]
}
odb::dbDatabase_destroy $start_db

# Aspect ratio, width to height
set aspect [expr {$core_width / $core_height}]
puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - 1.3) > 0.05} {
    fail [format "aspect ratio %.3f is not 1.3 +-0.05" $aspect]
}

# Macros against the plan
set plan [sf_macro_plan]
set macros [sf_macros]
if {[llength $macros] != 22} {
    fail "[llength $macros] macros, planned 22"
}
set tolerance 0.5
set bank_macros [dict create 0 {} 1 {}]
foreach inst $macros {
    set name [$inst getName]
    set role [sf_macro_role $inst]
    lassign [dict get $plan $name] x y orient row
    set box [$inst getBBox]
    set actual_x [expr {double([$box xMin] - [$core xMin]) / $dbu}]
    set actual_y [expr {double([$box yMin] - [$core yMin]) / $dbu}]
    if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], planned $orient"
    }
    if {abs($actual_x - $x) > $tolerance || abs($actual_y - $y) > $tolerance} {
        fail [format "%s at %.2f %.2f, planned %.2f %.2f in %s" $name $actual_x $actual_y $x $y $row]
    }
    if {[dict get $role kind] eq "tag"} {
        dict lappend bank_macros [dict get $role bank] $inst
    }
}

# Rows flush with their edges, read data toward the spine, pins into shared channels
# Flush means within one M4 track (48 nm), the most that the track snap moves a macro.
set flush [expr {round(0.048 * $dbu)}]
foreach bank {0 1} {
    foreach inst [dict get $bank_macros $bank] {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set north_gap [expr {[$core yMax] - [$box yMax]}]
        set south_gap [expr {[$box yMin] - [$core yMin]}]
        if {$bank == 1 && ($north_gap < 0 || $north_gap > $flush || $orient ni {R0 MY})} {
            fail "[$inst getName] is not flush north with its read data facing south"
        }
        if {$bank == 0 && ($south_gap < 0 || $south_gap > $flush || $orient ni {MX R180})} {
            fail "[$inst getName] is not flush south with its read data facing north"
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
}
foreach inst $macros {
    set role [sf_macro_role $inst]
    if {[dict get $role kind] ne "tag" || [dict get $role side] ne "even"} continue
    set odd_name [string map {u_sram_even u_sram_odd} [$inst getName]]
    set odd [$block findInst $odd_name]
    if {$odd eq "NULL"} {
        fail "no odd macro beside [$inst getName]"
        continue
    }
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set pins_west [expr {[$odd getOrient] in {R0 MX}}]
    set channel [expr {double([[$odd getBBox] xMin] - [[$inst getBBox] xMax]) / $dbu}]
    if {!$pins_east || !$pins_west || abs($channel - 15.0) > 1.0} {
        fail [format "pair of %s does not face a 15 um channel (%.2f um)" [$inst getName] $channel]
    }
}

# North-east corner free of macros
set corner_x [expr {[$core xMax] - 40 * $dbu}]
set corner_y [expr {[$core yMax] - 60 * $dbu}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
        fail "[$inst getName] reaches into the north-east corner"
    }
}
puts "check_floorplan: [llength $macros] macros checked against the plan"

# Keep-outs around the macros
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x + 1}]
    set x1 [expr {[$box xMax] + $halo_x - 1}]
    set y0 [expr {[$box yMin] - $halo_y + 1}]
    set y1 [expr {[$box yMax] + $halo_y - 1}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            incr intrusions
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$b xMin] < [$m xMax] + $halo_x - 1 && [$m xMin] - $halo_x + 1 < [$b xMax] &&
            [$b yMin] < [$m yMax] + $halo_y - 1 && [$m yMin] - $halo_y + 1 < [$b yMax]} {
            incr intrusions
            break
        }
    }
}
puts "check_floorplan: $intrusions rows or cells inside the macro keep-outs"
if {$intrusions} {
    fail "$intrusions rows or cells inside the macro keep-outs"
}

# Pin sides and layers
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne "M7"} {
    fail "MAX_ROUTING_LAYER is $max_layer, planned M7"
}
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]

# Revision B moves the back-invalidate and acknowledge pins to the north edge
set revision A
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) ne ""} {
    set revision $::env(CHECK_REVISION)
}
if {$revision ni {A B}} {
    error "check_floorplan: unknown revision $revision"
}
puts "check_floorplan: revision $revision pin sides"
set north_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        fail "port $name is on [$layer getName], above M7"
    }
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {[catch {sf_pin_side $name} planned]} {
        fail $planned
        continue
    }
    if {$revision eq "B" && [regexp {^(bi|ack)_} $name]} {
        set planned north
        lappend north_pins [list [expr {[$box xMin] + [$box xMax]}] $name]
    }
    if {$side ne $planned} {
        fail "port $name is on the $side edge, planned $planned"
    }
    incr pin_count
}
puts "check_floorplan: $pin_count ports checked"

# Revision B's north pins run east to west in the planned order
if {$revision eq "B"} {
    set found {}
    foreach pin [lsort -integer -decreasing -index 0 $north_pins] {
        lappend found [lindex $pin 1]
    }
    if {$found ne [sf_north_pin_order]} {
        fail "the north edge pins are not in the planned east to west order"
    } else {
        puts "check_floorplan: [llength $found] north edge pins in the planned order"
    }
}

# Signal wiring above M7
# The decoder's opcodes 0 to 5 are the path, junction, short, virtual wire
# and point entries, which carry the current layer; 12 ends the wire.
set decoder [odb::dbWireDecoder]
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 5 && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is wired on [[$decoder getLayer] getName]"
            break
        }
    }
}
puts "check_floorplan: $wired_nets routed signal nets checked for wiring above M7"

# Scan flops and chains
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops {}
set plain_flops 0
set synchronizer_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $inst 0
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL"} {
            fail "[$inst getName] has no scan enable"
        }
    } elseif {[regexp {^DFFH|^DFFL} $master]} {
        if {[string match *_reset_sync.* [$inst getName]]} {
            incr synchronizer_flops
        } else {
            incr plain_flops
        }
    }
}
puts "check_floorplan: [dict size $scan_flops] scan flops, $synchronizer_flops synchronizer flops, $plain_flops other flops without a scan twin"
if {$plain_flops} {
    fail "$plain_flops plain flops outside the reset synchronizers were not swapped"
}
if {$synchronizer_flops != 4} {
    fail "expected 4 reset synchronizer flops off the chains, found $synchronizer_flops"
}

# Follow a net through buffers and inverters to the scan input that it feeds.
proc next_scan_input {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follow a net through buffers and inverters to the ports that it reaches.
proc reached_ports {net} {
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $ports
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        set next [next_scan_input $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fail "chain $chain branches at [[lindex $next 0] getName]"
            break
        }
        set inst [lindex $next 0]
        if {[dict get $scan_flops $inst]} {
            fail "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set scan_flops $inst 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain ends on [$inst getName] with no output"
            break
        }
    }
    set ports [expr {$length ? [reached_ports $net] : {}}]
    if {"scan_out\[$chain\]" ni $ports} {
        fail "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    }
    puts "check_floorplan: chain $chain has $length flops"
    incr chained $length
}
if {$chained != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - $chained}] scan flops are on no chain"
}

# Verdict
if {[llength $failures]} {
    puts "check_floorplan: failed with [llength $failures] faults"
    exit 1
}
puts "check_floorplan: passed"
