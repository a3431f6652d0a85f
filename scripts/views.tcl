# Hand-off views of the routed database: netlist, LEF abstract, SPEF, SDC and Liberty for one corner

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

# Liberty of one corner alone, since a second corner would give its clock-to-output to both
if {$corner eq "slow"} {
    set libs [concat $::env(SLOW_LIB_FILES)]
} elseif {$corner eq "fast"} {
    set libs [concat $::env(FAST_LIB_FILES)]
} else {
    error "views: unknown corner $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
# Propagate the built clocks before the constraints are read, so that the
# port delays count from the mean register arrival as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Drive the clock port ideally, since the timing model would otherwise count
# the port's driving cell into every arc.
set_drive 0 [get_ports clk]

# extract parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/sf_slice_$corner.spef
read_spef $out/sf_slice_$corner.spef

# timing model of this corner
write_timing_model -library_name sf_slice_$corner $out/sf_slice_$corner.lib
puts "views: wrote $out/sf_slice_$corner.lib and .spef"

# corner-free views, once
if {$corner eq "slow"} {
    write_verilog $out/sf_slice.v
    write_abstract_lef -bloat_occupied_layers $out/sf_slice.lef
    puts "views: wrote $out/sf_slice.v and .lef"
}
