# ECO route of the changed nets

# The router visits every gcell of the die in its first pass, at a cost set by
# the shapes around each gcell, so a plain detailed_route on the whole block
# takes an hour however few nets changed. This session therefore reads only
# the window of the patched layout around the changed nets, holds every other
# net as special wiring, and routes the changed nets alone.
#
# ECO_WINDOW_DEF      window of the patched layout (eco_window.py)
# ECO_NETS_FILE       changed nets, one a line
# ECO_GUIDE_FILE      their global-route guides
# ECO_PATCH_FILE      the held nets' patches in the window (eco_window.py)
# ECO_ROUTED_DEF      result, whose changed nets eco_splice.py takes

foreach name {ECO_WINDOW_DEF ECO_NETS_FILE ECO_GUIDE_FILE ECO_PATCH_FILE} {
    if {![file exists $::env($name)]} {
        error "sf: eco route needs $name"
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
read_def $::env(ECO_WINDOW_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set file [open $::env(ECO_NETS_FILE)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $file

# Hold every other net as special wiring
# Each shape keeps its exact rectangle: a special wire of shape type NONE
# would be extended by half its width at both ends.
set held 0
set shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y STRIPE
                } else {
                    set x1 [$shape xMin]
                    set y1 [$shape yMin]
                    set x2 [$shape xMax]
                    set y2 [$shape yMax]
                    if {$x2 - $x1 >= $y2 - $y1} {
                        set direction $odb::dbSBox_HORIZONTAL
                    } else {
                        set direction $odb::dbSBox_VERTICAL
                    }
                    odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE $direction
                }
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
# The held nets' patches, which the path iterator leaves out (eco_window.py)
set file [open $::env(ECO_PATCH_FILE)]
set patches 0
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign [split $line] name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || ![$net isSpecial] || [dict exists $changed $name]} {
        error "sf: eco route cannot hold the patch $line"
    }
    set swires [$net getSWires]
    if {[llength $swires] == 0} {
        set swire [odb::dbSWire_create $net ROUTED]
    } else {
        set swire [lindex $swires 0]
    }
    if {$x2 - $x1 >= $y2 - $y1} {
        set direction $odb::dbSBox_HORIZONTAL
    } else {
        set direction $odb::dbSBox_VERTICAL
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
    incr patches
}
close $file
puts "sf: eco route holds $held nets as $shapes special shapes and $patches patches, [dict size $changed] nets to route ([elapsed])"

# Restore the guides of the changed nets
set file [open $::env(ECO_GUIDE_FILE)]
set guides 0
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name layer x1 y1 x2 y2 via_layer congested to_term
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "sf: eco route finds no net $name"
    }
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
        [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $to_term
    incr guides
}
close $file
puts "sf: eco route restored $guides guides ([elapsed])"

# First pass in large workers
# Each worker also reads a margin of 2 um around its box, which on ASAP7's
# 0.57 um gcells costs more than the box itself; 28 gcells (16 um) a worker
# halves the pass against the stock 7. The held wiring counts as fixed
# shapes, which the stock first pass prices at one route shape, so the new
# wires crossed it; ten times that keeps them off it.
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set size $::env(ECO_FIRST_PASS_SIZE)
drt::step_dr $size 0 3 8 0 80 0.95 1 1
puts "sf: eco route first pass: [detailed_route_num_drvs] violations ([elapsed])"

# Repair passes around the violations
set offset 0
for {set pass 1} {$pass <= $::env(ECO_REPAIR_PASSES) && [detailed_route_num_drvs] > 0} {incr pass} {
    drt::step_dr 7 $offset 8 16 32 24 0.95 0 0
    puts "sf: eco route repair pass $pass: [detailed_route_num_drvs] violations ([elapsed])"
    set offset [expr {$offset == -6 ? 0 : $offset - 1}]
}
drt::step_end
puts "sf: eco route ends with [detailed_route_num_drvs] violations ([elapsed])"

write_def $::env(ECO_ROUTED_DEF)
puts "sf: eco route done ([elapsed])"
