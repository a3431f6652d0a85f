# Power grid of the current scripts on a placed database
#
# Removes the grid of a placed or tree database, builds the grid of flow/pdn.tcl
# in its place and writes the result, so that static IR drop of a new grid can
# be judged by the sign-off command before a full run. The cells and the clock
# tree are those of the source database; signal routing is not redone.
#
# GRID_SOURCE_ODB   placed database, with the grid to remove
# GRID_TRIAL_ODB    database to write

read_db $::env(GRID_SOURCE_ODB)
set block [ord::get_db_block]

# Remove every special wire of the supply nets, and their pins
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

source $::env(PDN_TCL)
pdngen

# Count straps by layer and rail
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set counts [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr counts [[$box getTechLayer] getName]
        }
    }
    puts "grid_trial: $name shapes by layer: $counts"
}
write_db $::env(GRID_TRIAL_ODB)
puts "grid_trial: wrote $::env(GRID_TRIAL_ODB)"
