// Clocks and resets

module sf_clock_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic ctl_rst_n,
    input  logic test_mode,
    output logic core_rst_n,
    output logic ctl_reset_n,
    output logic ctl_open,
    output logic ctl_clk,
    output logic ctl_phase
);

    logic ctl_run;
    logic divider_q;
    logic [1:0] ctl_release_q;
    logic ctl_open_q;
    logic test_mode_n;

    // synchronize the core reset
    sf_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    // synchronize the control reset on clk, since ctl_clk stops during it
    sf_reset_sync u_ctl_reset_sync (
        .clk        (clk),
        .rst_n      (ctl_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (ctl_run)
    );

    // Divide clk by two. A stop only holds ctl_phase low, so the ctl_clk cycle in
    // progress always completes and ctl_phase is never high in a cycle that no ctl_clk
    // edge ends.
    always_ff @(posedge clk) begin
        ctl_phase <= ctl_run & ~ctl_phase;
        divider_q <= ctl_phase;
    end

    // Hold the control registers in reset for the first two ctl_clk edges after the
    // divider restarts, so the control values stay as they were while ctl_clk is
    // stopped. The release register moves only on clk edges that are not ctl_clk
    // edges, so the control registers never sample it as it changes.
    always_ff @(posedge clk) begin
        if (!ctl_run && !ctl_phase) begin
            ctl_release_q <= 2'b00;
        end else if (divider_q && !ctl_phase) begin
            ctl_release_q <= {ctl_release_q[0], 1'b1};
        end
    end

    assign ctl_reset_n = test_mode ? ctl_rst_n : ctl_release_q[1];

    // Open the control port on a ctl_clk edge, one edge after the release. Its outputs
    // close as soon as the release register clears, while ctl_clk stops.
    always_ff @(posedge ctl_clk) begin
        ctl_open_q <= ctl_reset_n;
    end

    assign ctl_open = ctl_open_q & ctl_reset_n;

    // Select clk in test mode. The kit has no 2:1 multiplexer cell, so an AND-OR cell is used.
    // It has no glitch protection, which is safe because test_mode is held in each mode.
    assign test_mode_n = ~test_mode;

    AO22x2_ASAP7_75t_L u_ctl_clk_mux (
        .A1 (divider_q),
        .A2 (test_mode_n),
        .B1 (clk),
        .B2 (test_mode),
        .Y  (ctl_clk)
    );

endmodule
