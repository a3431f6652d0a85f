# Nets to route again in the ECO: release and route files
#
# Sourced by eco.tcl, which releases held nets over placed cells, and by
# eco_recheck.tcl, which releases the nets of the router checker's markers.

# Global route grid of the block, in DBU
proc eco_gcell {block} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "sf: eco finds no global route grid"
    }
    set grid_x [$grid getGridX]
    set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    if {$gcell <= 0} {
        error "sf: eco finds no global route grid"
    }
    set ::gcell $gcell
    return $gcell
}

# A box widened to whole gcells, and by grow more gcells on each side
proc gcell_box {x1 y1 x2 y2 {grow 0}} {
    set g $::gcell
    return [odb::new_Rect [expr {max(0, ($x1 / $g - $grow) * $g)}] [expr {max(0, ($y1 / $g - $grow) * $g)}] \
        [expr {($x2 / $g + 1 + $grow) * $g}] [expr {($y2 / $g + 1 + $grow) * $g}]]
}

# A guide as the global route writes it: M1 as a pin guide with M2 as its via
# layer
proc add_guide {net layer box} {
    if {[$layer getRoutingLevel] == 1} {
        set guide [odb::dbGuide_create $net $layer [[$layer getUpperLayer] getUpperLayer] $box 0]
        $guide setIsConnectedToTerm 1
    } else {
        odb::dbGuide_create $net $layer $layer $box 0
    }
}

# Release a routed net: its guides are drawn from its wires, over the gcells
# of each shape and grow gcells around them, and its wires are destroyed
proc eco_release_net {net {grow 0}} {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [gcell_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $grow]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                add_guide $net [$via getBottomLayer] $box
                add_guide $net [$via getTopLayer] $box
            } else {
                add_guide $net [$shape getTechLayer] $box
            }
        }
    }
    odb::dbWire_destroy [$net getWire]
}

# Write every signal net without wires, one a line, and its guides; returns
# their count
proc eco_write_route_files {block names_path guides_path} {
    set tech [[ord::get_db] getTech]
    set gcell $::gcell
    set names [open $names_path w]
    set guides [open $guides_path w]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr count
        puts $names [$net getName]
        if {[llength [$net getGuides]] == 0} {
            # The incremental global route can leave a changed net of a pass
            # after the first without guides (run 021's fourth pass), since
            # the layout read back from DEF holds none: the box of its pins,
            # one gcell wider, stands in on M1 to M4.
            set box [$net getTermBBox]
            set box [gcell_box [expr {max(0, [$box xMin] - $gcell)}] [expr {max(0, [$box yMin] - $gcell)}] \
                [expr {[$box xMax] + $gcell}] [expr {[$box yMax] + $gcell}]]
            foreach level {1 2 3 4} {
                add_guide $net [$tech findRoutingLayer $level] $box
            }
            puts "sf: eco draws guides for [$net getName] from its pins' box"
        }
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
    return $count
}

