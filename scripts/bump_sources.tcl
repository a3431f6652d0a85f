# Supply bump points for the sign-off drop analysis
#
# Writes the [power] section of the sign-off configuration from the M9
# straps of a database with the grid built. Each rail has a bump every 40 um
# across and 50 um up, the two rails offset by 20 um and 25 um; a bump's
# 16 um pad feeds each M9 strap of its rail that lies under it, at three
# points 6 um apart along the strap. The bump array is the chip's, so a bump
# whose pad only overlaps the block's edge feeds the straps under it.
#
# BUMP_ODB        database with the grid built
# BUMP_TOML_IN    sign-off configuration whose section from the line
#                 "# Supply bumps" to the end is replaced
# BUMP_TOML_OUT   file to write

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pad 16.0
set pitch_x 40.0
set pitch_y 50.0
set first {VDD {9.36 25.0} VSS {29.36 50.0}}

# Centre lines of each rail's M9 straps
proc m9_straps {block net_name} {
    global dbu
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            lappend straps [list $x $width [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return [lsort -real -index 0 -unique $straps]
}

set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

set lines {}
lappend lines "# Supply bumps"
lappend lines "# Written by scripts/bump_sources.tcl (make bumps) from the grid's M9 straps."
lappend lines "# Each rail has a bump every 40 um across and 50 um up, the two rails offset"
lappend lines "# by 20 um and 25 um. A bump's 16 um pad feeds each M9 strap of its rail"
lappend lines "# that lies under it, at three points 6 um apart."
lappend lines "\[power\]"
foreach net_name {VDD VSS} {
    lassign [dict get $first $net_name] x0 y0
    set straps [m9_straps $block $net_name]
    if {[llength $straps] == 0} {
        error "bump_sources: no M9 strap on $net_name"
    }
    set points {}
    set bumps 0
    # The chip's bump array runs on past the block's edges: a bump whose pad
    # only overlaps the block feeds the straps that lie under it.
    set x_start [expr {$x0 - $pitch_x * floor(($x0 + $pad / 2) / $pitch_x)}]
    set y_start [expr {$y0 - $pitch_y * floor(($y0 + $pad / 2) / $pitch_y)}]
    for {set bx $x_start} {$bx - $pad / 2 < $die_x} {set bx [expr {$bx + $pitch_x}]} {
        for {set by $y_start} {$by - $pad / 2 < $die_y} {set by [expr {$by + $pitch_y}]} {
            set inside [expr {$bx - $pad / 2 >= 0 && $bx + $pad / 2 <= $die_x && $by - $pad / 2 >= 0 && $by + $pad / 2 <= $die_y}]
            set fed 0
            foreach strap $straps {
                lassign $strap x width y_min y_max
                if {abs($x - $bx) > ($pad - $width) / 2} continue
                foreach dy {-6.0 0.0 6.0} {
                    set y [expr {$by + $dy}]
                    if {$y < $y_min || $y > $y_max} continue
                    lappend points [format {["M9", %.3f, %.1f]} $x $y]
                    set fed 1
                }
            }
            if {!$fed && !$inside} continue
            if {!$fed} {
                error "bump_sources: the $net_name bump at ($bx, $by) lies over no strap of its rail"
            }
            incr bumps
        }
    }
    puts "bump_sources: $net_name $bumps bumps, [llength $points] points"
    lappend lines "sources.$net_name = \["
    foreach point $points {
        lappend lines "    $point,"
    }
    lappend lines "\]"
}

set in [open $::env(BUMP_TOML_IN)]
set text [read $in]
close $in
set start [string first "# Supply bumps" $text]
if {$start < 0} {
    error "bump_sources: no '# Supply bumps' line in $::env(BUMP_TOML_IN)"
}
set out [open $::env(BUMP_TOML_OUT) w]
puts -nonewline $out [string range $text 0 [expr {$start - 1}]]
puts $out [join $lines "\n"]
close $out
puts "bump_sources: wrote $::env(BUMP_TOML_OUT)"
