// Tag macro wrapper

module sf_sram_tag (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    logic ram_clk;

    // Clock the macro only when it is enabled
    // The macro's Liberty charges every clock edge, enabled or not. A stopped
    // macro keeps the read data that S2 takes.
    sf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
