// Class stop testbench

`timescale 1ns/1ps

module sf_class_stop_tb;

    import sf_tb_model_pkg::*;

    localparam int DEPTH = 32;

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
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
    } request_t;

    typedef struct {
        logic [6:0]  id;
        logic [4:0]  core;
        longint      due;
    } acknowledge_t;

    // Run settings

    string  test;
    real    period_ns;
    logic   trace;
    int     errors;
    logic   stopping;
    longint max_cycles;
    logic [63:0] random_state;

    // Scoreboard

    SliceModel   model;
    longint      cycle;
    event        sampled;
    logic [63:0] class_map;
    logic [31:0] quota;

    request_t    live [256];
    logic        live_valid [256];
    logic        id_busy [256];
    int          live_order [$];
    int          next_id;
    logic        hit_of [256];
    logic        displaced_of [256];
    logic [35:0] victim_of [256];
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
    logic [31:0]  stop_seen;
    logic         core_running;
    logic         stop_must_stay_low;
    logic         bi_hold;

    // Random request stream
    logic        stream_on;
    int          stream_sets [$];
    int          stream_tags;
    int          stream_key_base;
    int          stream_class0_percent;
    int          stream_recent_percent;
    int          fresh_next;
    logic [35:0] recent_class0 [$];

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
    longint      write_b_cycle;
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
    longint      accept_log [$];
    longint      replay_log [$];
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

    function automatic int class_of(int core);
        return int'(class_map[2*core +: 2]);
    endfunction

    function automatic logic [35:0] line_of(int set_index, int key);
        logic [26:0] tag;
        tag = 27'(key) * 27'h2F0B3A5 + 27'(set_index) * 27'd977 + 27'h0155555;
        return {tag, 9'(set_index)};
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

    function automatic int push_request(logic [35:0] addr, logic [1:0] op, logic [4:0] core);
        request_t request;
        request = '{default: '0};
        request.addr = addr;
        request.op = op;
        request.core = core;
        request.id = 8'(allocate_id());
        request_queue.push_back(request);
        return int'(request.id);
    endfunction

    task automatic send(logic [35:0] addr, logic [1:0] op, logic [4:0] core);
        while (request_queue.size() >= 16 || busy_ids() >= 200) @(sampled);
        void'(push_request(addr, op, core));
    endtask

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

    // Random request stream

    // Class 0 reads new lines of the shared sets whenever its stop allows. Classes 1 to 3
    // read and query lines of the same sets, some of them lines that class 0 has just
    // allocated or displaced, and turn a read of a stopped core into a QUERY.
    function automatic logic stream_request(output request_t request);
        int set_index;
        int core;
        int draw;
        request = '{default: '0};
        if (busy_ids() >= 200 || stream_sets.size() == 0) return 0;
        set_index = stream_sets[random_below(stream_sets.size())];
        core = 4 * random_below(8);
        if (random_below(100) < stream_class0_percent && !stop_seen[core]) begin
            request.core = 5'(core);
            request.op = random_below(2) == 0 ? READ_SHARED : READ_UNIQUE;
            request.addr = line_of(set_index, stream_key_base + 1000 + fresh_next);
            fresh_next++;
        end else begin
            request.core = 5'(core + 1 + random_below(3));
            draw = random_below(100);
            request.op = draw < 50 ? READ_SHARED : draw < 60 ? READ_UNIQUE : QUERY;
            if (is_allocating(request.op) && stop_seen[request.core]) request.op = QUERY;
            if (recent_class0.size() > 0 && random_below(100) < stream_recent_percent)
                request.addr = recent_class0[random_below(recent_class0.size())];
            else
                request.addr = line_of(set_index, stream_key_base + random_below(stream_tags));
        end
        request.id = 8'(allocate_id());
        return 1;
    endfunction

    function automatic void note_class0_line(logic [35:0] addr);
        recent_class0.push_back(addr);
        if (recent_class0.size() > 16) void'(recent_class0.pop_front());
    endfunction

    // Acknowledges

    function automatic void schedule_acks(BiRecord record);
        for (int core = 0; core < 32; core++) begin
            if (record.sharers[core]) begin
                acknowledge_t ack;
                ack.id = record.id;
                ack.core = 5'(core);
                ack.due = cycle + ack_delay;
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

        klass = class_of(int'(request.core));
        way = model.victim_for(request.addr, request.op, klass, quota);
        result = model.lookup(request.addr, request.op, request.core, klass, way);
        if (hit !== result.hit || sharers !== result.sharers)
            fail($sformatf("request %02h op %0d core %0d line %09h: hit %0d sharers %08h, expected hit %0d sharers %08h",
                           id, request.op, request.core, request.addr, hit, sharers, result.hit, result.sharers));
        if (result.victim_valid) expect_bi(result.victim_addr, result.victim_sharers, klass, when);

        // remember the lines class 0 allocates and displaces
        if (klass == 0 && is_allocating(request.op) && !result.hit) note_class0_line(request.addr);
        if (klass == 0 && result.victim_valid) note_class0_line(result.victim_addr);

        hit_of[id] = hit;
        displaced_of[id] = result.victim_valid;
        victim_of[id] = result.victim_addr;
        answer_cycle_of[id] = when;
        if (request.overtaken) replay_log.push_back(when);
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
        if (axi_wvalid && axi_wready) write_w_transfer = 1;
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

    task automatic csr_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
        int waited;
        while (axi_lock) @(sampled);
        axi_lock = 1;
        write_addr = addr;
        write_data = data;
        write_done = 0;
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

    // Cycle engine

    function automatic void drive();
        // present the next request, holding back a read of a core whose stop was high on the last edge
        if (taken) begin
            presenting = 0;
            req_valid = 0;
            taken = 0;
        end
        if (!presenting && core_running) begin
            request_t next;
            logic have;
            have = 0;
            if (request_queue.size() > 0) begin
                if (!(is_allocating(request_queue[0].op) && stop_seen[request_queue[0].core])) begin
                    next = request_queue.pop_front();
                    have = 1;
                end
            end else if (stream_on) begin
                have = stream_request(next);
            end
            if (have) begin
                current = next;
                presenting = 1;
                present_cycle_of[next.id] = cycle;
                req_valid = 1;
                req_addr = next.addr;
                req_op = next.op;
                req_core = next.core;
                req_id = next.id;
            end
        end

        // hold the back-invalidate port on request
        bi_ready = !bi_hold;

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
        if (stop_must_stay_low && req_stop !== 32'h0) fail($sformatf("req_stop is %08h", req_stop));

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
                accept_log.push_back(cycle);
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
        stop_seen = '0;
        core_running = 0;
        stop_must_stay_low = 0;
        bi_hold = 0;
        stream_on = 0;
        stream_tags = 20;
        stream_key_base = 0;
        stream_class0_percent = 25;
        stream_recent_percent = 5;
        fresh_next = 0;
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
        write_b_cycle = -1;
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
        stream_on = 0;
        stop_must_stay_low = 0;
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

    // Held line query

    // A class 0 back-invalidation waits for its bucket while four class 2 QUERYs park on its
    // line and fill the parking buffer. A class 3 QUERY of another set must still be taken.
    task automatic run_held_line_query();
        int          set_index;
        int          first_read;
        int          second_read;
        int          queries [4];
        int          probe;
        int          class0_sends;
        logic [35:0] held_line;
        BiRecord     held_record;
        longint      last_query_accept;
        longint      probe_wait;
        max_cycles = 6000;
        ack_delay = 4;
        bring_up();

        // fill set 72, outside the sampled sets, with class 1 lines
        set_index = 72;
        $display("held_line_query: core 1 reads 16 new lines of set %0d", set_index);
        for (int t = 0; t < 16; t++) send(line_of(set_index, t), READ_SHARED, 5'd1);
        wait_idle();

        // give class 0 one token every 255 cycles
        csr_set(BUCKET0, 32'h0000_01FF);
        $display("held_line_query: BUCKET0 written, B response on cycle %0d", write_b_cycle);

        // spend class 0's only token on a first displacement
        first_read = push_request(line_of(set_index, 100), READ_SHARED, 5'd0);
        wait_response(first_read);
        if (!displaced_of[first_read] || victim_of[first_read] !== line_of(set_index, 0))
            fail($sformatf("core 0's read displaced %09h, expected the least recent class 1 line %09h",
                           victim_of[first_read], line_of(set_index, 0)));
        wait_idle();
        class0_sends = sends_of_class[0].size();
        if (class0_sends != 1) fail($sformatf("%0d class 0 back-invalidations after the first displacement", class0_sends));
        $display("held_line_query: first class 0 back-invalidation sent and acknowledged by cycle %0d", cycle);

        // displace V, whose back-invalidation now waits for class 0's next token
        stop_must_stay_low = 1;
        second_read = push_request(line_of(set_index, 101), READ_SHARED, 5'd4);
        wait_response(second_read);
        held_line = victim_of[second_read];
        if (!displaced_of[second_read] || held_line !== line_of(set_index, 1))
            fail($sformatf("core 4's read displaced %09h, expected the next class 1 line %09h", held_line,
                           line_of(set_index, 1)));
        $display("held_line_query: core 4's read displaced V = %09h on cycle %0d", held_line, cycle);

        // park four class 2 QUERYs of V
        for (int i = 0; i < 4; i++) queries[i] = push_request(held_line, QUERY, 5'(2 + 4 * i));
        for (int i = 0; i < 4; i++) wait_accept(queries[i], 40);
        last_query_accept = accept_cycle_of[queries[3]];
        $display("held_line_query: QUERYs of V accepted on cycles %0d, %0d, %0d and %0d", accept_cycle_of[queries[0]],
                 accept_cycle_of[queries[1]], accept_cycle_of[queries[2]], accept_cycle_of[queries[3]]);

        // present the class 3 QUERY of another set 30 cycles later
        while (cycle < last_query_accept + 30) @(sampled);
        probe = push_request(line_of(set_index + 1, 0), QUERY, 5'd3);
        $display("held_line_query: core 3 presents a QUERY of set %0d", set_index + 1);
        wait_accept(probe, 1000);
        probe_wait = accept_cycle_of[probe] - present_cycle_of[probe];
        $display("held_line_query: class 3 QUERY presented on cycle %0d, accepted on cycle %0d", present_cycle_of[probe],
                 accept_cycle_of[probe]);
        $display("FIGURE held_line_query_accept_cycles %0d", probe_wait);
        if (probe_wait > 20)
            fail($sformatf("class 3 QUERY waited %0d cycles to be accepted behind the QUERYs of V", probe_wait));

        // check that the QUERYs of V were answered after V's acknowledge
        for (int i = 0; i < 4; i++) wait_response(queries[i], 1000);
        wait_response(probe, 1000);
        stop_must_stay_low = 0;
        wait_idle();
        held_record = null;
        foreach (sent_records[i]) begin
            if (sent_records[i].addr == held_line) held_record = sent_records[i];
        end
        if (held_record == null) begin
            fail($sformatf("no back-invalidation of V = %09h was sent", held_line));
        end else begin
            $display("held_line_query: V sent on cycle %0d as class %0d, freed on cycle %0d", held_record.sent,
                     held_record.klass, held_record.freed_at);
            if (held_record.klass != 0) fail($sformatf("V was released as class %0d, expected class 0", held_record.klass));
            for (int i = 0; i < 4; i++) begin
                $display("held_line_query: QUERY %0d of V answered on cycle %0d, hit %0d", i + 1,
                         answer_cycle_of[queries[i]], hit_of[queries[i]]);
                if (!held_record.freed || answer_cycle_of[queries[i]] <= held_record.freed_at)
                    fail($sformatf("QUERY %0d of V answered on cycle %0d, before V's entry was freed", i + 1,
                                   answer_cycle_of[queries[i]]));
            end
        end
        if (sends_of_class[0].size() != 2)
            fail($sformatf("%0d class 0 back-invalidations, expected 2", sends_of_class[0].size()));
        finish_run();
    endtask

    // Free send and token

    // A class 0 back-invalidation sent for a parked QUERY takes no token, so the bucket still
    // spaces the sends that no request waits for. The phase of the token gains is not given,
    // so the send of an entry that waited for its token (U) marks a gain, and the next gains
    // come INTERVAL and 2 * INTERVAL cycles later. A small margin covers the pick latency.
    task automatic run_free_send_token();
        logic [31:0] bucket;
        int          interval;
        int          margin;
        int          set_index;
        int          key;
        int          read;
        int          query;
        int          plain_reads [2];
        logic [35:0] held_line;
        logic [35:0] plain_lines [2];
        BiRecord     record;
        BiRecord     reference;
        BiRecord     held_record;
        BiRecord     plain_records [2];
        longint      latency;
        longint      earliest;
        longint      held_wait;
        longint      first_gap;
        longint      second_gap;
        max_cycles = 6000;
        ack_delay = 4;
        bucket = 32'h0000_01FF;
        interval = int'(bucket[7:0]);
        margin = 2;
        bring_up();

        // fill set 72 with class 1 lines
        set_index = 72;
        $display("free_send_token: core 1 reads 16 new lines of set %0d", set_index);
        for (int t = 0; t < 16; t++) send(line_of(set_index, t), READ_SHARED, 5'd1);
        wait_idle();

        // give class 0 one token every INTERVAL cycles
        csr_set(BUCKET0, bucket);
        $display("free_send_token: BUCKET0 = %08h written, B response on cycle %0d", bucket, write_b_cycle);

        // spend class 0's only token on a first displacement
        key = 100;
        read = push_request(line_of(set_index, key++), READ_SHARED, 5'd0);
        wait_response(read);
        if (!displaced_of[read]) fail("core 0's first read displaced nothing");
        wait_sent(victim_of[read], 2 * interval, record);
        if (record != null)
            $display("free_send_token: first class 0 back-invalidation sent on cycle %0d, %0d cycles after its response",
                     record.sent, record.sent - answer_cycle_of[read]);

        // Find a class 0 send that waited for its token. A gain between two displacements
        // lets the entry go at once, and the next one then waits.
        reference = null;
        for (int attempt = 0; attempt < 3 && reference == null; attempt++) begin
            read = push_request(line_of(set_index, key++), READ_SHARED, 5'd0);
            wait_response(read);
            if (!displaced_of[read]) begin
                fail("core 0's read displaced nothing");
                break;
            end
            wait_sent(victim_of[read], 2 * interval, record);
            if (record == null) break;
            latency = record.sent - answer_cycle_of[read];
            $display("free_send_token: U = %09h sent on cycle %0d, %0d cycles after its response", record.addr,
                     record.sent, latency);
            if (latency > 16) reference = record;
        end
        if (reference == null) begin
            fail("no class 0 back-invalidation waited for its token");
            finish_run();
            return;
        end

        // displace V, which now waits for the next token
        read = push_request(line_of(set_index, key++), READ_SHARED, 5'd0);
        wait_response(read);
        held_line = victim_of[read];
        if (!displaced_of[read]) fail("core 0's read of V displaced nothing");
        $display("free_send_token: core 0's read displaced V = %09h on cycle %0d", held_line, cycle);

        // park a class 2 QUERY of V, which lets V leave without a token
        query = push_request(held_line, QUERY, 5'd2);
        wait_accept(query, 40);
        wait_sent(held_line, 40, held_record);
        if (held_record != null) begin
            held_wait = held_record.sent - accept_cycle_of[query];
            $display("free_send_token: QUERY of V accepted on cycle %0d, V sent on cycle %0d", accept_cycle_of[query],
                     held_record.sent);
            $display("FIGURE free_send_token_v_wait_cycles %0d", held_wait);
            if (held_wait <= 0) fail("V was sent before the QUERY of V was accepted");
            if (held_wait > 20) fail($sformatf("V was sent %0d cycles after the QUERY of V was accepted", held_wait));
            if (held_record.sent >= reference.sent + interval - margin)
                fail("V was sent after class 0's next token could have come");
        end
        wait_response(query, 1000);
        $display("free_send_token: QUERY of V answered on cycle %0d, hit %0d", answer_cycle_of[query], hit_of[query]);

        // displace W and X, which no request waits for
        for (int i = 0; i < 2; i++) plain_reads[i] = push_request(line_of(set_index, key++), READ_SHARED, 5'd0);
        for (int i = 0; i < 2; i++) begin
            wait_response(plain_reads[i]);
            plain_lines[i] = victim_of[plain_reads[i]];
            if (!displaced_of[plain_reads[i]]) fail("core 0's read of W or X displaced nothing");
        end
        earliest = reference.sent + interval - margin;
        $display("free_send_token: W = %09h and X = %09h displaced by cycle %0d, W may leave from cycle %0d",
                 plain_lines[0], plain_lines[1], cycle, earliest);

        // check that W waits for the token after U's, and X for the one after W's
        wait_sent(plain_lines[0], 3 * interval, plain_records[0]);
        wait_sent(plain_lines[1], 3 * interval, plain_records[1]);
        if (plain_records[0] != null && plain_records[1] != null) begin
            first_gap = plain_records[0].sent - reference.sent;
            second_gap = plain_records[1].sent - plain_records[0].sent;
            $display("free_send_token: W sent on cycle %0d, X on cycle %0d", plain_records[0].sent,
                     plain_records[1].sent);
            $display("FIGURE free_send_token_w_gap_cycles %0d", first_gap);
            $display("FIGURE free_send_token_x_gap_cycles %0d", second_gap);
            if (plain_records[0].sent < earliest)
                fail($sformatf("W sent %0d cycles after U, before class 0's next token", first_gap));
            if (second_gap < interval - margin)
                fail($sformatf("X sent %0d cycles after W, expected at least %0d", second_gap, interval - margin));
        end
        finish_run();
    endtask

    // Waiter slots

    // Hold back every acknowledge until release_acks
    function automatic void hold_acks();
        ack_delay = 1000000;
    endfunction

    function automatic void release_acks();
        ack_delay = 4;
        foreach (ack_queue[i]) ack_queue[i].due = cycle;
    endfunction

    // Wait until every request is answered and every displaced line has left on the port
    task automatic wait_sends(int limit);
        int waited;
        waited = 0;
        while (request_queue.size() > 0 || presenting || live_order.size() > 0 || expected.size() > 0
               || observed.size() > 0) begin
            @(sampled);
            if (++waited > limit) begin
                fail($sformatf("%0d requests and %0d back-invalidations still outstanding after %0d cycles",
                               live_order.size(), expected.size(), limit));
                return;
            end
        end
    endtask

    // One case of the sweep. Class 1 lines sent with their acknowledges held fill every tracker
    // index below the given one, so that the next entry takes it, and give QUERYs that stay in
    // parking entries 0 to position - 1. A class 0 displacement U spends the token on the given
    // index and is freed again, then V takes the index and waits for the next token. The QUERY
    // of V parks in entry position and is the only request that waits for an unsent entry.
    task automatic waiter_case(int index, int position, int interval, inout int key, output longint send_wait);
        int          margin;
        int          top;
        int          read;
        int          waiter;
        int          held_indices [$];
        int          held_queries [3];
        logic [35:0] held_lines [3];
        logic [35:0] waited_line;
        string       name;
        BiRecord     record;
        BiRecord     reference;
        BiRecord     waited_record;
        longint      next_token;
        margin = 2;
        send_wait = -1;
        name = $sformatf("index %0d, parking entry %0d", index, position);
        hold_acks();

        // allocate every index up to top with class 1 lines
        top = index >= position ? index - 1 : position;
        for (int i = 0; i <= top; i++) void'(push_request(line_of(88 + i % 2, key++), READ_SHARED, 5'd1));
        wait_sends(40 * (top + 2));
        for (int i = 0; i < 64; i++) begin
            if ((by_index[i] != null) != (i <= top))
                fail($sformatf("%s: tracker index %0d is %0s, expected %0s", name, i,
                               by_index[i] != null ? "held" : "free", i <= top ? "held" : "free"));
        end

        // free the index again if the QUERYs need held lines above it
        if (index <= top) begin
            release_acks_of(index);
            wait_freed(index, 40);
        end

        // park one class 3 QUERY on each of the lowest held lines
        for (int i = 0; i <= top && held_indices.size() < position; i++) begin
            if (i != index) held_indices.push_back(i);
        end
        for (int i = 0; i < position; i++) begin
            held_lines[i] = by_index[held_indices[i]].addr;
            held_queries[i] = push_request(held_lines[i], QUERY, 5'(3 + 4 * i));
            wait_accept(held_queries[i], 40);
        end
        cycles(10);
        for (int i = 0; i < position; i++) begin
            if (!id_busy[held_queries[i]])
                fail($sformatf("%s: QUERY of held line %09h answered while its acknowledge is held", name,
                               held_lines[i]));
        end
        stop_must_stay_low = 1;

        // find a U whose send waited for class 0's token, freeing the index after each U
        reference = null;
        for (int attempt = 0; attempt < 3 && reference == null; attempt++) begin
            read = push_request(line_of(72, key++), READ_SHARED, 5'd0);
            wait_response(read);
            if (!displaced_of[read]) begin
                fail($sformatf("%s: core 0's read of set 72 displaced nothing", name));
                break;
            end
            wait_sent(victim_of[read], 2 * interval, record);
            if (record == null) break;
            if (int'(record.id[5:0]) != index)
                fail($sformatf("%s: U took tracker index %0d", name, record.id[5:0]));
            if (record.sent - answer_cycle_of[read] > 16) reference = record;
            release_acks_of(index);
            wait_freed(index, 40);
        end
        if (reference == null) begin
            fail($sformatf("%s: no class 0 back-invalidation waited for its token", name));
            release_acks();
            wait_idle();
            stop_must_stay_low = 0;
            return;
        end
        next_token = reference.sent + interval - margin;

        // displace V into the index, where it waits for class 0's next token
        read = push_request(line_of(72, key++), READ_SHARED, 5'd0);
        wait_response(read);
        waited_line = victim_of[read];
        if (!displaced_of[read]) fail($sformatf("%s: core 0's read of V displaced nothing", name));

        // park the class 2 QUERY of V behind the held QUERYs
        waiter = push_request(waited_line, QUERY, 5'd2);
        wait_accept(waiter, 40);
        if (sent_record_of(waited_line) != null)
            fail($sformatf("%s: V was sent before the QUERY of V was accepted", name));
        if (accept_cycle_of[waiter] + 20 >= next_token)
            fail($sformatf("%s: QUERY of V accepted on cycle %0d, too close to class 0's next token on cycle %0d", name,
                           accept_cycle_of[waiter], next_token));

        // check that V leaves from the index for the waiter, not for the next token
        wait_sent(waited_line, 2 * interval, waited_record);
        if (waited_record != null) begin
            send_wait = waited_record.sent - accept_cycle_of[waiter];
            if (int'(waited_record.id[5:0]) != index)
                fail($sformatf("%s: V took tracker index %0d", name, waited_record.id[5:0]));
            if (send_wait > 20)
                fail($sformatf("%s: V was sent %0d cycles after the QUERY of V was accepted", name, send_wait));
        end

        // check that the held QUERYs stayed parked
        for (int i = 0; i < position; i++) begin
            if (!id_busy[held_queries[i]])
                fail($sformatf("%s: QUERY of held line %09h answered while its acknowledge is held", name,
                               held_lines[i]));
        end

        // release the acknowledges and check the answers
        release_acks();
        wait_response(waiter, 1000);
        for (int i = 0; i < position; i++) wait_response(held_queries[i], 1000);
        wait_idle();
        stop_must_stay_low = 0;
        if (waited_record != null && answer_cycle_of[waiter] <= waited_record.freed_at)
            fail($sformatf("%s: QUERY of V answered on cycle %0d, before V's entry was freed", name,
                           answer_cycle_of[waiter]));
        for (int i = 0; i < position; i++) begin
            record = sent_record_of(held_lines[i]);
            if (record != null && answer_cycle_of[held_queries[i]] <= record.freed_at)
                fail($sformatf("%s: QUERY of held line %09h answered before its entry was freed", name,
                               held_lines[i]));
        end
    endtask

    // A parked request that waits for an unsent class 0 entry lets class 0 send without a
    // token, whichever tracker index the entry has and whichever parking entry the request
    // sits in. Each of the 32 indices is run with the QUERY in each of the 4 parking entries.
    task automatic run_waiter_slots();
        logic [31:0] bucket;
        int          interval;
        int          key;
        longint      send_wait;
        longint      fastest;
        longint      slowest;
        longint      worst;
        max_cycles = 60000;
        ack_delay = 4;
        bucket = 32'h0000_0164;
        interval = int'(bucket[7:0]);
        worst = -1;
        bring_up();

        // fill the class 1 sets and the class 0 set with class 1 lines
        $display("waiter_slots: core 1 fills sets 72, 88 and 89");
        for (int t = 0; t < 16; t++) begin
            send(line_of(72, t), READ_SHARED, 5'd1);
            send(line_of(88, t), READ_SHARED, 5'd1);
            send(line_of(89, t), READ_SHARED, 5'd1);
        end
        wait_idle();

        // give class 0 one token every INTERVAL cycles
        csr_set(BUCKET0, bucket);
        $display("waiter_slots: BUCKET0 = %08h written, B response on cycle %0d", bucket, write_b_cycle);

        // sweep the tracker indices and the parking entries
        key = 100;
        for (int index = 0; index < DEPTH; index++) begin
            fastest = -1;
            slowest = -1;
            for (int position = 0; position < 4; position++) begin
                waiter_case(index, position, interval, key, send_wait);
                if (send_wait >= 0 && (fastest < 0 || send_wait < fastest)) fastest = send_wait;
                if (send_wait > slowest) slowest = send_wait;
            end
            if (slowest > worst) worst = slowest;
            $display("waiter_slots: tracker index %0d done by cycle %0d, V sent %0d to %0d cycles after its QUERY",
                     index, cycle, fastest, slowest);
        end
        $display("FIGURE waiter_slots_worst_send_cycles %0d", worst);
        finish_run();
    endtask

    // Age order

    // Move the held acknowledges of one tracker index to the front of the queue, due now
    function automatic void release_acks_of(int index);
        acknowledge_t released [$];
        for (int i = ack_queue.size() - 1; i >= 0; i--) begin
            if (int'(ack_queue[i].id[5:0]) == index) begin
                acknowledge_t ack;
                ack = ack_queue[i];
                ack.due = cycle;
                ack_queue.delete(i);
                released.push_front(ack);
            end
        end
        ack_queue = {released, ack_queue};
    endfunction

    task automatic wait_freed(int index, int limit);
        int waited;
        waited = 0;
        while (by_index[index] != null) begin
            @(sampled);
            if (++waited > limit) begin
                fail($sformatf("tracker entry %0d not freed within %0d cycles", index, limit));
                return;
            end
        end
        cycles(2);
    endtask

    // Read one new line of the set as core 1 and return the class 1 line it displaced
    task automatic displace_line(int set_index, inout int key, output logic [35:0] line);
        int read;
        read = push_request(line_of(set_index, key++), READ_SHARED, 5'd1);
        wait_response(read);
        line = victim_of[read];
        if (!displaced_of[read]) fail($sformatf("core 1's read of set %0d displaced nothing", set_index));
    endtask

    function automatic logic port_holds(logic [35:0] line, int index);
        return bi_valid && !bi_ready && bi_addr == line && int'(bi_id[5:0]) == index;
    endfunction

    // Entries 8 and 5 of one class wait unsent, 8 allocated first, and 8 must leave first.
    // Entries 0 to 7 are sent with their acknowledges held. Entry 7 is then freed and taken
    // again by F, which waits in the port while bi_ready is low, so that no pick is made.
    // A takes entry 8, entry 5 is freed, and B takes entry 5.
    task automatic run_age_order();
        int          set_index;
        int          key;
        int          order [$];
        logic [35:0] held_lines [8];
        logic [35:0] port_line;
        logic [35:0] older_line;
        logic [35:0] newer_line;
        logic [35:0] sent_lines [$];
        longint      sent_cycles [$];
        BiRecord     record;
        max_cycles = 3000;
        ack_delay = 4;
        bring_up();

        // fill set 72 with class 1 lines
        set_index = 72;
        $display("age_order: core 1 reads 16 new lines of set %0d", set_index);
        for (int t = 0; t < 16; t++) send(line_of(set_index, t), READ_SHARED, 5'd1);
        wait_idle();

        // send entries 0 to 7 and hold their acknowledges
        hold_acks();
        key = 100;
        for (int i = 0; i < 8; i++) begin
            displace_line(set_index, key, held_lines[i]);
            wait_sent(held_lines[i], 40, record);
            if (record != null && int'(record.id[5:0]) != i)
                fail($sformatf("back-invalidation of %09h took index %0d, expected %0d", held_lines[i],
                               record.id[5:0], i));
        end
        $display("age_order: entries 0 to 7 sent by cycle %0d, acknowledges held", cycle);

        // free entry 7 and park its next owner F in the port
        release_acks_of(7);
        wait_freed(7, 40);
        bi_hold = 1;
        displace_line(set_index, key, port_line);
        cycles(4);
        if (!port_holds(port_line, 7))
            fail($sformatf("port holds valid %0d id %02h line %09h, expected F = %09h at index 7", bi_valid, bi_id,
                           bi_addr, port_line));
        $display("age_order: bi_ready low, F = %09h waits in the port as index 7 on cycle %0d", port_line, cycle);

        // allocate A into entry 8
        displace_line(set_index, key, older_line);
        $display("age_order: A = %09h displaced on cycle %0d", older_line, cycle);

        // free entry 5 and allocate B into it
        release_acks_of(5);
        wait_freed(5, 40);
        $display("age_order: entry 5 freed by cycle %0d", cycle);
        displace_line(set_index, key, newer_line);
        $display("age_order: B = %09h displaced on cycle %0d", newer_line, cycle);
        cycles(4);
        if (!port_holds(port_line, 7)) fail("F left the port while bi_ready was low");
        if (sent_record_of(older_line) != null || sent_record_of(newer_line) != null)
            fail("A or B was sent while bi_ready was low");

        // raise bi_ready and note the indices in send order
        bi_hold = 0;
        for (int waited = 0; waited < 60 && order.size() < 3; waited++) begin
            @(sampled);
            if (bi_valid && bi_ready) begin
                order.push_back(int'(bi_id[5:0]));
                sent_lines.push_back(bi_addr);
                sent_cycles.push_back(cycle);
                $display("age_order: index %0d line %09h sent on cycle %0d", bi_id[5:0], bi_addr, cycle);
            end
        end

        // check F, then A from entry 8, then B from entry 5
        if (order.size() != 3) begin
            fail($sformatf("%0d back-invalidations within 60 cycles of bi_ready rising, expected 3", order.size()));
        end else begin
            $display("FIGURE age_order_first_index %0d", order[1]);
            $display("FIGURE age_order_second_index %0d", order[2]);
            $display("FIGURE age_order_send_gap_cycles %0d", sent_cycles[2] - sent_cycles[1]);
            if (order[0] != 7 || sent_lines[0] != port_line)
                fail($sformatf("index %0d line %09h sent first, expected F from index 7", order[0], sent_lines[0]));
            if (sent_lines[1] == newer_line)
                fail($sformatf("B = %09h left ahead of A = %09h, though A was allocated first", newer_line, older_line));
            else if (sent_lines[1] != older_line || sent_lines[2] != newer_line)
                fail($sformatf("lines %09h then %09h sent after F, expected A = %09h then B = %09h", sent_lines[1],
                               sent_lines[2], older_line, newer_line));
            if (order[1] != 8 || order[2] != 5)
                fail($sformatf("indices %0d then %0d sent after F, expected 8 then 5", order[1], order[2]));
        end

        // release every acknowledge and drain
        release_acks();
        finish_run();
    endtask

    // Capped class in shared sets

    // Run one seed: fill 32 sets with class 1 to 3 lines, then run the random stream with the
    // given bucket and count the lookups of a 2400-cycle window. A request that another one
    // overtook was parked, and its replay counts as one more lookup.
    task automatic shared_sets_phase(int phase, int seed, logic [31:0] bucket, output real interval);
        int     base;
        int     lookups;
        int     replays;
        int     window_accepts;
        int     class0_before;
        longint window_start;
        longint window_end;

        // keep the sets of the first 16 phases apart
        base = (64 + 128 * (phase % 4) + 32 * (phase / 4)) % 512;
        seed_random(seed);
        stream_sets.delete();
        for (int i = 0; i < 32; i++) stream_sets.push_back((base + i) % 512);
        stream_key_base = 100000 * (phase + 1);
        recent_class0.delete();
        $display("capped_shared_sets: seed %0d, BUCKET0 %08h, sets %0d to %0d", seed, bucket, stream_sets[0],
                 stream_sets[31]);

        // fill the sets with class 1 to 3 lines
        foreach (stream_sets[i]) begin
            for (int t = 0; t < 16; t++)
                send(line_of(stream_sets[i], stream_key_base + t), READ_SHARED, 5'(1 + t % 3 + 4 * (t % 8)));
        end
        wait_idle();
        csr_set(BUCKET0, bucket);

        // run the stream, then count a window
        stream_on = 1;
        cycles(400);
        class0_before = sends_of_class[0].size();
        accept_log.delete();
        replay_log.delete();
        window_start = cycle;
        cycles(2400);
        window_end = cycle;
        stream_on = 0;
        $display("capped_shared_sets: window from cycle %0d to %0d, req_stop %08h at its end", window_start, window_end,
                 req_stop);

        // drain with the bucket open
        csr_set(BUCKET0, 32'h0);
        wait_idle();
        window_accepts = 0;
        foreach (accept_log[i]) window_accepts += int'(accept_log[i] >= window_start && accept_log[i] < window_end);
        replays = 0;
        foreach (replay_log[i]) replays += int'(replay_log[i] >= window_start + 4 && replay_log[i] < window_end + 4);
        lookups = window_accepts + replays;
        interval = real'(window_end - window_start) / real'(lookups);
        $display("capped_shared_sets: seed %0d, %0d requests accepted and %0d replays in %0d cycles, %0d class 0 back-invalidations",
                 seed, window_accepts, replays, window_end - window_start, sends_of_class[0].size() - class0_before);
    endtask

    task automatic run_capped_shared_sets();
        int  seed;
        int  seed_count;
        real interval;
        real worst;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("seeds=%d", seed_count)) seed_count = 4;
        max_cycles = 12000 * (seed_count + 1);
        ack_delay = 6;
        worst = 0.0;
        bring_up();

        // class 0 at its bucket cap, one seed after the other
        for (int i = 0; i < seed_count; i++) begin
            shared_sets_phase(i, seed + i, 32'h0000_01FF, interval);
            $display("FIGURE capped_shared_sets_seed%0d_interval_cycles %0.3f", seed + i, interval);
            if (interval > worst) worst = interval;
            if (interval > 2.01)
                fail($sformatf("seed %0d: %0.3f cycles per lookup with class 0 at its bucket cap", seed + i, interval));
        end
        $display("FIGURE capped_shared_sets_interval_cycles %0.3f", worst);

        // the same workload with the bucket open, as a check of the count
        shared_sets_phase(seed_count, seed, 32'h0, interval);
        $display("FIGURE capped_shared_sets_open_interval_cycles %0.3f", interval);
        if (interval > 2.01) fail($sformatf("%0.3f cycles per lookup with the bucket open", interval));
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
            "held_line_query": run_held_line_query();
            "free_send_token": run_free_send_token();
            "capped_shared_sets": run_capped_shared_sets();
            "waiter_slots": run_waiter_slots();
            "age_order": run_age_order();
            default: known = 0;
        endcase
        if (!known) begin
            $display("BENCH FAIL: unknown test '%s'", test);
            $finish;
        end
    end

endmodule
