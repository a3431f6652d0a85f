// Utility monitor

module sf_monitor (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // lookup
    input  logic          s1_valid,
    input  logic [1:0]    s1_class,
    input  logic [5:0]    s1_index,
    input  logic [10:0]   s1_ptag,
    input  logic          s4_commit,

    // initialization walk
    input  logic          init_active,
    input  logic [7:0]    init_index,

    // counters
    output logic [1023:0] counters,
    output logic [31:0]   halvings
);

    logic         s2_valid;
    logic [1:0]   s2_class;
    logic [5:0]   s2_index;
    logic [10:0]  s2_ptag;
    logic [3:0]   s2_class_bit;

    logic         s3_valid;
    logic [1:0]   s3_class;
    logic [5:0]   s3_index;
    logic [10:0]  s3_ptag;
    logic [255:0] s3_word;

    logic         s4_valid;
    logic [1:0]   s4_class;
    logic [5:0]   s4_index;
    logic         s4_hit;
    logic [15:0]  s4_position_bit;
    logic [255:0] s4_word;

    logic         s4_write;
    logic         init_write;
    logic [255:0] init_word;
    logic [3:0][255:0] read_word;

    // shadow macros
    assign s4_write = s4_valid & s4_commit;
    assign init_write = init_active & (init_index[7:6] == 2'd0);

    for (genvar w = 0; w < 16; w++) begin : g_init_way
        assign init_word[16*w+:16] = {12'd0, 4'(w)};
    end

    for (genvar k = 0; k < 4; k++) begin : g_class
        logic       write;
        logic       read;
        logic [5:0] address;

        assign write = init_write | (s4_write & (s4_class == 2'(k)));
        assign read = s1_valid & (s1_class == 2'(k));

        assign address = init_active ? init_index[5:0] : (write ? s4_index : s1_index);

        sf_sram_mon u_sram_mon (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (write | read),
            .we      (write),
            .addr    (address),
            .wdata   (init_active ? init_word : s4_word),
            .rdata   (read_word[k])
        );
    end

    // S2 stage copy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_class <= '0;
            s2_index <= '0;
            s2_ptag <= '0;
            s2_class_bit <= '0;
        end else begin
            s2_valid <= s1_valid;
            s2_class <= s1_class;
            s2_index <= s1_index;
            s2_ptag <= s1_ptag;
            s2_class_bit <= 4'd1 << s1_class;
        end
    end

    // capture the read word, or the word being written by the lookup two ahead
    logic         capture_clk;
    logic         bypass;
    logic [255:0] selected_word;

    assign bypass = s4_write & (s4_class == s2_class) & (s4_index == s2_index);

    // select the macro with a one-hot class copy to keep the fanout of s2_class low
    always_comb begin
        selected_word = '0;
        for (int k = 0; k < 4; k++) begin
            selected_word = selected_word | (read_word[k] & {256{s2_class_bit[k]}});
        end
    end

    sf_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (s2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (!rst_n) begin
            s3_word <= '0;
        end else if (bypass) begin
            s3_word <= s4_word;
        end else begin
            s3_word <= selected_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_class <= '0;
            s3_index <= '0;
            s3_ptag <= '0;
        end else begin
            s3_valid <= s2_valid;
            s3_class <= s2_class;
            s3_index <= s2_index;
            s3_ptag <= s2_ptag;
        end
    end

    // compare partial tags and form the new word
    logic [15:0]  way_valid;
    logic [15:0][10:0] way_ptag;
    logic [15:0][3:0] way_rank;
    logic [15:0]  way_hit;
    logic [15:0]  way_last;
    logic         hit;
    logic [3:0]   hit_rank;
    logic [3:0]   position;
    logic [15:0]  chosen;
    logic [255:0] new_word;

    for (genvar w = 0; w < 16; w++) begin : g_way
        assign way_valid[w] = s3_word[16*w+15];
        assign way_ptag[w] = s3_word[16*w+4+:11];
        assign way_rank[w] = s3_word[16*w+:4];
        assign way_hit[w] = way_valid[w] & (way_ptag[w] == s3_ptag);
        assign way_last[w] = (way_rank[w] == 4'd15);
    end

    assign hit = |way_hit;

    always_comb begin
        hit_rank = '0;
        for (int w = 0; w < 16; w++) begin
            hit_rank = hit_rank | (way_rank[w] & {4{way_hit[w]}});
        end
    end

    // a miss replaces the least recent way, which makes every other way one older
    assign position = hit ? hit_rank : 4'd15;
    assign chosen = hit ? way_hit : way_last;

    for (genvar w = 0; w < 16; w++) begin : g_update
        logic [3:0] rank_next;

        assign rank_next = (way_rank[w] < position) ? way_rank[w] + 4'd1 : way_rank[w];
        assign new_word[16*w+:16] = chosen[w] ? {1'b1, s3_ptag, 4'd0} : {way_valid[w], way_ptag[w], rank_next};
    end

    logic update_clk;

    sf_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (s3_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        if (!rst_n) begin
            s4_word <= '0;
        end else begin
            s4_word <= new_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_class <= '0;
            s4_index <= '0;
            s4_hit <= 1'b0;
            s4_position_bit <= '0;
        end else begin
            s4_valid <= s3_valid;
            s4_class <= s3_class;
            s4_index <= s3_index;
            s4_hit <= s3_valid & hit;
            s4_position_bit <= 16'd1 << hit_rank;
        end
    end

    // hit counters, halved together when one would pass 65,535
    for (genvar k = 0; k < 4; k++) begin : g_counter
        logic        counter_clk;
        logic        count;
        logic [15:0][15:0] value;
        logic [15:0] selected;
        logic [15:0] incremented;
        logic        saturated;
        logic [7:0]  halving_count;

        assign count = s4_write & s4_hit & (s4_class == 2'(k));

        always_comb begin
            selected = '0;
            for (int p = 0; p < 16; p++) begin
                selected = selected | (value[p] & {16{s4_position_bit[p]}});
            end
        end

        assign incremented = selected + 16'd1;
        assign saturated = &selected;

        sf_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (count | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        for (genvar p = 0; p < 16; p++) begin : g_position
            always_ff @(posedge counter_clk) begin
                if (!rst_n) begin
                    value[p] <= '0;
                end else if (saturated) begin
                    value[p] <= s4_position_bit[p] ? 16'h8000 : {1'b0, value[p][15:1]};
                end else if (s4_position_bit[p]) begin
                    value[p] <= incremented;
                end
            end

            assign counters[16*(16*k+p)+:16] = value[p];
        end

        always_ff @(posedge counter_clk) begin
            if (!rst_n) begin
                halving_count <= '0;
            end else if (saturated) begin
                halving_count <= halving_count + 8'd1;
            end
        end

        assign halvings[8*k+:8] = halving_count;
    end

endmodule
