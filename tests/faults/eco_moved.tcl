# Deliberate test bug: every twentieth standard cell of a database copy moves
# one site west, so eco_share must fail on the copy against the original.

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set index 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr index
    if {$index % 20} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 54}] $y
    incr moved
}
puts "eco fault: moved $moved cells"
write_db $::env(FAULT_ODB)
