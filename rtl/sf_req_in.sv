// Request port and queue

module sf_req_in (
    input  logic        clk,
    input  logic        rst_n,

    // request port
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [35:0] req_addr,
    input  logic [1:0]  req_op,
    input  logic [4:0]  req_core,
    input  logic [7:0]  req_id,

    // admission
    input  logic        enable,
    input  logic        init_done,
    input  logic        park_full,

    // oldest request, offered to the issue stage
    output logic        head_valid,
    output logic [35:0] head_line,
    output logic [1:0]  head_op,
    output logic [4:0]  head_core,
    output logic [7:0]  head_id,
    input  logic        head_take
);

    localparam int WIDTH = 51;
    localparam int DEPTH = 4;

    logic             port_valid;
    logic [WIDTH-1:0] port_request;
    logic [DEPTH-1:0][WIDTH-1:0] queue_request;
    logic [2:0]       queue_count;
    logic             ready_q;

    logic             accept;
    logic             queue_empty;
    logic             pop;
    logic             push;
    logic [2:0]       count_after_pop;
    logic [2:0]       queue_count_next;
    logic [WIDTH-1:0] head_request;

    // offer the queue head, else the port register
    assign queue_empty = (queue_count == 3'd0);
    assign head_request = queue_empty ? port_request : queue_request[0];
    assign head_valid = port_valid | !queue_empty;
    assign {head_line, head_op, head_core, head_id} = head_request;

    // move the port register behind the queue when it is not issued
    assign accept = req_valid & req_ready;
    assign pop = head_take & !queue_empty;
    assign push = port_valid & !(head_take & queue_empty);
    assign count_after_pop = queue_count - {2'b00, pop};
    assign queue_count_next = count_after_pop + {2'b00, push};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_request <= '0;
        end else begin
            port_valid <= accept;
            if (accept) begin
                port_request <= {req_addr, req_op, req_core, req_id};
            end
        end
    end

    // shift the queue toward its head
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            for (int i = 0; i < DEPTH; i++) begin
                queue_request[i] <= '0;
            end
        end else begin
            queue_count <= queue_count_next;
            for (int i = 0; i < DEPTH; i++) begin
                if (push && count_after_pop == 3'(i)) begin
                    queue_request[i] <= port_request;
                end else if (pop) begin
                    queue_request[i] <= (i == DEPTH - 1) ? '0 : queue_request[(i + 1) % DEPTH];
                end
            end
        end
    end

    // Register the ready from the next occupancy. The port register and the queue then
    // hold at most four requests, so the port register can always move into the queue.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= init_done & !park_full & ((queue_count_next + {2'b00, accept}) <= 3'd3);
        end
    end

    assign req_ready = ready_q & enable;

endmodule
