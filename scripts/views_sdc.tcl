# Hand-off constraints of one mode, as the tools read them on the routed netlist

set mode $::env(SF_MODE)
set out $::env(VIEW_DIR)
file mkdir $out
foreach lib [concat $::env(SLOW_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $out/sf_slice_$mode.sdc
puts "views: wrote $out/sf_slice_$mode.sdc"
