# Move each SRAM clock buffer beside the leaf buffer next to it
#
# Each SRAM clock buffer hangs on the net above its nearest leaf. Placed at
# the SRAM's clock pin, on the macros' south edge, it added a wire of about
# 100 um to that net for each SRAM, up to five on one net, and slowed the net
# and every leaf on it. Beside the leaf buffer it adds almost no wire there,
# and drives the long wire to the pin alone.
#
# Sets moved to the list of moved buffers, placed but not yet legal.

set moved {}
foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set parent [[$buffer findITerm A] getNet]
    set best ""
    set best_distance 0
    foreach iterm [$parent getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match sram_clock_buffer_* [$load getName]]} continue
        if {![string match BUF* [[$load getMaster] getName]]} continue
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $load
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer on [$parent getName] for [$buffer getName]"
    }
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    puts [format "sf: %s moved beside %s, %.1f um from the clock pin" \
        [$buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
