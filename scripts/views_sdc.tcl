# Hand-off constraints of one mode, as the tools read them on the routed netlist

set mode $::env(SF_MODE)
set out $::env(VIEW_DIR)
file mkdir $out
foreach lib [concat $::env(SLOW_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
# Propagate the built clocks before the constraints are read, so that the
# port delays count from the mean register arrival as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $out/sf_slice_$mode.sdc
puts "views: wrote $out/sf_slice_$mode.sdc"
