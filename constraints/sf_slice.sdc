# sf_slice constraints
# Times in ps, capacitance in fF.

# Mode
# SF_MODE is func, shift or capture in sign-off. The flow sets no mode and is
# constrained as func with scan_en left free, so that the shift paths into
# the scan flops get hold repair. Capture has test_mode high and scan_en low,
# so the control registers take clk through the test clock mux while the
# functional paths between the two domains are live.
set mode flow
if {[info exists ::env(SF_MODE)]} {
    set mode $::env(SF_MODE)
}
if {$mode ni {flow func shift capture}} {
    error "sf_slice.sdc: unknown mode $mode"
}

# Core clock
# Scan shift and capture run clk at 100 MHz.
set test_clocking [expr {$mode in {shift capture}}]
set clk_period [expr {$test_clocking ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]

# Control clock
# ctl_clk is defined on the output of the test clock mux after the divider.
# A generated clock on the divider's own Q stops the clock tree builder, and
# the mux output is where every control register's clock starts. In shift and
# capture the mux selects clk, so no divided clock exists.
if {!$test_clocking} {
    set ctl_mux [get_cells -quiet *u_clock_reset*ctl_clk_mux*]
    set ctl_clk_pin [get_pins -quiet -of_objects $ctl_mux -filter "direction == output"]
    if {[llength $ctl_clk_pin] != 1} {
        error "sf_slice.sdc: expected one output pin on the control clock mux, found [llength $ctl_clk_pin]"
    }
    create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 $ctl_clk_pin
}

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
if {$mode eq "shift"} {
    # Shift selects clk at the test clock mux, so every register shifts on clk.
    set_case_analysis 1 [get_ports test_mode]

    # Scan enable is asserted for the whole shift.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
    # Capture selects clk at the test clock mux, as shift does.
    set_case_analysis 1 [get_ports test_mode]

    # Scan enable is low, so the scan multiplexers pass functional data.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Functional timing holds the test clock mux on the divided clock.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Functional sign-off holds the scan multiplexers on their data inputs.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set other_budget [expr {0.4 * $clk_period}]

if {$test_clocking} {
    # Every port is budgeted at 40% of the test clock period.
    set data_inputs [all_inputs -no_clocks]
    set_input_delay {*}$core_clock -max $other_budget $data_inputs
    set_input_delay {*}$core_clock -min 0 $data_inputs
    set_output_delay {*}$core_clock -max $other_budget [all_outputs]
    set_output_delay {*}$core_clock -min 0 [all_outputs]
} else {
    set ctl_clock [at_mean_arrival ctl_clk]

    # Request port (west)
    # The input budget is revision B's 500 ps, which keeps the west edge
    # unchanged when the request and response budgets tighten.
    set request_inputs [get_ports {req_valid req_addr* req_op* req_core* req_id*}]
    set_input_delay {*}$core_clock -max 500 $request_inputs
    set_input_delay {*}$core_clock -min 0 $request_inputs
    set request_outputs [get_ports {req_ready req_stop*}]
    set_output_delay {*}$core_clock -max 400 $request_outputs
    set_output_delay {*}$core_clock -min 0 $request_outputs

    # Snoop response port (west)
    # The output budget is revision B's 550 ps.
    set response_outputs [get_ports {rsp_valid rsp_hit rsp_sharers* rsp_id*}]
    set_output_delay {*}$core_clock -max 550 $response_outputs
    set_output_delay {*}$core_clock -min 0 $response_outputs
    set_input_delay {*}$core_clock -max 400 [get_ports rsp_ready]
    set_input_delay {*}$core_clock -min 0 [get_ports rsp_ready]

    # Back-invalidate port (east)
    set invalidate_outputs [get_ports {bi_valid bi_addr* bi_sharers* bi_id*}]
    set_output_delay {*}$core_clock -max 500 $invalidate_outputs
    set_output_delay {*}$core_clock -min 0 $invalidate_outputs
    set_input_delay {*}$core_clock -max 450 [get_ports bi_ready]
    set_input_delay {*}$core_clock -min 0 [get_ports bi_ready]

    # Acknowledge port (east)
    set acknowledge_inputs [get_ports {ack_valid ack_id* ack_core*}]
    set_input_delay {*}$core_clock -max 450 $acknowledge_inputs
    set_input_delay {*}$core_clock -min 0 $acknowledge_inputs
    set_output_delay {*}$core_clock -max 500 [get_ports ack_ready]
    set_output_delay {*}$core_clock -min 0 [get_ports ack_ready]

    # AXI4-Lite control port (south, ctl_clk)
    set axi_inputs [get_ports axi_* -filter "direction == input"]
    set axi_outputs [get_ports axi_* -filter "direction == output"]
    set_input_delay {*}$ctl_clock -max 900 $axi_inputs
    set_input_delay {*}$ctl_clock -min 0 $axi_inputs
    set_output_delay {*}$ctl_clock -max 900 $axi_outputs
    set_output_delay {*}$ctl_clock -min 0 $axi_outputs

    # Give the control release two clk cycles to the AXI4-Lite outputs.
    # The release register changes only on clk edges that are not ctl_clk
    # edges. When it clears, ctl_clk has stopped, and the next ctl_clk edge
    # comes two clk cycles later at the earliest. When it sets, the port's
    # open register is still low, so the outputs do not move. The extra bench
    # run reset_edges checks that the outputs change only on ctl_clk edges,
    # apart from this stop.
    set release_registers [get_cells -quiet *u_clock_reset*ctl_release_q*]
    if {[llength $release_registers] != 2} {
        error "sf_slice.sdc: expected two control release registers, found [llength $release_registers]"
    }
    # The paths are named through the registers' output nets, which are the
    # only drivers of those nets: the flow rebuilds each flop on its scan twin
    # after synthesis, and a path named from the old cells would lose them.
    set release_nets [get_nets -of_objects [get_pins -of_objects $release_registers -filter "direction == output"]]
    if {[llength $release_nets] != 2} {
        error "sf_slice.sdc: expected two control release nets, found [llength $release_nets]"
    }
    set_multicycle_path 2 -setup -start -through $release_nets -to $axi_outputs
    set_multicycle_path 1 -hold -start -through $release_nets -to $axi_outputs

    # Control phase, resets and test (south)
    set south_outputs [get_ports {ctl_phase scan_out*}]
    set south_inputs [get_ports {rst_n ctl_rst_n test_mode scan_en scan_in*}]
    set_output_delay {*}$core_clock -max $other_budget $south_outputs
    set_output_delay {*}$core_clock -min 0 $south_outputs
    set_input_delay {*}$core_clock -max $other_budget $south_inputs
    set_input_delay {*}$core_clock -min 0 $south_inputs

    # In the flow's mode scan_en is free, so that shift paths get hold
    # repair, but its setup at the core clock is no sign-off check: every
    # sign-off mode holds it constant. With the budget of the other south
    # inputs, the scan enable tree into the clock gates' SE pins was the worst
    # setup of run 028's timing ECO, whose repair of it failed pass after
    # pass. The flow gives it no setup budget.
    if {$mode eq "flow"} {
        set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
    }
}
