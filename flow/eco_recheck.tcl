# ECO check round: the router's checker on the spliced layout
#
# The route session holds every other net as special wiring, against which
# the router checks fewer of the technology's rules than between two routed
# nets: run 021's route sessions reported no violation, and sign-off then
# found 205 corner, end-of-line and spacing violations between routed and held
# nets. This session reads the spliced layout, where every signal net is
# routed wiring again, runs the router's checker in windows around the nets
# that the ECO routed, and releases every signal net of each marker that
# involves one of them for another route round, the held neighbour included
# unless it is a clock net.
#
# ECO_SPLICED_DEF     spliced layout of the last route round (eco_splice.py)
# ECO_PASS_NETS_FILE  nets routed in any pass or round, one a line
# ECO_CHECK_REPORT    report stem of the checker, one file a window
# ECO_PATCHED_DEF     written: the layout with the released nets unrouted
# ECO_NETS_FILE       written: the released nets
# ECO_GUIDE_FILE      written: their guides, drawn from their wires
# ECO_RELEASE_COUNT   written: the number of released nets

source [file join [file dirname [info script]] eco_nets.tcl]

foreach name {ECO_SPLICED_DEF ECO_PASS_NETS_FILE} {
    if {![file exists $::env($name)]} {
        error "sf: eco check needs $name"
    }
}

proc elapsed {} {
    return [format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}
set start [clock milliseconds]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
eco_gcell $block

set routed [dict create]
set file [open $::env(ECO_PASS_NETS_FILE)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $file

# Windows: tiles of 40 um that a routed net's wiring touches, one micron
# around each shape, joined along each row of tiles. A call of the checker
# costs about 7 s however small its box (run 021's layout at 8 threads), so
# the windows are few and large.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {40 * $dbu}]
set grow $dbu
set die [$block getDieArea]
set columns [expr {([$die xMax] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] + $tile - 1) / $tile}]
set marked [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set missing 0
set gone 0
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        # A later pass's repair can remove a net that an earlier pass routed
        incr gone
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr missing
        }
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set i1 [expr {max(0, ([$shape xMin] - $grow) / $tile)}]
            set i2 [expr {min($columns - 1, ([$shape xMax] + $grow) / $tile)}]
            set j1 [expr {max(0, ([$shape yMin] - $grow) / $tile)}]
            set j2 [expr {min($rows - 1, ([$shape yMax] + $grow) / $tile)}]
            for {set i $i1} {$i <= $i2} {incr i} {
                for {set j $j1} {$j <= $j2} {incr j} {
                    dict set marked "$i $j" 1
                }
            }
        }
    }
}
if {$missing > 0} {
    error "sf: eco check finds $missing routed nets without wires"
}
set windows {}
for {set j 0} {$j < $rows} {incr j} {
    set first -1
    for {set i 0} {$i <= $columns} {incr i} {
        set on [expr {$i < $columns && [dict exists $marked "$i $j"]}]
        if {$on && $first < 0} {
            set first $i
        } elseif {!$on && $first >= 0} {
            lappend windows [list [expr {$first * $tile}] [expr {$j * $tile}] \
                [expr {min([$die xMax], $i * $tile)}] [expr {min([$die yMax], ($j + 1) * $tile)}]]
            set first -1
        }
    }
}
puts "sf: eco check: [dict size $routed] routed nets ($gone of them since removed), [dict size $marked] of [expr {$columns * $rows}] tiles in [llength $windows] windows ([elapsed])"

# Check each window and collect the markers' nets
# A marker counts when it names two sources, nets or instances, and one of
# them is a net routed in this pass. A marker of one net alone is left out:
# the route session checks a routed net's own shapes by every rule, and the
# checker gives such markers on layouts that the router left clean (run 023's
# layout before the ECO, which detailed routing ended with 0 violations: 381
# of its 457 markers named one net; the checker also gives false markers at
# its tiles' edges). A violation against held wiring names both nets.
set release [dict create]
set markers 0
set counted 0
set index 0
foreach box $windows {
    incr index
    set report $::env(ECO_CHECK_REPORT)-$index.rpt
    drt::check_drc -box $box -output_file $report
    set file [open $report]
    set type ""
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            set type [string trim [lindex [split $line :] 1]]
            incr markers
        } elseif {[string match "*srcs:*" $line]} {
            set nets {}
            set sources [lsort -unique [lrange [split [string trim $line]] 1 end]]
            foreach source $sources {
                if {[string match "net:*" $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
            if {[llength $sources] < 2} continue
            set involved 0
            foreach name $nets {
                if {[dict exists $routed $name]} {
                    set involved 1
                }
            }
            if {!$involved} continue
            incr counted
            foreach name $nets {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                # Clock nets keep their wiring: the tree stage routed them
                # with their own rules, and revision B touches none.
                if {[$net getSigType] eq "CLOCK"} continue
                dict set release $name 1
            }
            puts "sf: eco check marker $type: $nets"
        }
    }
    close $file
}
puts "sf: eco check: $markers markers in [llength $windows] windows, $counted of two sources on routed nets, [dict size $release] nets to release ([elapsed])"

# Release the markers' nets and write the next round's files
# Their guides reach one gcell beyond the gcells of their old wires, so that
# the new route can leave the place of the violation (run 021's layout: guides
# on the old gcells alone gave 674 violations in the first pass of 184 such
# nets).
foreach name [dict keys $release] {
    eco_release_net [$block findNet $name] 1
}
set count [eco_write_route_files $block $::env(ECO_NETS_FILE) $::env(ECO_GUIDE_FILE)]
if {$count != [dict size $release]} {
    error "sf: eco check releases [dict size $release] nets but finds $count without wires"
}
set file [open $::env(ECO_RELEASE_COUNT) w]
puts $file $count
close $file
if {$count > 0} {
    write_def $::env(ECO_PATCHED_DEF)
}
puts "sf: eco check done ([elapsed])"
