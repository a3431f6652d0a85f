// Class wait testbench

`timescale 1ns/1ps

module sf_class_wait_tb;

    import sf_tb_model_pkg::*;

    localparam int DEPTH = 32;

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] CLASS_MAP0 = 12'h010;
    localparam logic [11:0] CLASS_MAP1 = 12'h014;
    localparam logic [11:0] BUCKET0 = 12'h020;
    localparam logic [11:0] ACK_DROPS = 12'h048;

    localparam logic [1:0] OKAY = 2'd0;

    localparam logic [63:0] CLASS_MAP_RESET = 64'hE4E4E4E4_E4E4E4E4;
    localparam logic [31:0] QUOTA_RESET = 32'h04040404;

    // Ports

    logic        clk;
    logic        rst_n;
    logic        ctl_rst_n;
    logic        ctl_phase;
    logic        req_valid;
    logic        req_ready;
    logic [35:0] req_addr;
    logic [1:0]  req_op;
    logic [4:0]  req_core;
    logic [7:0]  req_id;
    logic [31:0] req_stop;
    logic        rsp_valid;
    logic        rsp_ready;
    logic        rsp_hit;
    logic [31:0] rsp_sharers;
    logic [7:0]  rsp_id;
    logic        bi_valid;
    logic        bi_ready;
    logic [35:0] bi_addr;
    logic [31:0] bi_sharers;
    logic [6:0]  bi_id;
    logic        ack_valid;
    logic        ack_ready;
    logic [6:0]  ack_id;
    logic [4:0]  ack_core;
    logic        axi_awvalid;
    logic        axi_awready;
    logic [11:0] axi_awaddr;
    logic        axi_wvalid;
    logic        axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bvalid;
    logic        axi_bready;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [11:0] axi_araddr;
    logic        axi_rvalid;
    logic        axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    sf_slice dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .ctl_phase   (ctl_phase),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_addr    (req_addr),
        .req_op      (req_op),
        .req_core    (req_core),
        .req_id      (req_id),
        .req_stop    (req_stop),
        .rsp_valid   (rsp_valid),
        .rsp_ready   (rsp_ready),
        .rsp_hit     (rsp_hit),
        .rsp_sharers (rsp_sharers),
        .rsp_id      (rsp_id),
        .bi_valid    (bi_valid),
        .bi_ready    (bi_ready),
        .bi_addr     (bi_addr),
        .bi_sharers  (bi_sharers),
        .bi_id       (bi_id),
        .ack_valid   (ack_valid),
        .ack_ready   (ack_ready),
        .ack_id      (ack_id),
        .ack_core    (ack_core),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Bench types

    typedef struct {
        logic [35:0] addr;
        logic [1:0]  op;
        logic [4:0]  core;
        logic [7:0]  id;
        logic        overtaken;
        logic        anyway;
        longint      at;
    } request_t;

    typedef struct {
        logic [6:0]  id;
        logic [4:0]  core;
        longint      due;
    } acknowledge_t;

    typedef struct {
        longint from;
        longint settled;
        int     interval;
        int     depth;
    } bucket_setting_t;

    // Run settings

    string  test;
    real    period_ns;
    logic   trace;
    int     errors;
    logic   stopping;
    logic   streaming;
    longint max_cycles;
    logic [63:0] random_state;

    // Scoreboard

    SliceModel   model;
    longint      cycle;
    event        sampled;
    logic [63:0] class_map;
    logic [31:0] quota;
    longint      map_edges [$];
    logic [63:0] map_values [$];
    logic        line_used [logic [35:0]];
    logic        set_used [int];

    request_t    live [256];
    logic        live_valid [256];
    logic        id_busy [256];
    int          live_order [$];
    int          next_id;
    logic        hit_of [256];
    logic        displaced_of [256];
    logic [35:0] victim_of [256];
    int          victim_class_of [256];
    longint      present_cycle_of [256];
    longint      accept_cycle_of [256];
    longint      answer_cycle_of [256];

    BiRecord     by_index [64];
    BiRecord     observed [$];
    BiRecord     expected [$];
    BiRecord     sent_records [$];
    logic        generation_known [64];
    logic        generation_last [64];
    longint      sends_of_class [4][longint];
    int          order_faults;

    // Bucket model
    bucket_setting_t bucket_history [4][$];
    logic            free_send [4][longint];

    // Port drivers

    request_t     request_queue [$];
    request_t     current;
    logic         presenting;
    logic         taken;
    acknowledge_t ack_queue [$];
    acknowledge_t ack_current;
    logic         ack_presenting;
    logic         ack_taken;
    int           ack_delay;
    int           ack_jitter;
    int           slow_ack_set;
    int           slow_ack_delay;
    logic [31:0]  stop_seen;
    logic         core_running;

    // AXI4-Lite master
    logic        axi_lock;
    logic        write_start;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic        write_busy;
    logic        write_done;
    logic        write_aw_transfer;
    logic        write_w_transfer;
    logic        write_b_transfer;
    logic        write_aw_sent;
    logic        write_w_sent;
    logic [1:0]  write_resp;
    longint      write_aw_cycle;
    longint      write_w_cycle;
    longint      write_b_cycle;
    longint      write_edge;
    int          writes_seen;
    logic        bvalid_last;
    logic        read_start;
    logic [11:0] read_addr;
    logic        read_busy;
    logic        read_done;
    logic        read_ar_transfer;
    logic        read_r_transfer;
    logic        read_ar_sent;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    logic        last_ctl_phase;

    // Counts
    longint      accepted;
    longint      answered;
    longint      bi_total;
    longint      last_progress;
    int          valid_acks;
    int          dropped_acks;
    logic [15:0] base_ack_drops;

    // Errors

    function automatic void fail(string message);
        if (stopping) return;
        errors++;
        if (errors <= 30) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
        if (errors == 30) $display("further errors are counted but not printed");
        if (errors >= 1000) begin
            stopping = 1;
            $display("BENCH FAIL: %0d errors, stopping", errors);
            $finish;
        end
    endfunction

    // Shared tasks

    // Class of a core for a request accepted on the given edge
    function automatic int class_at(int core, longint clock_edge);
        logic [63:0] value;
        value = CLASS_MAP_RESET;
        foreach (map_edges[i]) begin
            if (map_edges[i] <= clock_edge) value = map_values[i];
        end
        return int'(value[2*core +: 2]);
    endfunction

    function automatic logic [31:0] cores_of_class(int klass);
        logic [31:0] cores;
        for (int i = 0; i < 32; i++) cores[i] = int'(class_map[2*i +: 2]) == klass;
        return cores;
    endfunction

    // Draw from the bench's own generator, so that a seed gives the same run on any simulator
    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return int'(random_state % 64'(limit));
    endfunction

    function automatic void seed_random(int seed);
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        if (random_state == 0) random_state = 64'h1;
        repeat (8) void'(random_below(2));
    endfunction

    // Pick an unused set outside the monitor's sampled sets
    function automatic int new_set();
        int set_index;
        do begin
            set_index = random_below(512);
        end while (set_index[5:3] == 3'd0 || set_used.exists(set_index));
        set_used[set_index] = 1;
        return set_index;
    endfunction

    function automatic logic [35:0] new_line(int set_index);
        logic [35:0] line;
        do begin
            line = {27'(random_below(1 << 27)), 9'(set_index)};
        end while (line_used.exists(line));
        line_used[line] = 1;
        return line;
    endfunction

    function automatic int busy_ids();
        int count;
        count = 0;
        for (int i = 0; i < 256; i++) count += int'(id_busy[i]);
        return count;
    endfunction

    function automatic int allocate_id();
        for (int i = 0; i < 256; i++) begin
            int id;
            id = (next_id + i) % 256;
            if (!id_busy[id]) begin
                next_id = (id + 1) % 256;
                id_busy[id] = 1;
                present_cycle_of[id] = -1;
                accept_cycle_of[id] = -1;
                answer_cycle_of[id] = -1;
                displaced_of[id] = 0;
                victim_class_of[id] = -1;
                return id;
            end
        end
        fail("bench ran out of request IDs");
        return 0;
    endfunction

    function automatic int held_count();
        int count;
        count = 0;
        for (int i = 0; i < 64; i++) count += int'(by_index[i] != null);
        return count + expected.size();
    endfunction

    function automatic int unsent_of(int klass);
        int count;
        count = 0;
        foreach (expected[i]) count += int'(expected[i].klass == klass);
        return count;
    endfunction

    function automatic logic line_held(logic [35:0] addr);
        foreach (expected[i]) begin
            if (expected[i].addr == addr) return 1;
        end
        foreach (observed[i]) begin
            if (observed[i].addr == addr) return 1;
        end
        for (int i = 0; i < 64; i++) begin
            if (by_index[i] != null && by_index[i].addr == addr) return 1;
        end
        return 0;
    endfunction

    function automatic int push_request(logic [35:0] addr, logic [1:0] op, logic [4:0] core, logic anyway = 0,
                                        longint at = -1);
        request_t request;
        request = '{default: '0};
        request.addr = addr;
        request.op = op;
        request.core = core;
        request.anyway = anyway;
        request.at = at;
        request.id = 8'(allocate_id());
        request_queue.push_back(request);
        return int'(request.id);
    endfunction

    task automatic cycles(int count);
        repeat (count) @(sampled);
    endtask

    task automatic wait_response(int id, int limit = 4000);
        int waited;
        waited = 0;
        while (id_busy[id]) begin
            @(sampled);
            if (++waited > limit) begin
                fail($sformatf("no response to request %02h within %0d cycles", id, limit));
                return;
            end
        end
    endtask

    task automatic wait_accept(int id, int limit);
        int waited;
        waited = 0;
        while (accept_cycle_of[id] < 0) begin
            @(sampled);
            if (++waited > limit) begin
                fail($sformatf("request %02h not accepted within %0d cycles", id, limit));
                return;
            end
        end
    endtask

    // Wait until every request is answered, leaving unsent back-invalidations in the tracker
    task automatic wait_answered(int limit = 4000);
        int waited;
        waited = 0;
        while (request_queue.size() > 0 || presenting || live_order.size() > 0) begin
            @(sampled);
            if (++waited > limit) begin
                fail($sformatf("%0d requests still outstanding after %0d cycles", live_order.size() + request_queue.size(),
                               limit));
                return;
            end
        end
    endtask

    // Search from the newest record, since the list grows through a run
    function automatic BiRecord sent_record_of(logic [35:0] addr);
        for (int i = sent_records.size() - 1; i >= 0; i--) begin
            if (sent_records[i].addr == addr) return sent_records[i];
        end
        return null;
    endfunction

    task automatic wait_sent(logic [35:0] addr, int limit, output BiRecord record);
        int waited;
        waited = 0;
        record = sent_record_of(addr);
        while (record == null) begin
            @(sampled);
            record = sent_record_of(addr);
            if (++waited > limit) begin
                fail($sformatf("no back-invalidation of %09h within %0d cycles", addr, limit));
                return;
            end
        end
    endtask

    // Acknowledges

    function automatic void schedule_acks(BiRecord record);
        for (int core = 0; core < 32; core++) begin
            if (record.sharers[core]) begin
                acknowledge_t ack;
                ack.id = record.id;
                ack.core = 5'(core);
                // the lines of one set may be acknowledged after a round trip of their own
                if (slow_ack_set >= 0 && int'(record.addr[8:0]) == slow_ack_set)
                    ack.due = cycle + slow_ack_delay;
                else
                    ack.due = cycle + ack_delay + (ack_jitter > 0 ? random_below(ack_jitter + 1) : 0);
                ack_queue.push_back(ack);
            end
        end
    endfunction

    // Back-invalidation bookkeeping

    // An entry still unsent with an earlier allocation of the same class has been overtaken.
    // The allocation order is the order of the displacing responses, whose cycles are in applied.
    function automatic void note_send(BiRecord record);
        foreach (expected[i]) begin
            if (expected[i].klass == record.klass && expected[i].applied < record.applied) begin
                order_faults++;
                fail($sformatf("class %0d back-invalidation of %09h left ahead of the older one of %09h",
                               record.klass, record.addr, expected[i].addr));
            end
        end
        sends_of_class[record.klass][record.sent] = record.applied;
        sent_records.push_back(record);
    endfunction

    function automatic void expect_bi(logic [35:0] addr, logic [31:0] sharers, int klass, longint when);
        BiRecord record;
        int match;
        match = -1;
        foreach (observed[i]) begin
            if (match < 0 && observed[i].addr == addr) match = i;
        end
        if (match >= 0) begin
            record = observed[match];
            observed.delete(match);
            if (record.sharers !== sharers)
                fail($sformatf("bi_sharers %08h for line %09h, expected %08h", record.sharers, addr, sharers));
            record.expected = 1;
            record.klass = klass;
            record.applied = when;
            note_send(record);
        end else begin
            record = new();
            record.addr = addr;
            record.sharers = sharers;
            record.klass = klass;
            record.expected = 1;
            record.applied = when;
            expected.push_back(record);
        end
    endfunction

    function automatic void observe_bi(longint when);
        BiRecord record;
        int index;
        int match;
        index = int'(bi_id[5:0]);
        bi_total++;
        if (index >= DEPTH) fail($sformatf("bi_id %02h names an index beyond the tracker", bi_id));
        if (by_index[index] != null) fail($sformatf("bi_id %02h reuses an index whose entry is not freed", bi_id));
        if (generation_known[index] && generation_last[index] == bi_id[6])
            fail($sformatf("bi_id %02h did not flip its generation", bi_id));
        if (bi_sharers == 0) fail($sformatf("back-invalidation of %09h names no sharer", bi_addr));
        generation_known[index] = 1;
        generation_last[index] = bi_id[6];

        record = new();
        record.addr = bi_addr;
        record.sharers = bi_sharers;
        record.pending = bi_sharers;
        record.id = bi_id;
        record.seen = 1;
        record.sent = when;
        by_index[index] = record;
        schedule_acks(record);

        match = -1;
        foreach (expected[i]) begin
            if (match < 0 && expected[i].addr == bi_addr) match = i;
        end
        if (match >= 0) begin
            BiRecord want;
            want = expected[match];
            expected.delete(match);
            if (want.sharers !== bi_sharers)
                fail($sformatf("bi_sharers %08h for line %09h, expected %08h", bi_sharers, bi_addr, want.sharers));
            record.expected = 1;
            record.klass = want.klass;
            record.applied = want.applied;
            note_send(record);
        end else begin
            observed.push_back(record);
        end
    endfunction

    function automatic void observe_ack(longint when);
        BiRecord record;
        int index;
        index = int'(ack_id[5:0]);
        record = by_index[index];
        if (record != null && record.id[6] == ack_id[6] && record.pending[ack_core]) begin
            record.pending[ack_core] = 0;
            valid_acks++;
            if (record.pending == 0) begin
                record.freed = 1;
                record.freed_at = when + 1;
                by_index[index] = null;
            end
        end else begin
            dropped_acks++;
            fail($sformatf("acknowledge %02h from core %0d matches no pending back-invalidation", ack_id, ack_core));
        end
    endfunction

    // Check the send order of each class once every entry has been matched
    function automatic void check_send_order();
        for (int k = 0; k < 4; k++) begin
            longint sends [longint];
            longint previous;
            sends = sends_of_class[k];
            previous = -1;
            foreach (sends[sent]) begin
                if (sends[sent] < previous) begin
                    order_faults++;
                    fail($sformatf("class %0d back-invalidation sent on cycle %0d was allocated before one sent earlier",
                                   k, sent));
                end
                previous = sends[sent];
            end
        end
        foreach (observed[i]) fail($sformatf("back-invalidation %02h of %09h matches no displaced line", observed[i].id,
                                             observed[i].addr));
    endfunction

    // Bucket model

    // Mark each send of class k that the bucket cannot have paid for. A written setting applies
    // somewhere between the W transfer and the B response, so gains are counted from the W
    // transfer, and the token count is an upper bound. Sends until shortly after the B response
    // are taken as paid.
    function automatic void classify_sends(int k);
        longint sends [longint];
        logic   marks [longint];
        int     setting;
        logic   limited;
        int     tokens;
        int     depth;
        int     interval;
        longint next_gain;
        longint settle_end;
        setting = -1;
        limited = 0;
        tokens = 0;
        depth = 1;
        interval = 0;
        next_gain = 0;
        settle_end = -1;
        sends = sends_of_class[k];
        marks.delete();
        foreach (sends[t]) begin
            // apply the settings and gains up to the send
            forever begin
                longint next_from;
                next_from = setting + 1 < bucket_history[k].size() ? bucket_history[k][setting + 1].from : -1;
                if (limited && next_gain <= t && (next_from < 0 || next_gain < next_from)) begin
                    if (tokens < depth) tokens++;
                    next_gain += interval;
                end else if (next_from >= 0 && next_from <= t) begin
                    bucket_setting_t written;
                    setting++;
                    written = bucket_history[k][setting];
                    settle_end = written.settled + 4;
                    if (written.interval == 0) begin
                        limited = 0;
                    end else begin
                        depth = written.depth == 0 ? 1 : written.depth;
                        tokens = depth;
                        next_gain = limited ? written.from + 1 : written.from + written.interval;
                        interval = written.interval;
                        limited = 1;
                    end
                end else begin
                    break;
                end
            end

            // take a token when the bucket may hold one
            if (!limited || t <= settle_end) begin
                marks[t] = 0;
            end else if (tokens > 0) begin
                tokens--;
                marks[t] = 0;
            end else begin
                marks[t] = 1;
            end
        end
        free_send[k] = marks;
    endfunction

    function automatic longint first_send_after(int k, longint clock_edge);
        longint sends [longint];
        sends = sends_of_class[k];
        foreach (sends[t]) begin
            if (t > clock_edge) return t;
        end
        return -1;
    endfunction

    function automatic int sends_between(int k, longint first, longint last);
        longint sends [longint];
        int count;
        sends = sends_of_class[k];
        count = 0;
        foreach (sends[t]) count += int'(t >= first && t <= last);
        return count;
    endfunction

    function automatic int free_sends_between(int k, longint first, longint last);
        logic marks [longint];
        int count;
        classify_sends(k);
        marks = free_send[k];
        count = 0;
        foreach (marks[t]) count += int'(t >= first && t <= last && marks[t]);
        return count;
    endfunction

    // Earliest edge, at or after the given one, on which class k's bucket may gain a token
    function automatic longint next_gain_from(int k, longint clock_edge);
        bucket_setting_t written;
        if (bucket_history[k].size() == 0) return -1;
        written = bucket_history[k][$];
        if (written.interval == 0) return -1;
        if (clock_edge <= written.from + written.interval) return written.from + written.interval;
        return written.from + written.interval * ((clock_edge - written.from + written.interval - 1) / written.interval);
    endfunction

    // Responses

    // Apply one response to the model. Responses leave in the order in which lookups take effect.
    function automatic void apply_response(logic [7:0] id, logic hit, logic [31:0] sharers, longint when);
        request_t request;
        result_t result;
        int position;
        int klass;
        int way;

        if (!live_valid[id]) begin
            fail($sformatf("response with rsp_id %02h that no outstanding request has", id));
            return;
        end
        request = live[id];

        // check order per line, and mark the older requests that this one overtook
        position = -1;
        foreach (live_order[i]) begin
            if (position < 0 && live_order[i] == int'(id)) position = i;
        end
        for (int i = 0; i < position; i++) begin
            int older;
            older = live_order[i];
            if (live[older].addr == request.addr)
                fail($sformatf("request %02h (op %0d core %0d) to line %09h took effect before the older request %02h (op %0d core %0d)",
                               id, request.op, request.core, request.addr, older, live[older].op, live[older].core));
            live[older].overtaken = 1;
        end
        live_order.delete(position);
        live_valid[id] = 0;

        if (line_held(request.addr))
            fail($sformatf("request %02h to line %09h took effect while the line is held by the tracker", id,
                           request.addr));

        klass = class_at(int'(request.core), accept_cycle_of[id]);
        way = model.victim_for(request.addr, request.op, klass, quota);
        if (way >= 0) victim_class_of[id] = int'(model.sets[int'(request.addr[8:0])][way].klass);
        result = model.lookup(request.addr, request.op, request.core, klass, way);
        if (hit !== result.hit || sharers !== result.sharers)
            fail($sformatf("request %02h op %0d core %0d line %09h: hit %0d sharers %08h, expected hit %0d sharers %08h",
                           id, request.op, request.core, request.addr, hit, sharers, result.hit, result.sharers));
        if (result.victim_valid) expect_bi(result.victim_addr, result.victim_sharers, klass, when);

        hit_of[id] = hit;
        displaced_of[id] = result.victim_valid;
        victim_of[id] = result.victim_addr;
        answer_cycle_of[id] = when;
        id_busy[id] = 0;
        answered++;
    endfunction

    // AXI4-Lite master, stepped after each rising edge of ctl_clk

    function automatic void axi_drive();
        if (write_aw_transfer) begin
            axi_awvalid = 0;
            write_aw_sent = 1;
            write_aw_transfer = 0;
        end
        if (write_w_transfer) begin
            axi_wvalid = 0;
            write_w_sent = 1;
            write_w_transfer = 0;
        end
        if (write_b_transfer) begin
            axi_bready = 0;
            write_busy = 0;
            write_done = 1;
            write_b_transfer = 0;
        end
        if (!write_busy && write_start) begin
            write_start = 0;
            write_busy = 1;
            write_aw_sent = 0;
            write_w_sent = 0;
            write_aw_cycle = cycle;
            axi_awvalid = 1;
            axi_awaddr = write_addr;
            axi_wvalid = 1;
            axi_wdata = write_data;
            axi_wstrb = 4'hF;
            axi_bready = 1;
        end

        if (read_ar_transfer) begin
            axi_arvalid = 0;
            read_ar_sent = 1;
            read_ar_transfer = 0;
        end
        if (read_r_transfer) begin
            axi_rready = 0;
            read_busy = 0;
            read_done = 1;
            read_r_transfer = 0;
        end
        if (!read_busy && read_start) begin
            read_start = 0;
            read_busy = 1;
            read_ar_sent = 0;
            axi_arvalid = 1;
            axi_araddr = read_addr;
            axi_rready = 1;
        end
    endfunction

    function automatic void axi_sample();
        if (!ctl_phase) return;
        if (axi_bvalid && !(write_busy && (write_aw_sent || write_aw_transfer) && (write_w_sent || write_w_transfer)))
            fail("axi_bvalid with no write whose address and data were both accepted");
        if (axi_rvalid && !(read_busy && (read_ar_sent || read_ar_transfer)))
            fail("axi_rvalid with no read whose address was accepted");
        if (axi_awvalid && axi_awready) write_aw_transfer = 1;
        if (axi_wvalid && axi_wready) begin
            write_w_transfer = 1;
            write_w_cycle = cycle;
        end
        if (axi_bvalid && axi_bready) begin
            write_b_transfer = 1;
            write_resp = axi_bresp;
            write_b_cycle = cycle;
        end
        if (axi_arvalid && axi_arready) read_ar_transfer = 1;
        if (axi_rvalid && axi_rready) begin
            read_r_transfer = 1;
            read_data = axi_rdata;
            read_resp = axi_rresp;
        end
    endfunction

    // Record a write on the edge on which axi_bvalid rose for it
    function automatic void note_write(longint clock_edge);
        write_edge = clock_edge;
        writes_seen++;
        if (write_addr == CLASS_MAP0 || write_addr == CLASS_MAP1) begin
            if (write_addr == CLASS_MAP0) class_map[31:0] = write_data;
            else class_map[63:32] = write_data;
            map_edges.push_back(clock_edge);
            map_values.push_back(class_map);
        end
        for (int k = 0; k < 4; k++) begin
            if (write_addr == BUCKET0 + 12'(4 * k)) begin
                bucket_setting_t written;
                written.from = write_w_cycle;
                written.settled = clock_edge;
                written.interval = int'(write_data[7:0]);
                written.depth = int'(write_data[11:8]);
                bucket_history[k].push_back(written);
            end
        end
    endfunction

    task automatic csr_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
        int waited;
        while (axi_lock) @(sampled);
        axi_lock = 1;
        write_addr = addr;
        write_data = data;
        write_done = 0;
        write_aw_cycle = -1;
        write_start = 1;
        waited = 0;
        while (!write_done) begin
            @(sampled);
            if (++waited > 4000) begin
                fail($sformatf("AXI4-Lite write to %03h did not complete", addr));
                break;
            end
        end
        resp = write_resp;
        axi_lock = 0;
    endtask

    task automatic csr_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        int waited;
        while (axi_lock) @(sampled);
        axi_lock = 1;
        read_addr = addr;
        read_done = 0;
        read_start = 1;
        waited = 0;
        while (!read_done) begin
            @(sampled);
            if (++waited > 4000) begin
                fail($sformatf("AXI4-Lite read of %03h did not complete", addr));
                break;
            end
        end
        data = read_data;
        resp = read_resp;
        axi_lock = 0;
    endtask

    task automatic csr_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask);
        logic [31:0] data;
        logic [1:0] resp;
        csr_read(addr, data, resp);
        if (resp !== OKAY || (data & mask) !== (want & mask))
            fail($sformatf("read of %03h gave %08h response %0d, expected %08h (mask %08h)", addr, data, resp, want,
                           mask));
    endtask

    task automatic csr_set(logic [11:0] addr, logic [31:0] data);
        logic [1:0] resp;
        csr_write(addr, data, resp);
        if (resp !== OKAY) fail($sformatf("write to %03h gave response %0d", addr, resp));
    endtask

    // Start a write and return on the edge after the one on which axi_bvalid rises for it
    task automatic csr_set_edge(logic [11:0] addr, logic [31:0] data, output longint clock_edge);
        int seen;
        int waited;
        seen = writes_seen;
        fork
            csr_set(addr, data);
        join_none
        waited = 0;
        while (writes_seen == seen) begin
            @(sampled);
            if (++waited > 200) begin
                fail($sformatf("no B response for the write of %08h to %03h", data, addr));
                break;
            end
        end
        clock_edge = write_edge;
    endtask

    // Cycle engine

    function automatic void drive();
        // present the next request, holding back a read of a core whose stop was high on the last edge
        if (taken) begin
            presenting = 0;
            req_valid = 0;
            taken = 0;
        end
        if (!presenting && core_running && request_queue.size() > 0) begin
            request_t head;
            head = request_queue[0];
            if (cycle >= head.at && (head.anyway || !(is_allocating(head.op) && stop_seen[head.core]))) begin
                current = request_queue.pop_front();
                presenting = 1;
                present_cycle_of[current.id] = cycle;
                req_valid = 1;
                req_addr = current.addr;
                req_op = current.op;
                req_core = current.core;
                req_id = current.id;
            end
        end

        // present the next due acknowledge
        if (ack_taken) begin
            ack_presenting = 0;
            ack_valid = 0;
            ack_taken = 0;
        end
        if (!ack_presenting && core_running && ack_queue.size() > 0 && ack_queue[0].due <= cycle) begin
            ack_current = ack_queue.pop_front();
            ack_presenting = 1;
            ack_valid = 1;
            ack_id = ack_current.id;
            ack_core = ack_current.core;
        end

        // step the control port after a ctl_clk edge
        if (last_ctl_phase) axi_drive();
    endfunction

    function automatic void sample();
        stop_seen = req_stop;

        // note transfers on the coming edge
        if (core_running) begin
            if (req_valid && req_ready) begin
                request_t request;
                request = current;
                request.overtaken = 0;
                live[request.id] = request;
                live_valid[request.id] = 1;
                live_order.push_back(int'(request.id));
                accept_cycle_of[request.id] = cycle;
                if (trace) $display("%0d: accept %02h op %0d core %0d line %09h", cycle, request.id, request.op,
                                    request.core, request.addr);
                taken = 1;
                accepted++;
                last_progress = cycle;
            end
            if (rsp_valid && rsp_ready) begin
                if (trace) $display("%0d: response %02h hit %0d sharers %08h", cycle, rsp_id, rsp_hit, rsp_sharers);
                apply_response(rsp_id, rsp_hit, rsp_sharers, cycle);
                last_progress = cycle;
            end
            if (bi_valid && bi_ready) begin
                if (trace) $display("%0d: bi %02h line %09h sharers %08h", cycle, bi_id, bi_addr, bi_sharers);
                observe_bi(cycle);
                last_progress = cycle;
            end
            if (ack_valid && ack_ready) begin
                if (trace) $display("%0d: ack %02h core %0d", cycle, ack_id, ack_core);
                observe_ack(cycle);
                ack_taken = 1;
                last_progress = cycle;
            end
        end

        // the B response rose on the edge before this sample
        if (axi_bvalid && !bvalid_last) note_write(cycle - 1);
        bvalid_last = axi_bvalid;
        axi_sample();
        last_ctl_phase = ctl_phase;

        // run the watchdogs
        if (cycle > max_cycles) begin
            fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
            $display("BENCH FAIL: watchdog");
            $finish;
        end
        if ((live_order.size() > 0 || presenting) && cycle - last_progress > 5000) begin
            fail("watchdog: no transfer for 5000 cycles with requests outstanding");
            $display("BENCH FAIL: watchdog");
            $finish;
        end
        if (cycle % 2000 == 0)
            $display("progress: cycle %0d, %0d accepted, %0d answered, %0d back-invalidations, %0d errors",
                     cycle, accepted, answered, bi_total, errors);
    endfunction

    // Run control

    task automatic clear_bench();
        model = new();
        cycle = 0;
        max_cycles = 20000;
        errors = 0;
        stopping = 0;
        streaming = 0;
        next_id = 0;
        class_map = CLASS_MAP_RESET;
        quota = QUOTA_RESET;
        seed_random(1);
        for (int i = 0; i < 256; i++) begin
            live_valid[i] = 0;
            id_busy[i] = 0;
            present_cycle_of[i] = -1;
            accept_cycle_of[i] = -1;
            answer_cycle_of[i] = -1;
            displaced_of[i] = 0;
            victim_class_of[i] = -1;
        end
        for (int i = 0; i < 64; i++) begin
            by_index[i] = null;
            generation_known[i] = 0;
            generation_last[i] = 0;
        end
        order_faults = 0;
        presenting = 0;
        taken = 0;
        ack_presenting = 0;
        ack_taken = 0;
        ack_delay = 4;
        ack_jitter = 0;
        slow_ack_set = -1;
        slow_ack_delay = 0;
        stop_seen = '0;
        core_running = 0;
        axi_lock = 0;
        write_start = 0;
        write_busy = 0;
        write_done = 0;
        write_aw_transfer = 0;
        write_w_transfer = 0;
        write_b_transfer = 0;
        write_aw_sent = 0;
        write_w_sent = 0;
        write_resp = 0;
        write_aw_cycle = -1;
        write_w_cycle = -1;
        write_b_cycle = -1;
        write_edge = -1;
        writes_seen = 0;
        bvalid_last = 0;
        read_start = 0;
        read_busy = 0;
        read_done = 0;
        read_ar_transfer = 0;
        read_r_transfer = 0;
        read_ar_sent = 0;
        read_data = 0;
        read_resp = 0;
        last_ctl_phase = 0;
        accepted = 0;
        answered = 0;
        bi_total = 0;
        last_progress = 0;
        valid_acks = 0;
        dropped_acks = 0;
        base_ack_drops = 0;

        clk = 0;
        rst_n = 1;
        ctl_rst_n = 1;
        req_valid = 0;
        req_addr = '0;
        req_op = '0;
        req_core = '0;
        req_id = '0;
        rsp_ready = 1;
        bi_ready = 1;
        ack_valid = 0;
        ack_id = '0;
        ack_core = '0;
        axi_awvalid = 0;
        axi_awaddr = '0;
        axi_wvalid = 0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 0;
        axi_arvalid = 0;
        axi_araddr = '0;
        axi_rready = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = '0;
    endtask

    task automatic bring_up();
        logic [31:0] data;
        logic [1:0] resp;
        int waited;

        // release both resets and wait for the initialization walk
        cycles(8);
        ctl_rst_n = 1;
        rst_n = 1;
        waited = 0;
        while (!ack_ready) begin
            @(sampled);
            if (++waited > 600) begin
                fail("ack_ready never rose after rst_n");
                $display("BENCH FAIL: no bring-up");
                $finish;
            end
        end
        core_running = 1;
        $display("bring-up: core domain ready %0d cycles after the resets rose", waited);

        // check the status and enable the request port
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'd0, 7'h0, 1'b1}, 32'h007F7F01);
        csr_read(ACK_DROPS, data, resp);
        base_ack_drops = data[15:0];
        csr_set(CTRL, 32'h1);
    endtask

    task automatic wait_idle(int limit = 20000);
        int waited;
        waited = 0;
        while (request_queue.size() > 0 || presenting || live_order.size() > 0 || held_count() > 0
               || observed.size() > 0 || ack_queue.size() > 0 || ack_presenting) begin
            @(sampled);
            if (++waited > limit) begin
                fail($sformatf("slice did not drain: %0d requests, %0d held entries, %0d unexpected back-invalidations",
                               live_order.size(), held_count(), observed.size()));
                return;
            end
        end
    endtask

    task automatic finish_run();
        wait_idle();
        cycles(4);
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'd0, 7'h0, 1'b1}, 32'h007F7F01);
        csr_expect(ACK_DROPS, 32'(base_ack_drops) + 32'(dropped_acks), 32'hFFFF);
        check_send_order();
        $display("summary: %0d accepted, %0d answered, %0d back-invalidations, %0d acknowledges, %0d send order faults",
                 accepted, answered, bi_total, valid_acks, order_faults);
        if (accepted != answered) fail($sformatf("%0d requests accepted but %0d answered", accepted, answered));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // Common steps

    // Fill a set with 16 new lines read by one core
    task automatic fill_set(int set_index, int core);
        for (int t = 0; t < 16; t++) void'(push_request(new_line(set_index), READ_SHARED, 5'(core)));
    endtask

    // Read eight new lines of a set back to back from the cores of one class, following the stop
    task automatic cap_class(string name, int klass, int set_index, logic [31:0] other_stopped = '0);
        int reads [8];
        int victims [4];
        logic [31:0] stopped;
        for (int k = 0; k < 4; k++) victims[k] = 0;
        for (int i = 0; i < 8; i++) reads[i] = push_request(new_line(set_index), READ_SHARED, 5'(klass + 4 * i));
        for (int i = 0; i < 8; i++) wait_accept(reads[i], 200);
        $display("%s: class %0d reads accepted on cycles %0d to %0d", name, klass, accept_cycle_of[reads[0]],
                 accept_cycle_of[reads[7]]);
        for (int i = 0; i < 8; i++) wait_response(reads[i], 400);
        for (int i = 0; i < 8; i++) begin
            if (!displaced_of[reads[i]])
                fail($sformatf("%s: class %0d read %0d displaced nothing", name, klass, i + 1));
            else
                victims[victim_class_of[reads[i]]]++;
        end
        cycles(2);
        stopped = cores_of_class(klass) | other_stopped;
        $display("%s: lines displaced of class 0 to 3: %0d %0d %0d %0d, class %0d holds %0d unsent entries, req_stop %08h",
                 name, victims[0], victims[1], victims[2], victims[3], klass, unsent_of(klass), req_stop);
        if (unsent_of(klass) != 8)
            fail($sformatf("%s: class %0d holds %0d unsent entries, expected 8", name, klass, unsent_of(klass)));
        if (req_stop !== stopped)
            fail($sformatf("%s: req_stop %08h with class %0d at its cap, expected %08h", name, req_stop, klass,
                           stopped));
    endtask

    // Spend a class's token on a first displacement
    task automatic spend_token(string name, int klass, int set_index);
        int read;
        BiRecord record;
        read = push_request(new_line(set_index), READ_SHARED, 5'(klass));
        wait_response(read, 200);
        if (!displaced_of[read]) fail($sformatf("%s: core %0d's read displaced nothing", name, klass));
        wait_sent(victim_of[read], 40, record);
        if (record != null)
            $display("%s: class %0d token spent on cycle %0d, %0d cycles after the displacing response", name, klass,
                     record.sent, record.sent - answer_cycle_of[read]);
    endtask

    // Displace lines until one send has waited for the class's next token, and return its cycle
    task automatic wait_for_gain(string name, int klass, int set_index, int interval, output longint gain);
        int read;
        longint latency;
        BiRecord record;
        gain = -1;
        for (int attempt = 0; attempt < 3 && gain < 0; attempt++) begin
            read = push_request(new_line(set_index), READ_SHARED, 5'(klass));
            wait_response(read, 200);
            if (!displaced_of[read]) begin
                fail($sformatf("%s: core %0d's read displaced nothing", name, klass));
                return;
            end
            wait_sent(victim_of[read], interval + 40, record);
            if (record == null) return;
            latency = record.sent - answer_cycle_of[read];
            if (latency > 16) gain = record.sent;
        end
        if (gain < 0) fail($sformatf("%s: no class %0d send waited for its token", name, klass));
        else $display("%s: class %0d send waited for its token until cycle %0d", name, klass, gain);
    endtask

    // Present a QUERY of a new line as core 3 and return the cycles until it was accepted
    task automatic probe_query(string name, int set_index, int limit, output int query, output longint waited);
        query = push_request(new_line(set_index), QUERY, 5'd3);
        wait_accept(query, 1000);
        waited = accept_cycle_of[query] >= 0 ? accept_cycle_of[query] - present_cycle_of[query] : 1000;
        $display("%s: class 3 QUERY presented on cycle %0d, accepted on cycle %0d", name, present_cycle_of[query],
                 accept_cycle_of[query]);
        if (waited > limit)
            fail($sformatf("%s: class 3 QUERY waited %0d cycles to be accepted, limit %0d", name, waited, limit));
    endtask

    task automatic check_accepted_on(string name, int id, longint clock_edge);
        if (accept_cycle_of[id] != clock_edge)
            fail($sformatf("%s: request %02h (core %0d) accepted on edge %0d, expected edge %0d", name, id, live[id].core,
                           accept_cycle_of[id], clock_edge));
    endtask

    // Cap wait with a QUERY

    // One seed of cap_wait_query
    task automatic cap_wait_case(int seed, output longint query_wait);
        string       name;
        int          first_set;
        int          second_set;
        int          third_set;
        int          read;
        int          queries [3];
        int          probe;
        int          free;
        int          sends;
        logic [35:0] line;
        longint      map_edge;
        longint      last_query;
        name = $sformatf("cap_wait_query seed %0d", seed);
        seed_random(seed);
        ack_delay = 4;
        ack_jitter = 3;
        first_set = new_set();
        second_set = new_set();
        third_set = new_set();

        // fill the two sets
        $display("%s: core 1 fills set %0d, core 2 set %0d", name, first_set, second_set);
        fill_set(first_set, 1);
        fill_set(second_set, 2);
        wait_idle();

        // limit class 0 and spend its token
        csr_set(BUCKET0, 32'h0000_01FF);
        spend_token(name, 0, first_set);
        wait_idle();

        // bring class 0 to its cap
        cap_class(name, 0, first_set);

        // move core 1 into class 0 and present its read of L right after edge w + 1
        line = new_line(second_set);
        csr_set_edge(CLASS_MAP0, 32'hE4E4E4E0, map_edge);
        read = push_request(line, READ_SHARED, 5'd1);

        // present the class 2 QUERYs of L after edges w + 3 to w + 5
        for (int i = 0; i < 3; i++) queries[i] = push_request(line, QUERY, 5'(2 + 4 * i), 0, map_edge + 4 + i);
        cycles(1);
        if (req_stop !== 32'h11111113)
            fail($sformatf("%s: req_stop %08h after edge w + 1, expected 11111113", name, req_stop));
        wait_accept(read, 40);
        for (int i = 0; i < 3; i++) wait_accept(queries[i], 40);
        $display("%s: CLASS_MAP0 on edge w = %0d, read of L accepted on %0d, QUERYs on %0d %0d %0d", name, map_edge,
                 accept_cycle_of[read], accept_cycle_of[queries[0]], accept_cycle_of[queries[1]],
                 accept_cycle_of[queries[2]]);
        check_accepted_on(name, read, map_edge + 2);
        for (int i = 0; i < 3; i++) check_accepted_on(name, queries[i], map_edge + 4 + i);

        // present the class 3 QUERY 20 cycles after the last QUERY of L
        last_query = accept_cycle_of[queries[2]];
        while (cycle < last_query + 20) @(sampled);
        probe_query(name, third_set, 20, probe, query_wait);

        // check the answers and the sends of class 0 for the wait
        wait_response(read, 600);
        for (int i = 0; i < 3; i++) wait_response(queries[i], 600);
        wait_response(probe, 600);
        cycles(8);
        if (!displaced_of[read] || victim_class_of[read] != 2)
            fail($sformatf("%s: read of L displaced %0s, expected a class 2 line", name,
                           displaced_of[read] ? $sformatf("a class %0d line", victim_class_of[read]) : "nothing"));
        sends = sends_between(0, map_edge, answer_cycle_of[read]);
        free = free_sends_between(0, map_edge, answer_cycle_of[read]);
        $display("%s: read of L answered on cycle %0d, QUERYs on %0d %0d %0d, hit %0d %0d %0d", name,
                 answer_cycle_of[read], answer_cycle_of[queries[0]], answer_cycle_of[queries[1]],
                 answer_cycle_of[queries[2]], hit_of[queries[0]], hit_of[queries[1]], hit_of[queries[2]]);
        $display("%s: class 0 sent %0d back-invalidations between edge w and the read of L, %0d without a token", name,
                 sends, free);
        if (free != 1)
            fail($sformatf("%s: class 0 sent %0d back-invalidations without a token for the read of L, expected 1", name,
                           free));

        // open the bucket, drain and restore the class map
        csr_set(BUCKET0, 32'h0);
        wait_idle();
        csr_set(CLASS_MAP0, 32'hE4E4E4E4);
        wait_idle();
    endtask

    task automatic run_cap_wait_query();
        int     seed;
        int     seed_count;
        longint query_wait;
        longint worst;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("seeds=%d", seed_count)) seed_count = 4;
        max_cycles = 5000 * (seed_count + 1);
        worst = 0;
        bring_up();
        for (int i = 0; i < seed_count; i++) begin
            cap_wait_case(seed + i, query_wait);
            $display("FIGURE cap_wait_query_seed%0d_accept_cycles %0d", seed + i, query_wait);
            if (query_wait > worst) worst = query_wait;
        end
        $display("FIGURE cap_wait_query_accept_cycles %0d", worst);
        finish_run();
    endtask

    // Class map writes fill the parking buffer

    // Write the class map and have the moved core's reads accepted on edges w, w + 1 and w + 2.
    // They are presented before the B response can be seen, so they are placed from the AW to B
    // latency measured beforehand.
    task automatic map_write_reads(string name, logic [31:0] map, int core, int set_index, int latency,
                                   output int reads [3]);
        longint map_edge;
        longint predicted;
        int seen;
        int waited;
        seen = writes_seen;
        write_aw_cycle = -1;
        fork
            csr_set(CLASS_MAP0, map);
        join_none
        waited = 0;
        while (write_aw_cycle < 0 && waited < 200) begin
            @(sampled);
            waited++;
        end
        predicted = write_aw_cycle + latency;
        for (int i = 0; i < 3; i++) reads[i] = push_request(new_line(set_index), READ_SHARED, 5'(core), 0, predicted + i);
        while (writes_seen == seen && waited < 200) begin
            @(sampled);
            waited++;
        end
        map_edge = write_edge;
        for (int i = 0; i < 3; i++) wait_accept(reads[i], 40);
        $display("%s: CLASS_MAP0 = %08h on edge w = %0d, core %0d reads accepted on %0d %0d %0d", name, map, map_edge,
                 core, accept_cycle_of[reads[0]], accept_cycle_of[reads[1]], accept_cycle_of[reads[2]]);
        if (map_edge != predicted)
            fail($sformatf("%s: axi_bvalid rose on edge %0d, %0d cycles after AW, expected %0d", name, map_edge,
                           map_edge - write_aw_cycle, latency));
        for (int i = 0; i < 3; i++) check_accepted_on(name, reads[i], map_edge + i);
    endtask

    task automatic run_map_writes_fill();
        string  name;
        int     class0_set;
        int     first_set;
        int     second_set;
        int     other_set;
        int     latency;
        int     first_reads [3];
        int     second_reads [3];
        int     probe;
        longint start;
        longint map_edge;
        longint first_wait;
        longint second_wait;
        longint last_read;
        name = "map_writes_fill";
        max_cycles = 8000;
        ack_delay = 4;
        bring_up();
        class0_set = new_set();
        first_set = new_set();
        second_set = new_set();
        other_set = new_set();

        // measure the cycles from AW to the B response with a write that changes nothing
        write_aw_cycle = -1;
        csr_set_edge(CLASS_MAP1, 32'hE4E4E4E4, map_edge);
        latency = int'(map_edge - write_aw_cycle);
        $display("%s: axi_bvalid rises %0d cycles after AW is presented", name, latency);

        // fill the sets
        $display("%s: core 1 fills sets %0d, %0d and %0d", name, class0_set, first_set, second_set);
        fill_set(class0_set, 1);
        fill_set(first_set, 1);
        fill_set(second_set, 1);
        wait_idle();

        // limit class 0, spend its token and bring it to its cap
        csr_set(BUCKET0, 32'h0000_01FF);
        spend_token(name, 0, class0_set);
        wait_idle();
        cap_class(name, 0, class0_set);

        // move core 1 into class 0 and check that its three reads leave the port open
        start = cycle;
        map_write_reads(name, 32'hE4E4E4E0, 1, first_set, latency, first_reads);
        last_read = accept_cycle_of[first_reads[2]];
        while (cycle < last_read + 20) @(sampled);
        probe_query($sformatf("%s, three reads parked", name), other_set, 20, probe, first_wait);
        $display("FIGURE map_writes_fill_three_accept_cycles %0d", first_wait);

        // move core 2 into class 0, which fills the parking buffer with reads that wait for their class
        map_write_reads(name, 32'hE4E4E4C0, 2, second_set, latency, second_reads);
        last_read = accept_cycle_of[second_reads[2]];
        while (cycle < last_read + 20) @(sampled);
        probe_query($sformatf("%s, six reads", name), other_set, 20, probe, second_wait);
        $display("FIGURE map_writes_fill_accept_cycles %0d", second_wait);

        // check that every read is answered, with class 0's tokens
        wait_answered(2000);
        for (int i = 0; i < 3; i++) begin
            $display("%s: core 1 read %0d answered on cycle %0d, core 2 read %0d on cycle %0d", name, i + 1,
                     answer_cycle_of[first_reads[i]], i + 1, answer_cycle_of[second_reads[i]]);
            if (!displaced_of[first_reads[i]] || !displaced_of[second_reads[i]])
                fail($sformatf("%s: a read of a full set displaced nothing", name));
        end
        $display("%s: class 0 sent %0d back-invalidations without a token after the first write", name,
                 free_sends_between(0, start, cycle));

        // open the bucket and drain
        csr_set(BUCKET0, 32'h0);
        wait_idle();
        csr_set(CLASS_MAP0, 32'hE4E4E4E4);
        finish_run();
    endtask

    // Entry hold across classes

    // The class 2 read parks after the class 0 read and must still take the entry that class 2's
    // next token frees.
    task automatic run_hold_across_classes();
        string   name;
        int      first_set;
        int      second_set;
        int      class0_read_set;
        int      class2_read_set;
        int      older;
        int      younger;
        int      class0_sends;
        longint  class0_gain;
        longint  class2_gain;
        longint  map_edge;
        longint  class2_send;
        longint  effect;
        name = "hold_across_classes";
        max_cycles = 8000;
        ack_delay = 4;
        bring_up();
        first_set = new_set();
        second_set = new_set();
        class0_read_set = new_set();
        class2_read_set = new_set();

        // fill the sets
        $display("%s: core 1 fills sets %0d, %0d, %0d and %0d", name, first_set, second_set, class0_read_set,
                 class2_read_set);
        fill_set(first_set, 1);
        fill_set(second_set, 1);
        fill_set(class0_read_set, 1);
        fill_set(class2_read_set, 1);
        wait_idle();

        // limit classes 0 and 2
        csr_set(BUCKET0, 32'h0000_01FF);
        csr_set(BUCKET0 + 12'h8, 32'h0000_013C);

        // cap class 0 right after a token, then park the read of core 1
        spend_token(name, 0, first_set);
        wait_idle();
        wait_for_gain(name, 0, first_set, 255, class0_gain);
        cap_class(name, 0, first_set);
        class0_sends = sends_of_class[0].size();
        csr_set_edge(CLASS_MAP0, 32'hE4E4E4E0, map_edge);
        older = push_request(new_line(class0_read_set), READ_SHARED, 5'd1);
        wait_accept(older, 40);
        check_accepted_on(name, older, map_edge + 2);
        $display("%s: core 1 moved into class 0 on edge %0d, its read accepted on %0d", name, map_edge,
                 accept_cycle_of[older]);

        // cap class 2 right after a token, then park the read of core 3
        wait_for_gain(name, 2, second_set, 60, class2_gain);
        cap_class(name, 2, second_set, cores_of_class(0));
        csr_set_edge(CLASS_MAP0, 32'hE4E4E4A0, map_edge);
        younger = push_request(new_line(class2_read_set), READ_SHARED, 5'd3);
        wait_accept(younger, 40);
        check_accepted_on(name, younger, map_edge + 2);
        $display("%s: core 3 moved into class 2 on edge %0d, its read accepted on %0d", name, map_edge,
                 accept_cycle_of[younger]);
        cycles(8);
        if (!id_busy[older] || !id_busy[younger]) fail($sformatf("%s: a read answered while its class is at its cap", name));

        // wait for class 2's next send
        class2_send = -1;
        for (int waited = 0; waited < 200 && class2_send < 0; waited++) begin
            @(sampled);
            class2_send = first_send_after(2, accept_cycle_of[younger]);
        end
        if (class2_send < 0) begin
            fail($sformatf("%s: class 2 sent nothing within 200 cycles of the read of core 3", name));
        end else begin
            $display("%s: class 2 sent on cycle %0d, %0d cycles after its last waited token", name, class2_send,
                     class2_send - class2_gain);
        end

        // check that the class 2 read takes effect without waiting for class 0
        wait_response(younger, 600);
        effect = answer_cycle_of[younger] - class2_send;
        $display("%s: class 2 read answered on cycle %0d, class 0 read %0s", name, answer_cycle_of[younger],
                 id_busy[older] ? "still waiting" : $sformatf("answered on cycle %0d", answer_cycle_of[older]));
        $display("FIGURE hold_across_classes_effect_cycles %0d", effect);
        if (class2_send >= 0 && effect > 20)
            fail($sformatf("%s: class 2 read answered %0d cycles after class 2's send, limit 20", name, effect));
        if (sends_of_class[0].size() != class0_sends)
            fail($sformatf("%s: class 2 read took effect only after class 0's next send", name));
        wait_response(older, 600);
        if (!displaced_of[older] || !displaced_of[younger]) fail($sformatf("%s: a parked read displaced nothing", name));

        // open the buckets and drain
        csr_set(BUCKET0, 32'h0);
        csr_set(BUCKET0 + 12'h8, 32'h0);
        wait_idle();
        csr_set(CLASS_MAP0, 32'hE4E4E4E4);
        finish_run();
    endtask

    // One send per wait

    // Each episode parks a class 3 read past the stop, alone for 20 cycles and then with a
    // younger request of its line behind it.
    task automatic run_one_send_per_wait();
        string       name;
        int          class3_set;
        int          episodes;
        int          read;
        int          follower;
        int          free;
        int          sends;
        int          outside;
        int          worst;
        logic [1:0]  follower_op [4];
        int          follower_core [4];
        logic        marks [longint];
        longint      window_first [$];
        longint      window_last [$];
        longint      gain;
        longint      start;
        logic [35:0] line;
        name = "one_send_per_wait";
        episodes = 6;
        max_cycles = 12000;
        ack_delay = 4;
        follower_op = '{QUERY, READ_SHARED, EVICT, READ_UNIQUE};
        follower_core = '{1, 2, 5, 10};
        worst = 0;
        bring_up();
        class3_set = new_set();

        // fill the class 3 set, limit class 3 and bring it to its cap
        $display("%s: core 1 fills set %0d", name, class3_set);
        fill_set(class3_set, 1);
        wait_idle();
        csr_set(BUCKET0 + 12'hC, 32'h0000_01FF);
        spend_token(name, 3, class3_set);
        wait_idle();
        cap_class(name, 3, class3_set);

        for (int episode = 0; episode < episodes; episode++) begin
            int read_set;
            read_set = new_set();
            fill_set(read_set, 1);
            wait_answered(400);

            // keep the episode clear of the bucket's gains and top class 3 up to its cap
            forever begin
                gain = next_gain_from(3, cycle);
                if (gain < 0 || gain - cycle >= 120) break;
                while (cycle < gain + 20) @(sampled);
            end
            while (unsent_of(3) < 8) begin
                read = push_request(new_line(class3_set), READ_SHARED, 5'd7, 1);
                wait_response(read, 200);
            end
            gain = next_gain_from(3, cycle);
            if (gain - cycle < 100) fail($sformatf("%s: episode %0d starts %0d cycles before a possible token", name,
                                                   episode, gain - cycle));

            // park the read alone for 20 cycles
            start = cycle;
            line = new_line(read_set);
            read = push_request(line, READ_SHARED, 5'(3 + 4 * (episode % 8)), 1);
            wait_accept(read, 40);
            cycles(20);
            if (!id_busy[read]) fail($sformatf("%s: episode %0d read answered with class 3 at its cap", name, episode));
            if (sends_between(3, start, cycle) != 0)
                fail($sformatf("%s: episode %0d, class 3 sent with its read parked alone", name, episode));

            // add a younger request of the line
            follower = push_request(line, follower_op[episode % 4], 5'(follower_core[episode % 4]));
            wait_accept(follower, 40);
            wait_response(read, 400);
            wait_response(follower, 400);
            cycles(20);
            window_first.push_back(start);
            window_last.push_back(cycle);
            sends = sends_between(3, start, cycle);
            free = free_sends_between(3, start, cycle);
            $display("%s: episode %0d, follower op %0d accepted on cycle %0d, read answered on cycle %0d, %0d sends, %0d without a token",
                     name, episode, follower_op[episode % 4], accept_cycle_of[follower], answer_cycle_of[read], sends,
                     free);
            if (answer_cycle_of[read] - accept_cycle_of[follower] > worst)
                worst = int'(answer_cycle_of[read] - accept_cycle_of[follower]);
            if (free != 1 || sends != 1)
                fail($sformatf("%s: episode %0d, class 3 sent %0d back-invalidations, %0d without a token, expected one without",
                               name, episode, sends, free));
        end

        // check the sends outside the episodes after one more token
        cycles(300);
        classify_sends(3);
        marks = free_send[3];
        outside = 0;
        foreach (marks[t]) begin
            logic in_episode;
            in_episode = 0;
            foreach (window_first[i]) in_episode |= t >= window_first[i] && t <= window_last[i];
            if (!in_episode && marks[t]) begin
                outside++;
                fail($sformatf("%s: class 3 sent on cycle %0d without a token and with no read waiting", name, t));
            end
        end
        $display("%s: %0d class 3 back-invalidations, %0d without a token outside the episodes", name,
                 sends_of_class[3].size(), outside);
        $display("FIGURE one_send_per_wait_effect_cycles %0d", worst);

        // open the bucket and drain
        csr_set(BUCKET0 + 12'hC, 32'h0);
        finish_run();
    endtask

    // Busy port

    // Wait until class k's next possible token is at least the given number of cycles away
    task automatic wait_clear_of_gain(int k, int room);
        longint gain;
        forever begin
            gain = next_gain_from(k, cycle);
            if (gain < 0 || gain - cycle >= room) break;
            while (cycle < gain + 20) @(sampled);
        end
    endtask

    // Displace lines of a set past the stop until the class holds eight unsent entries again
    task automatic top_up_class(int klass, int set_index);
        int read;
        while (unsent_of(klass) < 8) begin
            read = push_request(new_line(set_index), READ_SHARED, 5'(klass), 1);
            wait_response(read, 200);
        end
    endtask

    // Keep displacing reads of classes 1 and 3 queued, following the stop, while streaming is set
    task automatic stream_reads(int class1_set, int class3_set);
        int count;
        count = 0;
        while (streaming) begin
            if (request_queue.size() < 3 && busy_ids() < 200) begin
                if (count % 2 == 0)
                    void'(push_request(new_line(class1_set), READ_SHARED, 5'(1 + 4 * ((count / 2) % 8))));
                else
                    void'(push_request(new_line(class3_set), READ_SHARED, 5'(3 + 4 * ((count / 2) % 8))));
                count++;
            end
            @(sampled);
        end
    endtask

    // Classes 1 and 3 have no limit and keep the back-invalidation port busy with their own
    // entries, so a send of class 0 for its waiting read must not wait for an idle port.
    task automatic run_busy_port();
        string       name;
        int          class0_set;
        int          read_set;
        int          class1_set;
        int          class3_set;
        int          read;
        int          query;
        int          waited;
        int          transfers;
        int          widest_gap;
        int          sends;
        int          free;
        longint      start;
        longint      last_transfer;
        longint      query_wait;
        logic [35:0] line;
        name = "busy_port";
        max_cycles = 8000;
        ack_delay = 4;
        bring_up();
        class0_set = new_set();
        read_set = new_set();
        class1_set = new_set();
        class3_set = new_set();

        // fill the sets
        $display("%s: core 1 fills sets %0d, %0d and %0d, core 3 set %0d", name, class0_set, read_set, class1_set,
                 class3_set);
        fill_set(class0_set, 1);
        fill_set(read_set, 1);
        fill_set(class1_set, 1);
        fill_set(class3_set, 3);
        wait_idle();

        // limit class 0 and bring it to its cap clear of its next token
        csr_set(BUCKET0, 32'h0000_01FF);
        spend_token(name, 0, class0_set);
        wait_idle();
        cap_class(name, 0, class0_set);
        wait_clear_of_gain(0, 230);
        top_up_class(0, class0_set);
        start = cycle;
        $display("%s: class 0 holds %0d unsent entries on cycle %0d, next token no earlier than cycle %0d", name,
                 unsent_of(0), start, next_gain_from(0, cycle));

        // start the streams of classes 1 and 3
        streaming = 1;
        fork
            stream_reads(class1_set, class3_set);
        join_none
        cycles(60);

        // put a class 0 read past its stop and a class 2 QUERY of its line ahead of the stream
        line = new_line(read_set);
        read = push_request(line, READ_SHARED, 5'd0, 1);
        query = push_request(line, QUERY, 5'd2);
        request_queue.push_front(request_queue.pop_back());
        request_queue.push_front(request_queue.pop_back());
        wait_accept(read, 200);
        wait_accept(query, 200);
        $display("%s: class 0 read accepted on cycle %0d, class 2 QUERY on cycle %0d", name, accept_cycle_of[read],
                 accept_cycle_of[query]);

        // count the back-invalidations while the QUERY waits
        waited = 0;
        transfers = 0;
        widest_gap = 0;
        last_transfer = -1;
        while (id_busy[query] && waited < 600) begin
            @(sampled);
            waited++;
            if (bi_valid && bi_ready) begin
                if (last_transfer >= 0 && cycle - last_transfer > widest_gap) widest_gap = int'(cycle - last_transfer);
                last_transfer = cycle;
                transfers++;
            end
        end
        streaming = 0;
        wait_response(read, 200);
        wait_response(query, 200);

        // check the QUERY's wait and the sends of class 0 for the read
        query_wait = answer_cycle_of[query] >= 0 ? answer_cycle_of[query] - accept_cycle_of[query] : waited;
        sends = sends_between(0, accept_cycle_of[read], answer_cycle_of[read]);
        free = free_sends_between(0, accept_cycle_of[read], answer_cycle_of[read]);
        $display("%s: read answered on cycle %0d, QUERY on cycle %0d with hit %0d", name, answer_cycle_of[read],
                 answer_cycle_of[query], hit_of[query]);
        $display("%s: %0d back-invalidations while the QUERY waited, widest gap %0d cycles", name, transfers, widest_gap);
        $display("%s: class 0 sent %0d back-invalidations for the read, %0d without a token", name, sends, free);
        $display("FIGURE busy_port_query_cycles %0d", query_wait);
        if (widest_gap > 3 || transfers * 3 < waited - 3)
            fail($sformatf("%s: %0d back-invalidations in %0d cycles, so the port was not kept busy", name, transfers,
                           waited));
        if (!displaced_of[read] || victim_class_of[read] != 1)
            fail($sformatf("%s: class 0 read displaced %0s, expected a class 1 line", name,
                           displaced_of[read] ? $sformatf("a class %0d line", victim_class_of[read]) : "nothing"));
        if (query_wait > 60)
            fail($sformatf("%s: class 2 QUERY behind the class 0 read waited %0d cycles, limit 60", name, query_wait));
        if (free != 1)
            fail($sformatf("%s: class 0 sent %0d back-invalidations without a token for the read, expected 1", name,
                           free));

        // open the bucket and drain
        wait_answered(2000);
        csr_set(BUCKET0, 32'h0);
        finish_run();
    endtask

    // Older waiters

    // Entries go to the oldest waiting read of a class, so the class sends without a token once for
    // each read up to the youngest, which holds the QUERY.
    task automatic run_older_waiters();
        string       name;
        int          class0_set;
        int          read_sets [3];
        int          reads [3];
        int          query;
        int          sends;
        int          free;
        longint      start;
        logic [35:0] lines [3];
        name = "older_waiters";
        max_cycles = 8000;
        ack_delay = 4;
        bring_up();
        class0_set = new_set();
        for (int i = 0; i < 3; i++) read_sets[i] = new_set();

        // fill the sets
        $display("%s: core 1 fills sets %0d, %0d, %0d and %0d", name, class0_set, read_sets[0], read_sets[1],
                 read_sets[2]);
        fill_set(class0_set, 1);
        for (int i = 0; i < 3; i++) fill_set(read_sets[i], 1);
        wait_idle();

        // limit class 0 and bring it to its cap clear of its next token
        csr_set(BUCKET0, 32'h0000_01FF);
        spend_token(name, 0, class0_set);
        wait_idle();
        cap_class(name, 0, class0_set);
        wait_clear_of_gain(0, 150);
        top_up_class(0, class0_set);

        // park three class 0 reads past the stop
        start = cycle;
        for (int i = 0; i < 3; i++) begin
            lines[i] = new_line(read_sets[i]);
            reads[i] = push_request(lines[i], READ_SHARED, 5'(4 * (i + 1)), 1);
        end
        for (int i = 0; i < 3; i++) wait_accept(reads[i], 40);
        cycles(20);
        $display("%s: class 0 reads accepted on cycles %0d %0d %0d", name, accept_cycle_of[reads[0]],
                 accept_cycle_of[reads[1]], accept_cycle_of[reads[2]]);
        for (int i = 0; i < 3; i++) begin
            if (!id_busy[reads[i]]) fail($sformatf("%s: read %0d answered with class 0 at its cap", name, i + 1));
        end
        if (sends_between(0, start, cycle) != 0)
            fail($sformatf("%s: class 0 sent with its reads parked alone", name));

        // park a class 2 QUERY behind the youngest read
        query = push_request(lines[2], QUERY, 5'd2);
        wait_accept(query, 40);
        for (int i = 0; i < 3; i++) wait_response(reads[i], 400);
        wait_response(query, 400);

        // check the answers and the sends of class 0
        sends = sends_between(0, start, answer_cycle_of[query]);
        free = free_sends_between(0, start, answer_cycle_of[query]);
        $display("%s: QUERY accepted on cycle %0d, reads answered on cycles %0d %0d %0d, QUERY on %0d with hit %0d", name,
                 accept_cycle_of[query], answer_cycle_of[reads[0]], answer_cycle_of[reads[1]],
                 answer_cycle_of[reads[2]], answer_cycle_of[query], hit_of[query]);
        $display("%s: class 0 sent %0d back-invalidations, %0d without a token", name, sends, free);
        $display("FIGURE older_waiters_free_sends %0d", free);
        $display("FIGURE older_waiters_query_cycles %0d", answer_cycle_of[query] - accept_cycle_of[query]);
        for (int i = 0; i < 3; i++) begin
            if (!displaced_of[reads[i]]) fail($sformatf("%s: read %0d displaced nothing", name, i + 1));
        end
        if (answer_cycle_of[reads[0]] > answer_cycle_of[reads[1]] || answer_cycle_of[reads[1]] > answer_cycle_of[reads[2]])
            fail($sformatf("%s: reads waiting for class 0 were not served oldest first", name));
        if (!hit_of[query]) fail($sformatf("%s: QUERY missed the line of the read ahead of it", name));
        if (free != 3)
            fail($sformatf("%s: class 0 sent %0d back-invalidations without a token, expected 3", name, free));

        // open the bucket and drain
        csr_set(BUCKET0, 32'h0);
        finish_run();
    endtask

    // Ignored stop

    // Present class 0 reads of new lines past the stop. Each fourth read is followed by a class 2
    // QUERY of its line when query_set is negative, and otherwise by two QUERYs of new lines of
    // query_set. The port takes the first QUERY with the read, so the second one meets the closed port.
    task automatic present_past_stop(string name, int read_set, int query_set, output longint taken, output int sends,
                                     output int free, output longint worst);
        int          reads [$];
        int          queries [$];
        int          hits;
        int          expected_hits;
        longint      start;
        longint      last_answer;
        longint      accept_wait;
        logic [35:0] line;
        start = cycle;
        for (int i = 0; i < 40; i++) begin
            line = new_line(read_set);
            reads.push_back(push_request(line, READ_SHARED, 5'(4 * (i % 8)), 1));
            if (i % 4 == 3 && query_set < 0) queries.push_back(push_request(line, QUERY, 5'(2 + 4 * (i % 8))));
            if (i % 4 == 3 && query_set >= 0) begin
                for (int j = 0; j < 2; j++) queries.push_back(push_request(new_line(query_set), QUERY, 5'(2 + 4 * j)));
            end
        end
        wait_answered(6000);

        // check the answers and count the sends of class 0
        last_answer = start;
        foreach (reads[i]) begin
            if (answer_cycle_of[reads[i]] > last_answer) last_answer = answer_cycle_of[reads[i]];
            if (!displaced_of[reads[i]]) fail($sformatf("%s: read %0d displaced nothing", name, i + 1));
        end
        hits = 0;
        worst = 0;
        foreach (queries[i]) begin
            if (answer_cycle_of[queries[i]] > last_answer) last_answer = answer_cycle_of[queries[i]];
            hits += int'(hit_of[queries[i]]);
            accept_wait = accept_cycle_of[queries[i]] - present_cycle_of[queries[i]];
            if (accept_wait > worst) worst = accept_wait;
        end
        expected_hits = query_set < 0 ? queries.size() : 0;
        if (hits != expected_hits)
            fail($sformatf("%s: %0d of %0d QUERYs hit, expected %0d", name, hits, queries.size(), expected_hits));
        if (worst > 60)
            fail($sformatf("%s: a class 2 QUERY waited %0d cycles to be accepted, limit 60", name, worst));
        taken = last_answer - start;
        sends = sends_between(0, start, last_answer);
        free = free_sends_between(0, start, last_answer);
        $display("%s: %0d reads and %0d QUERYs answered in %0d cycles, class 0 sent %0d back-invalidations, %0d without a token",
                 name, reads.size(), queries.size(), taken, sends, free);
        $display("%s: class 2 QUERYs waited up to %0d cycles to be accepted", name, worst);
    endtask

    // The reads fill the parking buffer, first with QUERYs of other lines and then with QUERYs
    // parked behind them on their lines.
    task automatic run_ignore_stop();
        string  name;
        int     class0_set;
        int     read_set;
        int     query_set;
        int     sends;
        int     free;
        longint taken;
        longint worst;
        name = "ignore_stop";
        max_cycles = 12000;
        ack_delay = 4;
        bring_up();
        class0_set = new_set();
        read_set = new_set();
        query_set = new_set();

        // fill the sets
        $display("%s: core 1 fills sets %0d and %0d", name, class0_set, read_set);
        fill_set(class0_set, 1);
        fill_set(read_set, 1);
        wait_idle();

        // limit class 0 and bring it to its cap
        csr_set(BUCKET0, 32'h0000_01FF);
        spend_token(name, 0, class0_set);
        wait_idle();
        cap_class(name, 0, class0_set);

        // present the reads with QUERYs of other lines
        present_past_stop($sformatf("%s, other lines", name), read_set, query_set, taken, sends, free, worst);
        $display("FIGURE ignore_stop_cycles %0d", taken);
        $display("FIGURE ignore_stop_class0_sends %0d", sends);
        $display("FIGURE ignore_stop_free_sends %0d", free);
        $display("FIGURE ignore_stop_query_accept_cycles %0d", worst);

        // present them again with QUERYs of their own lines
        $display("%s: class 0 holds %0d unsent entries", name, unsent_of(0));
        present_past_stop($sformatf("%s, own lines", name), read_set, -1, taken, sends, free, worst);
        $display("FIGURE ignore_stop_held_cycles %0d", taken);
        $display("FIGURE ignore_stop_held_free_sends %0d", free);
        $display("FIGURE ignore_stop_held_accept_cycles %0d", worst);

        // open the bucket and drain
        csr_set(BUCKET0, 32'h0);
        finish_run();
    endtask

    // Cap wait beside QUERYs that wait for their entries

    // Park three class 2 QUERYs of the lines that class 3 reads displace, whose acknowledges
    // come after the slow round trip, and return the ids of the QUERYs
    task automatic park_queries(string name, int set_index, output int queries [3]);
        int reads [3];
        for (int i = 0; i < 3; i++) reads[i] = push_request(new_line(set_index), READ_SHARED, 5'(3 + 4 * i));
        for (int i = 0; i < 3; i++) wait_response(reads[i], 200);
        for (int i = 0; i < 3; i++) begin
            BiRecord record;
            queries[i] = -1;
            if (!displaced_of[reads[i]]) begin
                fail($sformatf("%s: class 3 read %0d displaced nothing", name, i + 1));
            end else begin
                wait_sent(victim_of[reads[i]], 40, record);
                queries[i] = push_request(victim_of[reads[i]], QUERY, 5'(2 + 4 * i));
            end
        end
        for (int i = 0; i < 3; i++) if (queries[i] >= 0) wait_accept(queries[i], 40);
        $display("%s: class 2 QUERYs of the displaced lines accepted on %0d %0d %0d", name,
                 accept_cycle_of[queries[0]], accept_cycle_of[queries[1]], accept_cycle_of[queries[2]]);
    endtask

    // One seed of full_park_wait: a read waiting for its class shares the parking buffer with
    // three QUERYs that wait for their entries to be freed
    task automatic full_park_case(int seed, int round_trip, output longint reference_wait, output longint query_wait);
        string       name;
        int          first_set;
        int          second_set;
        int          third_set;
        int          fourth_set;
        int          read;
        int          queries [3];
        int          probe;
        int          free;
        longint      map_edge;
        longint      last_query;
        name = $sformatf("full_park_wait seed %0d", seed);
        seed_random(seed);
        ack_delay = 4;
        ack_jitter = 0;
        first_set = new_set();
        second_set = new_set();
        third_set = new_set();
        fourth_set = new_set();
        slow_ack_set = third_set;
        slow_ack_delay = round_trip;

        // fill the sets
        $display("%s: core 1 fills set %0d, core 2 sets %0d and %0d, acknowledges of set %0d after %0d cycles", name,
                 first_set, second_set, third_set, third_set, round_trip);
        fill_set(first_set, 1);
        fill_set(second_set, 2);
        fill_set(third_set, 2);
        wait_idle();

        // reference: the class 3 QUERY beside three parked QUERYs and no limit
        park_queries($sformatf("%s reference", name), third_set, queries);
        last_query = accept_cycle_of[queries[2]];
        while (cycle < last_query + 20) @(sampled);
        probe_query($sformatf("%s reference", name), fourth_set, 20, probe, reference_wait);
        wait_idle();

        // limit class 0, spend its token and bring it to its cap
        csr_set(BUCKET0, 32'h0000_01FF);
        spend_token(name, 0, first_set);
        wait_idle();
        cap_class(name, 0, first_set);

        // move core 1 into class 0 and present its read right after edge w + 1
        csr_set_edge(CLASS_MAP0, 32'hE4E4E4E0, map_edge);
        read = push_request(new_line(second_set), READ_SHARED, 5'd1);
        wait_accept(read, 40);
        check_accepted_on(name, read, map_edge + 2);
        $display("%s: CLASS_MAP0 on edge w = %0d, read of core 1 accepted on %0d", name, map_edge,
                 accept_cycle_of[read]);

        // park three QUERYs beside it and present the class 3 QUERY 20 cycles after the last
        park_queries(name, third_set, queries);
        if (!id_busy[read]) fail($sformatf("%s: the read of core 1 answered while class 0 is at its cap", name));
        last_query = accept_cycle_of[queries[2]];
        while (cycle < last_query + 20) @(sampled);
        probe_query(name, fourth_set, 20, probe, query_wait);

        // check the answers and the sends of class 0 for the wait
        wait_response(read, 1000);
        for (int i = 0; i < 3; i++) if (queries[i] >= 0) wait_response(queries[i], 1000);
        wait_response(probe, 1000);
        cycles(8);
        if (!displaced_of[read] || victim_class_of[read] != 2)
            fail($sformatf("%s: read of core 1 displaced %0s, expected a class 2 line", name,
                           displaced_of[read] ? $sformatf("a class %0d line", victim_class_of[read]) : "nothing"));
        free = free_sends_between(0, map_edge, answer_cycle_of[read]);
        $display("%s: read of core 1 answered on cycle %0d, class 0 sent %0d back-invalidations without a token", name,
                 answer_cycle_of[read], free);
        if (free != 1)
            fail($sformatf("%s: class 0 sent %0d back-invalidations without a token for the read, expected 1", name,
                           free));

        // open the bucket, drain and restore the class map
        csr_set(BUCKET0, 32'h0);
        wait_idle();
        csr_set(CLASS_MAP0, 32'hE4E4E4E4);
        wait_idle();
        slow_ack_set = -1;
    endtask

    task automatic run_full_park_wait();
        int     seed;
        int     seed_count;
        int     round_trip;
        longint reference_wait;
        longint query_wait;
        longint worst;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("seeds=%d", seed_count)) seed_count = 4;
        if (!$value$plusargs("round_trip=%d", round_trip)) round_trip = 200;
        max_cycles = (5000 + 4 * round_trip) * (seed_count + 1);
        worst = 0;
        bring_up();
        for (int i = 0; i < seed_count; i++) begin
            full_park_case(seed + i, round_trip, reference_wait, query_wait);
            $display("FIGURE full_park_wait_seed%0d_reference_cycles %0d", seed + i, reference_wait);
            $display("FIGURE full_park_wait_seed%0d_accept_cycles %0d", seed + i, query_wait);
            if (query_wait > worst) worst = query_wait;
        end
        $display("FIGURE full_park_wait_accept_cycles %0d", worst);
        finish_run();
    endtask

    // Two capped classes and window reads beside slow QUERYs

    // Park count QUERYs of lines that class 3 reads displace in a set with slow acknowledges
    task automatic park_slow_queries(string name, int set_index, int count, output int queries [3]);
        int reads [3];
        for (int i = 0; i < 3; i++) queries[i] = -1;
        for (int i = 0; i < count; i++) reads[i] = push_request(new_line(set_index), READ_SHARED, 5'(7 + 4 * i));
        for (int i = 0; i < count; i++) wait_response(reads[i], 200);
        for (int i = 0; i < count; i++) begin
            BiRecord record;
            if (!displaced_of[reads[i]]) begin
                fail($sformatf("%s: class 3 read %0d displaced nothing", name, i + 1));
            end else begin
                wait_sent(victim_of[reads[i]], 40, record);
                queries[i] = push_request(victim_of[reads[i]], QUERY, 5'(2 + 4 * i));
            end
        end
        for (int i = 0; i < count; i++) if (queries[i] >= 0) wait_accept(queries[i], 400);
        for (int i = 0; i < count; i++)
            if (queries[i] >= 0)
                $display("%s: slow QUERY %0d presented on %0d, accepted on %0d", name, i + 1,
                         present_cycle_of[queries[i]], accept_cycle_of[queries[i]]);
    endtask

    // Classes 0 and 1 both held at their caps, each with one read from a class map write
    task automatic run_two_capped();
        string  name;
        int     set0;
        int     set1;
        int     read_set0;
        int     read_set1;
        int     slow_set;
        int     probe_set;
        int     read0;
        int     read1;
        int     queries [3];
        int     probe;
        int     free0;
        int     free1;
        longint edge0;
        longint edge1;
        longint last_query;
        longint probe_wait;
        name = "two_capped";
        max_cycles = 12000;
        ack_delay = 4;
        bring_up();
        set0 = new_set();
        set1 = new_set();
        read_set0 = new_set();
        read_set1 = new_set();
        slow_set = new_set();
        probe_set = new_set();
        slow_ack_set = slow_set;
        slow_ack_delay = 200;

        // fill the sets
        fill_set(set0, 2);
        fill_set(set1, 2);
        fill_set(read_set0, 2);
        fill_set(read_set1, 2);
        fill_set(slow_set, 2);
        wait_idle();

        // limit classes 0 and 1 and bring both to their caps clear of their next tokens
        csr_set(BUCKET0, 32'h0000_01FF);
        csr_set(BUCKET0 + 12'h4, 32'h0000_01FF);
        spend_token(name, 0, set0);
        spend_token(name, 1, set1);
        wait_idle();
        cap_class(name, 0, set0);
        cap_class(name, 1, set1, cores_of_class(0));
        wait_clear_of_gain(0, 200);
        wait_clear_of_gain(1, 200);
        top_up_class(0, set0);
        top_up_class(1, set1);
        $display("%s: classes 0 and 1 hold %0d and %0d unsent entries on cycle %0d", name, unsent_of(0), unsent_of(1),
                 cycle);

        // move core 2 into class 0 and core 3 into class 1, one read each on edge w + 2
        csr_set_edge(CLASS_MAP0, 32'hE4E4E4C4, edge0);
        read0 = push_request(new_line(read_set0), READ_SHARED, 5'd2);
        wait_accept(read0, 40);
        csr_set_edge(CLASS_MAP0, 32'hE4E4E444, edge1);
        read1 = push_request(new_line(read_set1), READ_SHARED, 5'd3);
        wait_accept(read1, 40);
        $display("%s: core 2 read accepted on %0d (w = %0d), core 3 read on %0d (w = %0d)", name,
                 accept_cycle_of[read0], edge0, accept_cycle_of[read1], edge1);
        check_accepted_on(name, read0, edge0 + 2);
        check_accepted_on(name, read1, edge1 + 2);
        cycles(10);
        if (!id_busy[read0] || !id_busy[read1]) fail($sformatf("%s: a read answered with its class at its cap", name));

        // fill the buffer with two QUERYs waiting for slow acknowledges, a third one queued
        park_slow_queries(name, slow_set, 3, queries);
        last_query = accept_cycle_of[queries[2]];
        while (cycle < last_query + 20) @(sampled);
        probe_query(name, probe_set, 20, probe, probe_wait);

        // check the sends without a token
        wait_response(read0, 1000);
        wait_response(read1, 1000);
        free0 = free_sends_between(0, edge0, answer_cycle_of[read0]);
        free1 = free_sends_between(1, edge1, answer_cycle_of[read1]);
        $display("%s: reads answered on %0d and %0d, classes 0 and 1 sent %0d and %0d without a token", name,
                 answer_cycle_of[read0], answer_cycle_of[read1], free0, free1);
        $display("FIGURE two_capped_probe_cycles %0d", probe_wait);
        $display("FIGURE two_capped_free_sends %0d %0d", free0, free1);
        if (free0 > 1 || free1 > 1) fail($sformatf("%s: more than one send without a token per waiting read", name));

        // open the buckets and drain
        csr_set(BUCKET0, 32'h0);
        csr_set(BUCKET0 + 12'h4, 32'h0);
        wait_idle();
        slow_ack_set = -1;
        csr_set(CLASS_MAP0, 32'hE4E4E4E4);
        finish_run();
    endtask

    // Three reads of one class map write, then one QUERY after another waiting for slow acknowledges
    task automatic run_window_queries();
        string  name;
        int     class0_set;
        int     read_set;
        int     slow_set;
        int     probe_set;
        int     latency;
        int     reads [3];
        int     queries [3];
        int     probe;
        int     free;
        longint map_edge;
        longint start;
        longint probe_wait;
        longint worst;
        int     round;
        name = "window_queries";
        max_cycles = 16000;
        ack_delay = 4;
        bring_up();
        class0_set = new_set();
        read_set = new_set();
        slow_set = new_set();
        probe_set = new_set();

        // measure the AW to B latency
        write_aw_cycle = -1;
        csr_set_edge(CLASS_MAP1, 32'hE4E4E4E4, map_edge);
        latency = int'(map_edge - write_aw_cycle);

        // fill the sets
        fill_set(class0_set, 1);
        fill_set(read_set, 2);
        fill_set(slow_set, 2);
        wait_idle();
        slow_ack_set = slow_set;
        slow_ack_delay = 200;

        // limit class 0 and bring it to its cap
        csr_set(BUCKET0, 32'h0000_01FF);
        spend_token(name, 0, class0_set);
        wait_idle();
        cap_class(name, 0, class0_set);
        wait_clear_of_gain(0, 200);
        top_up_class(0, class0_set);

        // three reads of core 1 in the window, then slow QUERYs one at a time
        start = cycle;
        map_write_reads(name, 32'hE4E4E4E0, 1, read_set, latency, reads);
        cycles(10);
        worst = 0;
        for (round = 0; round < 3; round++) begin
            park_slow_queries($sformatf("%s round %0d", name, round), slow_set, 1, queries);
            cycles(20);
            probe_query($sformatf("%s round %0d", name, round), probe_set, 20, probe, probe_wait);
            if (probe_wait > worst) worst = probe_wait;
            $display("%s round %0d: reads answered %0d %0d %0d, class 0 sends without a token so far %0d", name, round,
                     id_busy[reads[0]] ? -1 : answer_cycle_of[reads[0]], id_busy[reads[1]] ? -1 : answer_cycle_of[reads[1]],
                     id_busy[reads[2]] ? -1 : answer_cycle_of[reads[2]], free_sends_between(0, start, cycle));
        end
        for (int i = 0; i < 3; i++) wait_response(reads[i], 1000);
        free = free_sends_between(0, start, answer_cycle_of[reads[2]]);
        $display("FIGURE window_queries_probe_cycles %0d", worst);
        $display("FIGURE window_queries_free_sends %0d", free);
        if (free > 3) fail($sformatf("%s: class 0 sent %0d without a token for three reads", name, free));
        if (answer_cycle_of[reads[0]] > answer_cycle_of[reads[1]] || answer_cycle_of[reads[1]] > answer_cycle_of[reads[2]])
            fail($sformatf("%s: reads waiting for class 0 were not served oldest first", name));

        // open the bucket and drain
        csr_set(BUCKET0, 32'h0);
        wait_idle();
        slow_ack_set = -1;
        csr_set(CLASS_MAP0, 32'hE4E4E4E4);
        finish_run();
    endtask

    // Top level

    initial begin
        real half_high;
        real half_low;
        logic known;
        if (!$value$plusargs("test=%s", test)) test = "";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
        trace = $test$plusargs("trace");
        half_high = real'(int'(period_ns * 500.0)) / 1000.0;
        half_low = period_ns - half_high;
        clear_bench();
        $display("test %s, clk period %0.3f ns", test, period_ns);

        fork
            // assert both resets after time 0, so that they fall whatever value they start from
            begin
                #(period_ns / 4.0);
                rst_n = 0;
                ctl_rst_n = 0;
            end
            begin
                forever begin
                    #(half_low);
                    clk = 1;
                    #(half_high);
                    clk = 0;
                end
            end
            forever begin
                @(negedge clk);
                cycle++;
                drive();
                #(period_ns * 0.4);
                sample();
                -> sampled;
            end
        join_none

        // run the selected test
        known = 1;
        case (test)
            "cap_wait_query": run_cap_wait_query();
            "map_writes_fill": run_map_writes_fill();
            "hold_across_classes": run_hold_across_classes();
            "one_send_per_wait": run_one_send_per_wait();
            "busy_port": run_busy_port();
            "older_waiters": run_older_waiters();
            "ignore_stop": run_ignore_stop();
            "full_park_wait": run_full_park_wait();
            "two_capped": run_two_capped();
            "window_queries": run_window_queries();
            default: known = 0;
        endcase
        if (!known) begin
            $display("BENCH FAIL: unknown test '%s'", test);
            $finish;
        end
    end

endmodule
