// Control and status registers

module sf_csr #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic          clk,
    input  logic          core_rst_n,
    input  logic          ctl_clk,
    input  logic          ctl_reset_n,
    input  logic          ctl_open,
    input  logic          ctl_phase,
    input  logic          scan_en,

    // AXI4-Lite slave
    input  logic          axi_awvalid,
    output logic          axi_awready,
    input  logic [11:0]   axi_awaddr,
    input  logic          axi_wvalid,
    output logic          axi_wready,
    input  logic [31:0]   axi_wdata,
    input  logic [3:0]    axi_wstrb,
    output logic          axi_bvalid,
    input  logic          axi_bready,
    output logic [1:0]    axi_bresp,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    input  logic [11:0]   axi_araddr,
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic [31:0]   axi_rdata,
    output logic [1:0]    axi_rresp,

    // control values
    output logic [63:0]   class_map,
    output logic [19:0]   quota,
    output logic [47:0]   bucket_cfg,

    // core domain
    output logic          enable,
    output logic          inject_req,
    input  logic          inject_done,
    input  logic          parity_error,
    input  logic [8:0]    parity_set,
    input  logic          ack_drop,
    input  logic          init_done,
    input  logic [6:0]    tracker_used,
    input  logic [1023:0] mon_counters,
    input  logic [31:0]   mon_halvings
);

    localparam logic [11:0] ADDR_CTRL          = 12'h000;
    localparam logic [11:0] ADDR_STATUS        = 12'h004;
    localparam logic [11:0] ADDR_CLASS_MAP0    = 12'h010;
    localparam logic [11:0] ADDR_CLASS_MAP1    = 12'h014;
    localparam logic [11:0] ADDR_QUOTA         = 12'h018;
    localparam logic [11:0] ADDR_BUCKET0       = 12'h020;
    localparam logic [11:0] ADDR_BUCKET1       = 12'h024;
    localparam logic [11:0] ADDR_BUCKET2       = 12'h028;
    localparam logic [11:0] ADDR_BUCKET3       = 12'h02C;
    localparam logic [11:0] ADDR_INJECT        = 12'h030;
    localparam logic [11:0] ADDR_PARITY_ERRORS = 12'h040;
    localparam logic [11:0] ADDR_PARITY_SET    = 12'h044;
    localparam logic [11:0] ADDR_ACK_DROPS     = 12'h048;
    localparam logic [11:0] ADDR_MON_HALVINGS  = 12'h180;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    localparam logic [31:0] CLASS_MAP_RESET = 32'hE4E4E4E4;
    localparam logic [4:0]  QUOTA_RESET     = 5'd4;
    localparam logic [6:0]  DEPTH_FIELD     = 7'(TRACKER_DEPTH);

    // Map an offset to {in the map, core domain}. The MON_COUNT words fill 0x100 to 0x17C,
    // and an offset that is not word aligned is outside the map.
    function automatic logic [1:0] decode_offset(input logic [11:0] offset);
        logic mapped;
        logic core;
        mapped = 1'b1;
        core = 1'b1;
        case (offset)
            ADDR_CTRL,
            ADDR_STATUS,
            ADDR_PARITY_ERRORS,
            ADDR_PARITY_SET,
            ADDR_ACK_DROPS,
            ADDR_MON_HALVINGS: core = 1'b1;
            ADDR_CLASS_MAP0,
            ADDR_CLASS_MAP1,
            ADDR_QUOTA,
            ADDR_BUCKET0,
            ADDR_BUCKET1,
            ADDR_BUCKET2,
            ADDR_BUCKET3,
            ADDR_INJECT: core = 1'b0;
            default: mapped = (offset[11:7] == 5'b00010) & (offset[1:0] == 2'b00);
        endcase
        return {mapped, core};
    endfunction

    function automatic logic [1:0] access_response(input logic [1:0] decoded, input logic core_running);
        logic [1:0] response;
        response = RESP_OKAY;
        if (!decoded[1]) begin
            response = RESP_DECERR;
        end else if (decoded[0] && !core_running) begin
            response = RESP_SLVERR;
        end
        return response;
    endfunction

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
        logic [31:0] merged;
        for (int b = 0; b < 4; b++) begin
            merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
        end
        return merged;
    endfunction

    // Write channel state

    logic        aw_held;
    logic        w_held;
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic [11:0] awaddr_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;
    logic        aw_take;
    logic        w_take;
    logic        write_fire;
    logic [11:0] write_offset;
    logic [1:0]  write_decoded;
    logic [1:0]  write_response;
    logic        write_control;
    logic        awaddr_clk;
    logic        wdata_clk;

    // accept one address and one data beat in either order
    assign aw_take = axi_awvalid & axi_awready;
    assign w_take = axi_wvalid & axi_wready;
    assign write_fire = aw_held & w_held;

    always_ff @(posedge ctl_clk) begin
        if (!ctl_reset_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else begin
            aw_held <= (aw_held | aw_take) & ~write_fire;
            w_held <= (w_held | w_take) & ~write_fire;
        end
    end

    sf_clock_gate u_awaddr_gate (
        .clk         (ctl_clk),
        .enable      (aw_take | ~ctl_reset_n),
        .test_enable (scan_en),
        .gated_clk   (awaddr_clk)
    );

    always_ff @(posedge awaddr_clk) begin
        if (!ctl_reset_n) begin
            awaddr_q <= '0;
        end else begin
            awaddr_q <= axi_awaddr;
        end
    end

    sf_clock_gate u_wdata_gate (
        .clk         (ctl_clk),
        .enable      (w_take | ~ctl_reset_n),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        if (!ctl_reset_n) begin
            wdata_q <= '0;
            wstrb_q <= '0;
        end else begin
            wdata_q <= axi_wdata;
            wstrb_q <= axi_wstrb;
        end
    end

    // decode the held write
    assign write_offset = awaddr_q;
    assign write_decoded = decode_offset(write_offset);
    assign write_response = access_response(write_decoded, core_rst_n);
    assign write_control = write_fire & write_decoded[1] & ~write_decoded[0];

    // respond once the write has been performed
    always_ff @(posedge ctl_clk) begin
        if (!ctl_reset_n) begin
            bvalid_q <= 1'b0;
            bresp_q <= RESP_OKAY;
        end else if (write_fire) begin
            bvalid_q <= 1'b1;
            bresp_q <= write_response;
        end else if (axi_bready) begin
            bvalid_q <= 1'b0;
        end
    end

    // Read channel state

    logic        ar_held;
    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_q;
    logic [11:0] araddr_q;
    logic        ar_take;
    logic [11:0] read_offset;
    logic [1:0]  read_decoded;
    logic [1:0]  read_response;
    logic [31:0] read_value;
    logic        araddr_clk;
    logic        rdata_clk;

    assign ar_take = axi_arvalid & axi_arready;

    sf_clock_gate u_araddr_gate (
        .clk         (ctl_clk),
        .enable      (ar_take | ~ctl_reset_n),
        .test_enable (scan_en),
        .gated_clk   (araddr_clk)
    );

    always_ff @(posedge araddr_clk) begin
        if (!ctl_reset_n) begin
            araddr_q <= '0;
        end else begin
            araddr_q <= axi_araddr;
        end
    end

    // decode the held read
    assign read_offset = araddr_q;
    assign read_decoded = decode_offset(read_offset);
    assign read_response = access_response(read_decoded, core_rst_n);

    // capture the read data one cycle after the address
    sf_clock_gate u_rdata_gate (
        .clk         (ctl_clk),
        .enable      (ar_held | ~ctl_reset_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (!ctl_reset_n) begin
            rdata_q <= '0;
            rresp_q <= RESP_OKAY;
        end else begin
            rdata_q <= (read_response == RESP_OKAY) ? read_value : 32'h0;
            rresp_q <= read_response;
        end
    end

    // hold the address for one cycle, then present the data until it is taken
    always_ff @(posedge ctl_clk) begin
        if (!ctl_reset_n) begin
            ar_held <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            ar_held <= ar_take;
            rvalid_q <= ar_held | (rvalid_q & ~axi_rready);
        end
    end

    // Hold the port outputs low in the control reset, because ctl_clk is stopped and the
    // channel state is not cleared until it restarts.

    assign axi_awready = ctl_open & ~aw_held & ~bvalid_q;
    assign axi_wready = ctl_open & ~w_held & ~bvalid_q;
    assign axi_bvalid = ctl_open & bvalid_q;
    assign axi_bresp = {2{ctl_open}} & bresp_q;
    assign axi_arready = ctl_open & ~ar_held & ~rvalid_q;
    assign axi_rvalid = ctl_open & rvalid_q;
    assign axi_rdata = {32{ctl_open}} & rdata_q;
    assign axi_rresp = {2{ctl_open}} & rresp_q;

    // Control registers

    logic [31:0] class_map0_q;
    logic [31:0] class_map1_q;
    logic [19:0] quota_q;
    logic [31:0] quota_word;
    logic [19:0] quota_merged;
    logic        class_map0_clk;
    logic        class_map1_clk;
    logic        quota_clk;

    sf_clock_gate u_class_map0_gate (
        .clk         (ctl_clk),
        .enable      ((write_control & (write_offset == ADDR_CLASS_MAP0)) | ~ctl_reset_n),
        .test_enable (scan_en),
        .gated_clk   (class_map0_clk)
    );

    always_ff @(posedge class_map0_clk) begin
        if (!ctl_reset_n) begin
            class_map0_q <= CLASS_MAP_RESET;
        end else begin
            class_map0_q <= merge_bytes(class_map0_q, wdata_q, wstrb_q);
        end
    end

    sf_clock_gate u_class_map1_gate (
        .clk         (ctl_clk),
        .enable      ((write_control & (write_offset == ADDR_CLASS_MAP1)) | ~ctl_reset_n),
        .test_enable (scan_en),
        .gated_clk   (class_map1_clk)
    );

    always_ff @(posedge class_map1_clk) begin
        if (!ctl_reset_n) begin
            class_map1_q <= CLASS_MAP_RESET;
        end else begin
            class_map1_q <= merge_bytes(class_map1_q, wdata_q, wstrb_q);
        end
    end

    // keep the four quotas in one register so that a full write changes them together
    assign quota_word = {3'b000, quota_q[19:15], 3'b000, quota_q[14:10], 3'b000, quota_q[9:5], 3'b000, quota_q[4:0]};

    for (genvar k = 0; k < 4; k++) begin : g_quota_field
        assign quota_merged[5*k +: 5] = wstrb_q[k] ? wdata_q[8*k +: 5] : quota_q[5*k +: 5];
    end

    sf_clock_gate u_quota_gate (
        .clk         (ctl_clk),
        .enable      ((write_control & (write_offset == ADDR_QUOTA)) | ~ctl_reset_n),
        .test_enable (scan_en),
        .gated_clk   (quota_clk)
    );

    always_ff @(posedge quota_clk) begin
        if (!ctl_reset_n) begin
            quota_q <= {4{QUOTA_RESET}};
        end else begin
            quota_q <= quota_merged;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_bucket
        logic [11:0] bucket_q;
        logic [11:0] bucket_merged;
        logic        bucket_clk;

        assign bucket_merged[7:0] = wstrb_q[0] ? wdata_q[7:0] : bucket_q[7:0];
        assign bucket_merged[11:8] = wstrb_q[1] ? wdata_q[11:8] : bucket_q[11:8];

        sf_clock_gate u_bucket_gate (
            .clk         (ctl_clk),
            .enable      ((write_control & (write_offset == ADDR_BUCKET0 + 12'(4 * k))) | ~ctl_reset_n),
            .test_enable (scan_en),
            .gated_clk   (bucket_clk)
        );

        always_ff @(posedge bucket_clk) begin
            if (!ctl_reset_n) begin
                bucket_q <= '0;
            end else begin
                bucket_q <= bucket_merged;
            end
        end

        assign bucket_cfg[12*k +: 12] = bucket_q;
    end

    assign class_map = {class_map1_q, class_map0_q};
    assign quota = quota_q;

    // Writes into the core domain

    logic enable_write_q;
    logic inject_write_q;
    logic strobe_take;
    logic inject_arm;

    // raise a strobe for one ctl_clk cycle, only for a write that completes with OKAY
    always_ff @(posedge ctl_clk) begin
        if (!ctl_reset_n) begin
            enable_write_q <= 1'b0;
            inject_write_q <= 1'b0;
        end else begin
            enable_write_q <= write_fire & wstrb_q[0] & (write_offset == ADDR_CTRL) & core_rst_n;
            inject_write_q <= write_fire & wstrb_q[0] & (write_offset == ADDR_INJECT);
        end
    end

    // The strobe is seen for two clk cycles. Take it in the first one only, and never during
    // the control reset, when ctl_clk is stopped and the strobe register is not yet cleared.
    assign strobe_take = ctl_reset_n & ~ctl_phase;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            enable <= 1'b0;
        end else if (enable_write_q & strobe_take) begin
            enable <= wdata_q[0];
        end
    end

    // INJECT.ARM is a control register kept on clk to see the one-cycle done pulse.
    // Reset it only on clk edges that are ctl_clk edges, as the other control registers are,
    // and leave it alone in a core reset.
    always_ff @(posedge clk) begin
        if (!ctl_reset_n & ctl_phase) begin
            inject_arm <= 1'b0;
        end else if (inject_write_q & strobe_take) begin
            inject_arm <= wdata_q[0];
        end else if (inject_done) begin
            inject_arm <= 1'b0;
        end
    end

    assign inject_req = inject_arm;

    // Core-domain counters

    logic [15:0] parity_errors;
    logic [8:0]  parity_set_q;
    logic        parity_valid;
    logic [15:0] ack_drops;
    logic        parity_clk;
    logic        ack_drops_clk;

    sf_clock_gate u_parity_gate (
        .clk         (clk),
        .enable      (parity_error | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (parity_clk)
    );

    always_ff @(posedge parity_clk) begin
        if (!core_rst_n) begin
            parity_errors <= '0;
            parity_set_q <= '0;
            parity_valid <= 1'b0;
        end else begin
            if (parity_errors != 16'hFFFF) begin
                parity_errors <= parity_errors + 16'd1;
            end
            parity_set_q <= parity_set;
            parity_valid <= 1'b1;
        end
    end

    sf_clock_gate u_ack_drops_gate (
        .clk         (clk),
        .enable      (ack_drop | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (ack_drops_clk)
    );

    always_ff @(posedge ack_drops_clk) begin
        if (!core_rst_n) begin
            ack_drops <= '0;
        end else if (ack_drops != 16'hFFFF) begin
            ack_drops <= ack_drops + 16'd1;
        end
    end

    // Read multiplexer

    // MON_COUNT word i holds counters 2i and 2i + 1 of the flat counter bus
    always_comb begin
        read_value = 32'h0;
        case (read_offset)
            ADDR_CTRL: read_value = {31'h0, enable};
            ADDR_STATUS: read_value = {9'h0, DEPTH_FIELD, 1'b0, tracker_used, 7'h0, init_done};
            ADDR_CLASS_MAP0: read_value = class_map0_q;
            ADDR_CLASS_MAP1: read_value = class_map1_q;
            ADDR_QUOTA: read_value = quota_word;
            ADDR_BUCKET0: read_value = {20'h0, bucket_cfg[11:0]};
            ADDR_BUCKET1: read_value = {20'h0, bucket_cfg[23:12]};
            ADDR_BUCKET2: read_value = {20'h0, bucket_cfg[35:24]};
            ADDR_BUCKET3: read_value = {20'h0, bucket_cfg[47:36]};
            ADDR_INJECT: read_value = {31'h0, inject_arm};
            ADDR_PARITY_ERRORS: read_value = {16'h0, parity_errors};
            ADDR_PARITY_SET: read_value = {parity_valid, 22'h0, parity_set_q};
            ADDR_ACK_DROPS: read_value = {16'h0, ack_drops};
            ADDR_MON_HALVINGS: read_value = mon_halvings;
            default: read_value = mon_counters[32*araddr_q[6:2] +: 32];
        endcase
    end

endmodule
