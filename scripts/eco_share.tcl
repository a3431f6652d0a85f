# ECO changed-cell share against the base layout, at most 3%

set limit 3.0
foreach name {BASE_ODB ECO_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "eco_share: FAIL, $name is not set or missing"
        exit 1
    }
}

# Read the standard cells of one layout as name -> {master x y}
proc standard_cells {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        dict set cells [$inst getName] [concat [$master getName] [$inst getLocation]]
    }
    odb::dbDatabase_destroy $db
    return $cells
}

puts "eco_share: reading $::env(BASE_ODB)"
set base [standard_cells $::env(BASE_ODB)]
puts "eco_share: reading $::env(ECO_ODB)"
set eco [standard_cells $::env(ECO_ODB)]
if {[dict size $base] == 0} {
    puts "eco_share: FAIL, the base has no standard cells"
    exit 1
}

# Count added, removed, resized and moved cells
set added 0
set resized 0
set moved 0
dict for {name place} $eco {
    if {![dict exists $base $name]} {
        incr added
        continue
    }
    set old [dict get $base $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
        incr resized
    } elseif {[lrange $old 1 2] ne [lrange $place 1 2]} {
        incr moved
    }
}
set removed 0
dict for {name place} $base {
    if {![dict exists $eco $name]} {
        incr removed
    }
}

set changed [expr {$added + $resized + $moved}]
set share [expr {100.0 * $changed / [dict size $base]}]
puts [format "eco_share: %d added, %d removed, %d resized or swapped, %d moved of %d placed standard cells" \
    $added $removed $resized $moved [dict size $base]]
puts [format "eco_share: %d changed, %.2f%% of the base, limit %.1f%%" $changed $share $limit]
if {$share > $limit} {
    puts "eco_share: FAIL"
    exit 1
}
puts "eco_share: passed"
