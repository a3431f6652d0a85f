// Tag channel between two facing macros

module sf_tag_channel (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // bank access
    input  logic         mem_ce,
    input  logic         mem_we,
    input  logic [7:0]   mem_addr,
    input  logic         init_active,

    // S2
    input  logic         s2_valid,
    input  logic         s2_select,
    input  logic         s2_bypass,
    input  logic [26:0]  s2_tag,

    // S3
    input  logic         s3_valid,
    input  logic [1:0]   s3_op,
    input  logic [4:0]   s3_core,

    // S4
    input  logic [3:0]   s4_hit_way,
    input  logic [3:0]   s4_victim_way,
    input  logic [63:0]  s4_new_entry,
    input  logic         s4_inject,

    // results for the victim select, held through S3 and S4
    output logic [3:0]   hit,
    output logic [3:0]   way_valid,
    output logic [15:0]  way_class,
    output logic [11:0]  class_count,
    output logic         parity_error,
    output logic [31:0]  hit_sharers,
    output logic [26:0]  victim_tag,
    output logic [31:0]  victim_sharers
);

    localparam logic [1:0] OP_READ_SHARED = 2'd0;
    localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
    localparam logic [1:0] OP_EVICT       = 2'd2;
    localparam logic [1:0] STATE_SHARED    = 2'd1;
    localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

    logic [127:0] even_rdata;
    logic [127:0] odd_rdata;
    logic [63:0]  write_entry [4];
    logic [63:0]  read_entry [4];
    logic [63:0]  lookup_entry [4];
    logic [3:0][63:0] captured_entry;
    logic         capture_clk;
    logic         capture_enable;

    logic [3:0]   hit_next;
    logic [3:0]   valid_next;
    logic [15:0]  class_next;
    logic [11:0]  count_next;
    logic [3:0]   entry_parity;

    logic [63:0]  hit_entry;
    logic [63:0]  victim_entry;
    logic [63:0]  updated_entry;
    logic [63:0]  updated_entry_q;
    logic [31:0]  requester;
    logic [31:0]  updated_sharers;
    logic [1:0]   updated_state;

    // even macro holds local ways 0 and 1, odd macro ways 2 and 3
    sf_sram_tag u_sram_even (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (mem_ce),
        .we      (mem_we),
        .addr    (mem_addr),
        .wdata   ({write_entry[1], write_entry[0]}),
        .rdata   (even_rdata)
    );

    sf_sram_tag u_sram_odd (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (mem_ce),
        .we      (mem_we),
        .addr    (mem_addr),
        .wdata   ({write_entry[3], write_entry[2]}),
        .rdata   (odd_rdata)
    );

    assign read_entry[0] = even_rdata[63:0];
    assign read_entry[1] = even_rdata[127:64];
    assign read_entry[2] = odd_rdata[63:0];
    assign read_entry[3] = odd_rdata[127:64];

    // take the word being written by the lookup two ahead in the same set
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            lookup_entry[i] = s2_bypass ? write_entry[i] : read_entry[i];
        end
    end

    // compare, check parity and count ways by class
    always_comb begin
        count_next = '0;
        for (int i = 0; i < 4; i++) begin
            valid_next[i] = (lookup_entry[i][60:59] != 2'd0);
            hit_next[i] = valid_next[i] & (lookup_entry[i][26:0] == s2_tag);
            entry_parity[i] = ^lookup_entry[i];
            for (int k = 0; k < 4; k++) begin
                class_next[4*i+k] = valid_next[i] & (lookup_entry[i][62:61] == 2'(k));
            end
        end
        for (int k = 0; k < 4; k++) begin
            count_next[3*k +: 3] = 3'(class_next[k]) + 3'(class_next[4+k]) + 3'(class_next[8+k]) + 3'(class_next[12+k]);
        end
    end

    // Clear the results when the other bank is looked up, so that the victim select
    // can OR both banks together.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit <= '0;
            way_valid <= '0;
            way_class <= '0;
            class_count <= '0;
            parity_error <= 1'b0;
        end else if (s2_valid) begin
            hit <= hit_next & {4{s2_select}};
            way_valid <= valid_next & {4{s2_select}};
            way_class <= class_next & {16{s2_select}};
            class_count <= count_next & {12{s2_select}};
            parity_error <= (|entry_parity) & s2_select;
        end
    end

    // capture the two words behind a clock gate
    assign capture_enable = (s2_valid & s2_select) | !rst_n;

    sf_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                captured_entry[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                captured_entry[i] <= lookup_entry[i];
            end
        end
    end

    // select the hit entry and its sharers
    always_comb begin
        hit_entry = '0;
        for (int i = 0; i < 4; i++) begin
            hit_entry = hit_entry | (captured_entry[i] & {64{hit[i]}});
        end
    end

    assign hit_sharers = hit_entry[58:27];

    // update the hit entry for the opcode
    assign requester = 32'b1 << s3_core;

    always_comb begin
        updated_sharers = hit_entry[58:27];
        updated_state = hit_entry[60:59];
        case (s3_op)
            OP_READ_SHARED: begin
                updated_sharers = hit_entry[58:27] | requester;
                if ((hit_entry[58:27] & ~requester) != 32'b0) begin
                    updated_state = STATE_SHARED;
                end
            end
            OP_READ_UNIQUE: begin
                updated_sharers = requester;
                updated_state = STATE_EXCLUSIVE;
            end
            OP_EVICT: begin
                updated_sharers = hit_entry[58:27] & ~requester;
            end
            default: begin
            end
        endcase
        updated_entry[26:0] = hit_entry[26:0];
        updated_entry[58:27] = updated_sharers;
        updated_entry[60:59] = updated_state;
        updated_entry[62:61] = hit_entry[62:61];
        updated_entry[63] = ^updated_entry[62:0];
        // an entry left without sharers becomes all zero
        if (updated_sharers == 32'b0) begin
            updated_entry = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            updated_entry_q <= '0;
        end else if (s3_valid) begin
            updated_entry_q <= updated_entry;
        end
    end

    // form the write words
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            write_entry[i] = (captured_entry[i] & {64{!(s4_hit_way[i] | s4_victim_way[i])}})
                           | (updated_entry_q & {64{s4_hit_way[i]}})
                           | (s4_new_entry & {64{s4_victim_way[i]}});
            write_entry[i][63] = write_entry[i][63] ^ (s4_inject & (s4_hit_way[i] | s4_victim_way[i]));
            if (init_active) begin
                write_entry[i] = '0;
            end
        end
    end

    // read out the displaced entry
    always_comb begin
        victim_entry = '0;
        for (int i = 0; i < 4; i++) begin
            victim_entry = victim_entry | (captured_entry[i] & {64{s4_victim_way[i]}});
        end
    end

    assign victim_tag = victim_entry[26:0];
    assign victim_sharers = victim_entry[58:27];

endmodule
