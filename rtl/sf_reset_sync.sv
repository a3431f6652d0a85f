// Reset synchronizer

module sf_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic first_stage;
    logic second_stage;

    // Sample both edges of the reset. An asynchronous assertion would reach the
    // synchronous resets of a running domain at any time and leave some registers
    // reset and others not.
    always_ff @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    // bypass in test mode so that the reset port controls every register
    assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
