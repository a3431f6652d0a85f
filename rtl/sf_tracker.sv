// Eviction tracker

module sf_tracker #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // address match
    input  logic [35:0]                match_line,
    output logic                       match_hit,
    output logic [5:0]                 match_index,

    // entries taken in S3 or held for a parked read
    input  logic                       entry_take,
    input  logic [1:0]                 entry_take_class,
    input  logic                       entry_return,
    input  logic [1:0]                 entry_return_class,
    output logic [3:0]                 entry_ok,
    output logic [3:0]                 class_capped,

    // stop counts
    input  logic                       count_accept,
    input  logic [1:0]                 count_accept_class,
    input  logic                       count_complete,
    input  logic [1:0]                 count_complete_class,
    output logic [3:0]                 stop_level,

    // allocation
    input  logic                       alloc_valid,
    input  logic [35:0]                alloc_line,
    input  logic [31:0]                alloc_sharers,
    input  logic [1:0]                 alloc_class,

    // replay events
    output logic [5:0]                 alloc_index,
    output logic                       entry_freed,
    output logic [5:0]                 freed_index,

    // acknowledge port
    input  logic                       ack_valid,
    output logic                       ack_ready,
    input  logic [6:0]                 ack_id,
    input  logic [4:0]                 ack_core,
    input  logic                       init_done,

    // status
    output logic [6:0]                 used,
    output logic                       ack_drop,

    // release
    output logic [TRACKER_DEPTH-1:0]   queued,
    output logic [2*TRACKER_DEPTH-1:0] entry_class,
    output logic [TRACKER_DEPTH-1:0]   alloc_select,
    input  logic [TRACKER_DEPTH-1:0]   pick,
    input  logic [TRACKER_DEPTH-1:0]   send_select,
    output logic [35:0]                send_line,
    output logic [31:0]                send_sharers,
    output logic [6:0]                 send_id,
    input  logic                       sent_valid,
    input  logic [5:0]                 sent_index
);

    localparam int CLASS_CAP = 8;
    localparam int STOP_LEVEL = 5;

    logic [TRACKER_DEPTH-1:0] valid;
    logic [TRACKER_DEPTH-1:0] picked;
    logic [TRACKER_DEPTH-1:0] generation;
    logic [TRACKER_DEPTH-1:0][35:0] line;
    logic [TRACKER_DEPTH-1:0][31:0] sharers;

    logic [TRACKER_DEPTH-1:0] line_match;
    logic [TRACKER_DEPTH-1:0] free;
    logic [TRACKER_DEPTH-1:0] free_below;
    logic [TRACKER_DEPTH-1:0] sent_set;
    logic [TRACKER_DEPTH-1:0] ack_match;
    logic [TRACKER_DEPTH-1:0] ack_last;
    logic [3:0]               sent_class;
    logic [5:0]               freed_index_next;

    // acknowledge port register
    logic        ack_q_valid;
    logic [6:0]  ack_q_id;
    logic [4:0]  ack_q_core;
    logic [31:0] ack_core_bit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_ready <= 1'b0;
            ack_q_valid <= 1'b0;
            ack_q_id <= '0;
            ack_q_core <= '0;
        end else begin
            ack_ready <= init_done;
            ack_q_valid <= ack_valid & ack_ready;
            ack_q_id <= ack_id;
            ack_q_core <= ack_core;
        end
    end

    assign ack_core_bit = 32'd1 << ack_q_core;

    // pick the lowest free entry
    assign free = ~valid;
    assign free_below[0] = 1'b0;

    for (genvar i = 1; i < TRACKER_DEPTH; i++) begin : g_free_below
        assign free_below[i] = free_below[i-1] | free[i-1];
    end

    assign alloc_select = alloc_valid ? (free & ~free_below) : '0;

    // entries
    for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic        valid_q;
        logic        picked_q;
        logic        sent_q;
        logic        generation_q;
        logic [1:0]  class_q;
        logic [35:0] line_q;
        logic [31:0] sharers_q;
        logic [31:0] pending_q;
        logic [31:0] pending_left;

        // line, sharers, class and generation change only on allocation
        sf_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (alloc_select[i] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                line_q <= '0;
                sharers_q <= '0;
                class_q <= '0;
                generation_q <= 1'b1;
            end else begin
                line_q <= alloc_line;
                sharers_q <= alloc_sharers;
                class_q <= alloc_class;
                generation_q <= ~generation_q;
            end
        end

        // check an acknowledge against this entry
        assign pending_left = pending_q & ~ack_core_bit;
        assign ack_match[i] = ack_q_valid & (ack_q_id[5:0] == 6'(i)) & (ack_q_id[6] == generation_q) & valid_q & sent_q & |(pending_q & ack_core_bit);
        assign ack_last[i] = ack_match[i] & ~|pending_left;
        assign sent_set[i] = sent_valid & (sent_index == 6'(i));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
                picked_q <= 1'b0;
                sent_q <= 1'b0;
                pending_q <= '0;
            end else if (alloc_select[i]) begin
                valid_q <= 1'b1;
                picked_q <= 1'b0;
                sent_q <= 1'b0;
                pending_q <= alloc_sharers;
            end else begin
                if (ack_last[i]) begin
                    valid_q <= 1'b0;
                end
                if (pick[i]) begin
                    picked_q <= 1'b1;
                end
                if (sent_set[i]) begin
                    sent_q <= 1'b1;
                end
                if (ack_match[i]) begin
                    pending_q <= pending_left;
                end
            end
        end

        assign valid[i] = valid_q;
        assign picked[i] = picked_q;
        assign generation[i] = generation_q;
        assign line[i] = line_q;
        assign sharers[i] = sharers_q;
        assign entry_class[2*i+1:2*i] = class_q;

        // compare the lookup line
        assign line_match[i] = valid_q & (line_q == match_line);
    end

    assign match_hit = |line_match;

    // encode the matching, allocated and freed entries
    always_comb begin
        match_index = '0;
        alloc_index = '0;
        freed_index_next = '0;
        for (int i = 0; i < TRACKER_DEPTH; i++) begin
            match_index = match_index | (6'(i) & {6{line_match[i]}});
            alloc_index = alloc_index | (6'(i) & {6{alloc_select[i]}});
            freed_index_next = freed_index_next | (6'(i) & {6{ack_last[i]}});
        end
    end
    assign queued = valid & ~picked;

    // read the entry chosen for sending
    always_comb begin
        send_line = '0;
        send_sharers = '0;
        send_id = '0;
        for (int i = 0; i < TRACKER_DEPTH; i++) begin
            send_line = send_line | (line[i] & {36{send_select[i]}});
            send_sharers = send_sharers | (sharers[i] & {32{send_select[i]}});
            send_id = send_id | ({generation[i], 6'(i)} & {7{send_select[i]}});
        end
    end

    // find the class of a sent entry
    always_comb begin
        sent_class = '0;
        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < TRACKER_DEPTH; i++) begin
                sent_class[k] = sent_class[k] | (sent_set[i] & (entry_class[2*i+:2] == 2'(k)));
            end
        end
    end

    // count entries taken, unsent entries and entries in use
    logic       freed_now;
    logic [6:0] committed;
    logic [6:0] committed_next;
    logic [6:0] used_next;
    logic [3:0][3:0] cap_count;
    logic [3:0][3:0] cap_next;
    logic [3:0] entry_ok_next;
    logic [3:0][4:0] stop_count;

    assign freed_now = |ack_last;
    assign committed_next = committed + 7'(entry_take) - 7'(entry_return) - 7'(freed_now);
    assign used_next = used + 7'(alloc_valid) - 7'(freed_now);

    // The stop count of a class falls on the same edge as its cap count when an entry is
    // sent, so the cap count never exceeds it.
    for (genvar k = 0; k < 4; k++) begin : g_class
        logic take;
        logic give_back;
        logic accept;
        logic complete;

        assign take = entry_take & (entry_take_class == 2'(k));
        assign give_back = entry_return & (entry_return_class == 2'(k));
        assign cap_next[k] = cap_count[k] + 4'(take) - 4'(give_back) - 4'(sent_class[k]);
        assign entry_ok_next[k] = (committed_next < 7'(TRACKER_DEPTH)) & (cap_next[k] < 4'(CLASS_CAP));
        assign class_capped[k] = (cap_count[k] >= 4'(CLASS_CAP));

        assign accept = count_accept & (count_accept_class == 2'(k));
        assign complete = count_complete & (count_complete_class == 2'(k));
        assign stop_level[k] = (stop_count[k] >= 5'(STOP_LEVEL));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                cap_count[k] <= '0;
                stop_count[k] <= '0;
            end else begin
                cap_count[k] <= cap_next[k];
                stop_count[k] <= stop_count[k] + 5'(accept) - 5'(complete) - 5'(sent_class[k]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            committed <= '0;
            used <= '0;
            entry_ok <= 4'hf;
            entry_freed <= 1'b0;
            freed_index <= '0;
            ack_drop <= 1'b0;
        end else begin
            committed <= committed_next;
            used <= used_next;
            entry_ok <= entry_ok_next;
            entry_freed <= freed_now;
            freed_index <= freed_index_next;
            ack_drop <= ack_q_valid & ~|ack_match;
        end
    end

endmodule
