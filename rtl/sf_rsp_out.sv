// Response port and queue

module sf_rsp_out (
    input  logic        clk,
    input  logic        rst_n,

    // response slots, taken at issue
    input  logic        slot_take,
    input  logic        slot_return,
    output logic        slot_ok,

    // lookup result in S4
    input  logic        s4_valid,
    input  logic        s4_hit,
    input  logic        s4_parity_error,
    input  logic [31:0] s4_sharers,
    input  logic [4:0]  s4_core,
    input  logic [7:0]  s4_id,

    // response port
    output logic        rsp_valid,
    input  logic        rsp_ready,
    output logic        rsp_hit,
    output logic [31:0] rsp_sharers,
    output logic [7:0]  rsp_id
);

    localparam int WIDTH = 41;
    localparam int DEPTH = 4;
    localparam logic [2:0] SLOTS = 3'd5;

    logic [DEPTH-1:0][WIDTH-1:0] queue_response;
    logic [2:0]       queue_count;
    logic [2:0]       slots_used;

    logic [31:0]      requester;
    logic [31:0]      result_sharers;
    logic [WIDTH-1:0] result;
    logic             port_free;
    logic             queue_empty;
    logic             pop;
    logic             push;
    logic [2:0]       count_after_pop;
    logic             handshake;

    // format the result
    assign requester = 32'b1 << s4_core;
    assign result_sharers = s4_parity_error ? ~requester : (s4_hit ? (s4_sharers & ~requester) : 32'b0);
    assign result = {s4_hit | s4_parity_error, result_sharers, s4_id};

    // The queue is used only while the port register is held, so responses stay in order.
    assign handshake = rsp_valid & rsp_ready;
    assign port_free = !rsp_valid | rsp_ready;
    assign queue_empty = (queue_count == 3'd0);
    assign pop = port_free & !queue_empty;
    assign push = s4_valid & !(port_free & queue_empty);
    assign count_after_pop = queue_count - {2'b00, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_hit <= 1'b0;
            rsp_sharers <= '0;
            rsp_id <= '0;
        end else if (port_free) begin
            if (!queue_empty) begin
                rsp_valid <= 1'b1;
                {rsp_hit, rsp_sharers, rsp_id} <= queue_response[0];
            end else if (s4_valid) begin
                rsp_valid <= 1'b1;
                {rsp_hit, rsp_sharers, rsp_id} <= result;
            end else begin
                rsp_valid <= 1'b0;
            end
        end
    end

    // shift the queue toward its head
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            for (int i = 0; i < DEPTH; i++) begin
                queue_response[i] <= '0;
            end
        end else begin
            queue_count <= count_after_pop + {2'b00, push};
            for (int i = 0; i < DEPTH; i++) begin
                if (push && count_after_pop == 3'(i)) begin
                    queue_response[i] <= result;
                end else if (pop) begin
                    queue_response[i] <= (i == DEPTH - 1) ? '0 : queue_response[(i + 1) % DEPTH];
                end
            end
        end
    end

    // count slots from issue to handshake, one for the port and one per queue entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slots_used <= 3'd0;
        end else begin
            slots_used <= slots_used + {2'b00, slot_take} - {2'b00, slot_return} - {2'b00, handshake};
        end
    end

    assign slot_ok = (slots_used < SLOTS);

endmodule
