# Test mode hold repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the tree stage's database
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
estimate_parasitics -placement

# Repair hold in the test modes with the tree built
# In shift and capture the test clock mux passes clk into the ctl_clk tree, so
# the control registers are clocked apart from functional mode. Scan links
# into them, and in capture the functional paths between the two domains,
# then miss hold, which the flow's own constraints never show.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set ::clock_tree_built 1
foreach test_mode_name {shift capture} {
    set ::env(SF_MODE) $test_mode_name
    read_sdc $::env(SF_SDC_FILE)
    estimate_parasitics -placement
    puts "sf: $test_mode_name hold before repair"
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1

    # repair hold only, with the flow's margin and cells
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    puts "sf: $test_mode_name hold after repair"
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}

# Keep the repaired database as the tree stage's result
write_db $::env(RESULTS_DIR)/4_cts.odb
