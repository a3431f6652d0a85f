// Back-invalidation release

module sf_bi_release #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [47:0]                bucket_cfg,

    // back-invalidate port
    output logic                       bi_valid,
    input  logic                       bi_ready,
    output logic [35:0]                bi_addr,
    output logic [31:0]                bi_sharers,
    output logic [6:0]                 bi_id,

    // tracker
    input  logic [TRACKER_DEPTH-1:0]   queued,
    input  logic [2*TRACKER_DEPTH-1:0] entry_class,
    input  logic [TRACKER_DEPTH-1:0]   alloc_select,
    input  logic [TRACKER_DEPTH-1:0]   entry_waited,
    input  logic [3:0]                 class_waited,
    input  logic [3:0]                 class_capped,
    output logic [TRACKER_DEPTH-1:0]   pick,
    output logic [TRACKER_DEPTH-1:0]   send_select,
    input  logic [35:0]                send_line,
    input  logic [31:0]                send_sharers,
    input  logic [6:0]                 send_id,
    output logic                       sent_valid,
    output logic [5:0]                 sent_index
);

    logic [3:0] has_token;
    logic [3:0] take;

    // token buckets
    for (genvar k = 0; k < 4; k++) begin : g_bucket
        logic [7:0] interval;
        logic [3:0] depth_field;
        logic [3:0] depth;
        logic       limited;
        logic       tick;
        logic [7:0] timer;
        logic [3:0] tokens;
        logic [3:0] tokens_left;
        logic [4:0] tokens_sum;
        logic [3:0] tokens_next;

        assign interval = bucket_cfg[12*k+:8];
        assign depth_field = bucket_cfg[12*k+8+:4];
        assign depth = (depth_field == 4'd0) ? 4'd1 : depth_field;
        assign limited = (interval != 8'd0);
        assign tick = limited & (timer >= interval - 8'd1);

        // take the token one cycle after the pick, which is safe because picks are at least three cycles apart
        assign tokens_left = tokens - 4'(take[k]);
        assign tokens_sum = {1'b0, tokens_left} + 5'(tick);
        assign tokens_next = (!limited || tokens_sum > {1'b0, depth}) ? depth : tokens_sum[3:0];
        assign has_token[k] = !limited || (tokens != 4'd0);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                timer <= '0;
                tokens <= depth;
            end else begin
                if (!limited || tick) begin
                    timer <= '0;
                end else begin
                    timer <= timer + 8'd1;
                end
                tokens <= tokens_next;
            end
        end
    end

    // allocation order, one bit for each pair of entries
    logic [TRACKER_DEPTH*TRACKER_DEPTH-1:0] ahead;

    for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_row
        for (genvar j = 0; j < TRACKER_DEPTH; j++) begin : g_column
            if (i < j) begin : g_pair
                logic lower_first;

                always_ff @(posedge clk) begin
                    if (!rst_n) begin
                        lower_first <= 1'b0;
                    end else if (alloc_select[j]) begin
                        lower_first <= 1'b1;
                    end else if (alloc_select[i]) begin
                        lower_first <= 1'b0;
                    end
                end

                assign ahead[j*TRACKER_DEPTH+i] = lower_first;
                assign ahead[i*TRACKER_DEPTH+j] = ~lower_first;
            end else if (i == j) begin : g_self
                assign ahead[i*TRACKER_DEPTH+i] = 1'b0;
            end
        end
    end

    // Choose the oldest entry whose class may send. A class may send while it holds a
    // token. It may also send while a parked request waits for one of its unsent entries,
    // and while it is at its cap with a parked read of its own holding other requests, so
    // that a class held back by its bucket never holds the requests of other classes.
    // Its entries still leave oldest first.
    logic [TRACKER_DEPTH-1:0] eligible;
    logic [TRACKER_DEPTH-1:0] oldest;
    logic [3:0]               urgent;
    logic [3:0]               may_send;
    logic                     pick_allowed;
    logic                     pick_valid;

    logic [3:0][TRACKER_DEPTH-1:0] class_member;

    for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_arbiter
        assign eligible[i] = queued[i] & may_send[entry_class[2*i+:2]];
        assign oldest[i] = eligible[i] & ~|(eligible & ahead[i*TRACKER_DEPTH+:TRACKER_DEPTH]);

        for (genvar k = 0; k < 4; k++) begin : g_member
            assign class_member[k][i] = (entry_class[2*i+:2] == 2'(k));
        end
    end

    // Register the urgent bits off the pick path. A bit outlives its entry's pick by one
    // cycle, while the port is still busy with that entry. The cap needs one send to open,
    // and the cap count falls on the edge after the port transfer, so the cap term waits
    // while the port holds an entry of the class and on the cycle after its transfer.
    logic port_busy;

    assign port_busy = pick_valid | bi_valid | sent_valid;

    for (genvar k = 0; k < 4; k++) begin : g_may_send
        logic in_port;

        assign in_port = port_busy & |(send_select & class_member[k]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                urgent[k] <= 1'b0;
            end else begin
                urgent[k] <= |(entry_waited & queued & class_member[k])
                           | (class_waited[k] & class_capped[k] & !in_port);
            end
        end

        assign may_send[k] = has_token[k] | urgent[k];
    end

    // pick only into an empty port so that the choice is made when the port loads
    assign pick_allowed = ~pick_valid & ~bi_valid;
    assign pick = pick_allowed ? oldest : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            send_select <= '0;
            take <= '0;
        end else begin
            pick_valid <= |pick;
            if (|pick) begin
                send_select <= pick;
            end
            // a send without a token, made for a waiting request, takes none
            for (int k = 0; k < 4; k++) begin
                take[k] <= |(pick & class_member[k]) & has_token[k];
            end
        end
    end

    // port register beside the pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bi_valid <= 1'b0;
            bi_addr <= '0;
            bi_sharers <= '0;
            bi_id <= '0;
            sent_valid <= 1'b0;
            sent_index <= '0;
        end else begin
            bi_valid <= pick_valid | (bi_valid & ~bi_ready);
            if (pick_valid) begin
                bi_addr <= send_line;
                bi_sharers <= send_sharers;
                bi_id <= send_id;
            end
            sent_valid <= bi_valid & bi_ready;
            sent_index <= bi_id[5:0];
        end
    end

endmodule
