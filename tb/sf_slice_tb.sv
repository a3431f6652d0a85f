// Snoop filter slice testbench

`timescale 1ns/1ps

module sf_slice_tb;

    import sf_tb_model_pkg::*;

    localparam int DEPTH = 32;
    localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
    localparam int VECTOR_WORDS = 65536;

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] CLASS_MAP0 = 12'h010;
    localparam logic [11:0] CLASS_MAP1 = 12'h014;
    localparam logic [11:0] QUOTA = 12'h018;
    localparam logic [11:0] BUCKET0 = 12'h020;
    localparam logic [11:0] INJECT = 12'h030;
    localparam logic [11:0] PARITY_ERRORS = 12'h040;
    localparam logic [11:0] PARITY_SET = 12'h044;
    localparam logic [11:0] ACK_DROPS = 12'h048;
    localparam logic [11:0] MON_COUNT0 = 12'h100;
    localparam logic [11:0] MON_HALVINGS = 12'h180;

    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;
    localparam logic [1:0] DECERR = 2'd3;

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
        longint      accept;
        logic        phase;
        logic        parkable;
        logic        displace_seen;
    } request_t;

    typedef struct {
        logic [7:0]  id;
        logic        hit;
        logic [31:0] sharers;
        longint      when;
    } response_t;

    typedef struct {
        logic [6:0] id;
        logic [4:0] core;
        longint     due;
        logic       probe;
    } ack_t;

    typedef struct packed {
        logic [63:0] class_map;
        logic [31:0] quota;
    } config_t;

    typedef enum int {CORE_RESET, CORE_WAKE, CORE_RUN} core_phase_t;

    // Run settings

    string  test;
    real    period_ns;
    logic   bench_ready = 0;
    logic   trace;
    string  vector_file;
    int     flip_response;
    int     skip_ack;
    int     errors;
    logic   stopping;
    int     max_cycles;
    int     min_responses;

    // Scoreboard state

    SliceModel model;
    longint    cycle;
    event      sampled;

    request_t  live [256];
    logic      live_valid [256];
    logic      id_busy [256];
    int        live_order [$];
    int        next_id;
    logic      rsp_hit_of [256];
    logic [31:0] rsp_sharers_of [256];
    longint    rsp_cycle_of [256];
    longint    accept_cycle_of [256];
    logic      accept_phase_of [256];

    request_t  req_queue [$];
    request_t  req_cur;
    logic      req_presenting;
    logic      req_taken;
    response_t rsp_pending [$];

    BiRecord   by_index [64];
    BiRecord   observed [$];
    BiRecord   expected [$];
    BiRecord   line_rec [logic [35:0]];
    longint    line_answered [logic [35:0]];
    logic      gen_known [64];
    logic      gen_last [64];
    longint    class_sends [4][$];
    longint    cap_seen [4];
    longint    full_seen;
    longint    parked_total;
    longint    replays_total;
    logic      global_fifo;

    // lookup whose victim depends on a quota rewrite, settled by its back-invalidation
    logic        fork_active;
    int          fork_set;
    logic [35:0] fork_line [2];
    logic [31:0] fork_sharers [2];
    set_t        fork_state [2];
    logic        fork_inject [2];
    int          fork_class;
    longint      fork_since;
    int          forks_resolved;

    ack_t      ack_queue [$];
    ack_t      ack_cur;
    logic      ack_presenting;
    logic      ack_taken;
    ack_t      stale_acks [$];
    int        exp_drops;
    int        valid_acks;

    config_t   cfg_now;
    config_t   cfg_before;
    longint    change_start;
    longint    change_end;
    logic      change_pending;
    logic [31:0] core_blocked;
    logic [11:0] bucket_shadow [4];

    core_phase_t core_phase;
    longint    core_release_cycle;
    longint    core_run_cycle;
    longint    core_reset_cycle;
    logic      enable_set;
    longint    enable_b_cycle;
    longint    ctl_release_cycle;
    longint    ctl_reset_cycle;
    logic      ctl_in_reset;
    logic      ctl_running;
    logic      ctl_checks_armed;
    logic      ctl_kick;
    logic      last_ctl_phase;

    // counts
    longint    accepted;
    longint    answered;
    longint    bi_total;
    longint    broadcasts;
    longint    bi_seen_count;
    logic [35:0] last_bi_addr;
    logic [31:0] last_bi_sharers;
    logic [6:0]  last_bi_id;
    longint    last_progress;
    logic [15:0] base_ack_drops;
    logic [15:0] base_parity_errors;
    logic [31:0] base_parity_set;

    // traffic and responder settings
    logic      traffic_on;
    int        traffic_rate;
    int        gen_sets [$];
    int        gen_tags;
    int        gen_fresh_pct;
    int        gen_held_pct;
    int        gen_weight [4];
    logic [31:0] gen_cores;
    int        gen_fresh_next;
    int        rsp_ready_pct;
    int        bi_ready_pct;
    logic      rsp_hold;
    logic      bi_hold;
    logic      ack_hold;
    logic [63:0] ack_blocked;
    logic [63:0] ack_once;
    int        send_index [$];
    int        ack_rtt;
    int        ack_jitter;
    int        dup_pct;
    int        garbage_pct;

    // AXI4-Lite master
    logic        wr_start;
    logic [11:0] wr_addr;
    logic [31:0] wr_data;
    logic [3:0]  wr_strb;
    logic        wr_busy;
    logic        wr_done;
    logic        wr_lost;
    logic        wr_aw_sent;
    logic        wr_w_sent;
    logic        wr_aw_xfer;
    logic        wr_w_xfer;
    logic        wr_b_xfer;
    int          wr_aw_wait;
    int          wr_w_wait;
    int          wr_b_wait;
    int          wr_order_force;
    logic [1:0]  wr_resp;
    longint      wr_w_cycle;
    longint      wr_b_cycle;
    longint      wr_first_accept;
    logic        rd_start;
    logic [11:0] rd_addr;
    logic        rd_busy;
    logic        rd_done;
    logic        rd_lost;
    logic        rd_ar_sent;
    logic        rd_ar_xfer;
    logic        rd_r_xfer;
    int          rd_r_wait;
    logic [31:0] rd_data;
    logic [1:0]  rd_resp;
    longint      rd_first_accept;

    // previous sample, for stability checks
    logic        prev_rsp_pending;
    logic [40:0] prev_rsp_payload;
    logic        prev_bi_pending;
    logic [74:0] prev_bi_payload;
    logic [40:0] prev_axi_out;
    logic        prev_axi_valid;
    logic        b_waiting;
    logic        r_waiting;

    // Errors

    // Print the first errors and stop only on a runaway, so that a failing run still reports its figures
    function automatic void fail(string message);
        if (stopping) return;
        errors++;
        if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
        if (errors == 30) $display("further errors are counted but not printed");
        if (errors >= 5000) begin
            $display("%0d errors, stopping", errors);
            $display("BENCH FAIL");
            stopping = 1;
            $finish;
        end
    endfunction

    // Configuration helpers

    function automatic int class_in(config_t settings, int core);
        return int'(settings.class_map[2*core +: 2]);
    endfunction

    function automatic int busy_ids();
        int count;
        count = 0;
        for (int i = 0; i < 256; i++) count += int'(id_busy[i]);
        return count;
    endfunction

    function automatic int alloc_id();
        for (int i = 0; i < 256; i++) begin
            int id;
            id = (next_id + i) % 256;
            if (!id_busy[id]) begin
                next_id = (id + 1) % 256;
                id_busy[id] = 1;
                return id;
            end
        end
        fail("bench ran out of request IDs");
        return 0;
    endfunction

    function automatic logic [35:0] line_of(int set_index, int key);
        logic [26:0] tag;
        tag = 27'(key) * 27'h2F0B3A5 + 27'(set_index) * 27'd977 + 27'h0155555;
        return {tag, 9'(set_index)};
    endfunction

    function automatic int held_count();
        int count;
        count = 0;
        for (int i = 0; i < 64; i++) count += int'(by_index[i] != null);
        return count + expected.size();
    endfunction

    function automatic logic [31:0] word_class_map(int index);
        return cfg_now.class_map[32*index +: 32];
    endfunction

    // Traffic generator

    function automatic int pick_core();
        logic [31:0] allowed;
        int start;
        allowed = gen_cores & ~core_blocked;
        if (allowed == 0) return -1;
        start = $urandom_range(31);
        for (int i = 0; i < 32; i++) begin
            int core;
            core = (start + i) % 32;
            if (allowed[core]) return core;
        end
        return -1;
    endfunction

    function automatic logic [1:0] pick_op();
        int total;
        int draw;
        total = gen_weight[0] + gen_weight[1] + gen_weight[2] + gen_weight[3];
        draw = $urandom_range(total - 1);
        for (int op = 0; op < 4; op++) begin
            if (draw < gen_weight[op]) return 2'(op);
            draw -= gen_weight[op];
        end
        return READ_SHARED;
    endfunction

    function automatic logic gen_request(output request_t request);
        int core;
        int set_index;
        request = '{default: '0};
        core = pick_core();
        if (core < 0 || gen_sets.size() == 0) return 0;
        request.core = 5'(core);
        request.op = pick_op();
        set_index = gen_sets[$urandom_range(gen_sets.size() - 1)];

        // re-request a line that the tracker holds
        if ($urandom_range(999) < gen_held_pct) begin
            int start;
            start = $urandom_range(63);
            for (int i = 0; i < 64; i++) begin
                int index;
                index = (start + i) % 64;
                if (by_index[index] != null) begin
                    request.addr = by_index[index].addr;
                    request.op = READ_SHARED;
                    return 1;
                end
            end
        end

        // pick a line never used before, or one from the set's pool
        if ($urandom_range(99) < gen_fresh_pct) begin
            gen_fresh_next++;
            request.addr = line_of(set_index, 100000 + gen_fresh_next);
            request.op = $urandom_range(1) ? READ_SHARED : READ_UNIQUE;
        end else begin
            request.addr = line_of(set_index, $urandom_range(gen_tags - 1));
        end
        return 1;
    endfunction

    // Directed requests

    function automatic int push_request(logic [35:0] addr, logic [1:0] op, logic [4:0] core);
        request_t request;
        request = '{default: '0};
        request.addr = addr;
        request.op = op;
        request.core = core;
        request.id = 8'(alloc_id());
        accept_cycle_of[request.id] = -1;
        rsp_cycle_of[request.id] = -1;
        req_queue.push_back(request);
        return int'(request.id);
    endfunction

    // Queue a request once the port queue has room, so IDs never run out
    task automatic send(logic [35:0] addr, logic [1:0] op, logic [4:0] core);
        while (req_queue.size() >= 48 || busy_ids() >= 200) @(sampled);
        void'(push_request(addr, op, core));
    endtask

    task automatic wait_response(int id, int limit = 20000);
        int waited;
        waited = 0;
        while (id_busy[id]) begin
            @(sampled);
            waited++;
            if (waited > limit) begin
                fail($sformatf("no response to request %02h", id));
                return;
            end
        end
    endtask

    task automatic cycles(int count);
        repeat (count) @(sampled);
    endtask

    // Acknowledge scheduling

    function automatic void queue_ack(logic [6:0] id, logic [4:0] core, longint due);
        ack_t ack;
        int position;
        ack.id = id;
        ack.core = core;
        ack.due = due;
        ack.probe = 0;
        position = ack_queue.size();
        while (position > 0 && ack_queue[position - 1].due > due) position--;
        ack_queue.insert(position, ack);
    endfunction

    function automatic void schedule_acks(BiRecord record);
        longint due;
        due = cycle + ack_rtt + (ack_jitter > 0 ? $urandom_range(ack_jitter) : 0);
        for (int core = 0; core < 32; core++) begin
            if (record.sharers[core]) begin
                // lose one acknowledge for the scoreboard self-test
                if (bi_total == skip_ack) continue;
                queue_ack(record.id, 5'(core), due);
                if ($urandom_range(99) < dup_pct)
                    queue_ack(record.id, 5'(core), due + 1 + $urandom_range(40));
                due++;
            end
        end
    endfunction

    // Queue acknowledges to every index, both generations, for a core that unsent entries name.
    // Each is dropped at presentation if its entry has been sent by then, so every one that goes
    // out must be dropped by the slice.
    function automatic void queue_probes(logic [4:0] core);
        for (int index = 0; index < 64; index++) begin
            for (int generation = 0; generation < 2; generation++) begin
                ack_t ack;
                ack.id = {1'(generation), 6'(index)};
                ack.core = core;
                ack.due = cycle;
                ack.probe = 1;
                ack_queue.push_back(ack);
            end
        end
    endfunction

    // An acknowledge that the slice must drop, chosen from the bench's view of the tracker
    function automatic logic garbage_ack(output ack_t ack);
        int index;
        int kind;
        ack.due = cycle;
        ack.probe = 0;
        kind = $urandom_range(2);
        index = $urandom_range(63);
        if (bi_valid && bi_id[5:0] == 6'(index)) return 0;
        if (by_index[index] == null) begin
            ack.id = {1'($urandom_range(1)), 6'(index)};
            ack.core = 5'($urandom_range(31));
            return 1;
        end
        if (kind == 0) begin
            ack.id = by_index[index].id ^ 7'h40;
            ack.core = 5'($urandom_range(31));
            return 1;
        end
        for (int core = 0; core < 32; core++) begin
            if (!by_index[index].pending[core]) begin
                ack.id = by_index[index].id;
                ack.core = 5'(core);
                return 1;
            end
        end
        return 0;
    endfunction

    // Back-invalidation bookkeeping

    function automatic void note_class_send(BiRecord record);
        class_sends[record.klass].push_back(record.sent);
    endfunction

    function automatic void expect_bi(logic [35:0] addr, logic [31:0] sharers, int klass);
        BiRecord record;
        int match;
        match = -1;
        for (int i = 0; i < observed.size(); i++) begin
            if (match < 0 && observed[i].addr == addr) match = i;
        end
        if (match >= 0) begin
            record = observed[match];
            observed.delete(match);
            if (record.sharers !== sharers)
                fail($sformatf("bi_sharers %08h for line %09h, expected %08h", record.sharers, addr, sharers));
            record.expected = 1;
            record.klass = klass;
            note_class_send(record);
        end else begin
            record = new();
            record.addr = addr;
            record.sharers = sharers;
            record.klass = klass;
            record.expected = 1;
            record.applied = cycle;
            expected.push_back(record);
        end
        line_rec[addr] = record;
    endfunction

    function automatic void resolve_fork(BiRecord record);
        int choice;
        choice = record.addr == fork_line[0] ? 0 : 1;
        model.sets[fork_set] = fork_state[choice];
        model.inject_arm = fork_inject[choice];
        if (record.sharers !== fork_sharers[choice])
            fail($sformatf("bi_sharers %08h for line %09h, expected %08h", record.sharers, record.addr,
                           fork_sharers[choice]));
        record.expected = 1;
        record.klass = fork_class;
        line_rec[record.addr] = record;
        note_class_send(record);
        fork_active = 0;
        forks_resolved++;
    endfunction

    function automatic void observe_bi(longint when);
        BiRecord record;
        int index;
        int match;
        index = int'(bi_id[5:0]);
        bi_total++;
        bi_seen_count++;
        last_bi_addr = bi_addr;
        last_bi_sharers = bi_sharers;
        last_bi_id = bi_id;
        if (index >= DEPTH) fail($sformatf("bi_id %02h names an index beyond the tracker", bi_id));
        if (by_index[index] != null)
            fail($sformatf("bi_id %02h reuses an index whose entry is not yet freed", bi_id));
        if (gen_known[index] && gen_last[index] == bi_id[6])
            fail($sformatf("bi_id %02h did not flip its generation", bi_id));
        if (bi_sharers == 0) fail($sformatf("back-invalidation of %09h names no sharer", bi_addr));
        gen_known[index] = 1;
        gen_last[index] = bi_id[6];
        send_index.push_back(index);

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
        for (int i = 0; i < expected.size(); i++) begin
            if (match < 0 && expected[i].addr == bi_addr) match = i;
        end
        if (match >= 0) begin
            BiRecord want;
            want = expected[match];
            for (int i = 0; i < match; i++) begin
                if (expected[i].klass == want.klass)
                    fail($sformatf("back-invalidation of %09h overtook %09h of the same class",
                                   bi_addr, expected[i].addr));
                else if (global_fifo)
                    fail($sformatf("back-invalidation of %09h overtook the older %09h with no bucket limit",
                                   bi_addr, expected[i].addr));
            end
            if (want.sharers !== bi_sharers)
                fail($sformatf("bi_sharers %08h for line %09h, expected %08h", bi_sharers, bi_addr, want.sharers));
            expected.delete(match);
            record.expected = 1;
            record.klass = want.klass;
            line_rec[bi_addr] = record;
            note_class_send(record);
        end else if (fork_active && (bi_addr == fork_line[0] || bi_addr == fork_line[1])) begin
            resolve_fork(record);
        end else begin
            observed.push_back(record);
        end
    endfunction

    function automatic void observe_ack(longint when);
        BiRecord record;
        logic valid;
        int index;
        index = int'(ack_id[5:0]);
        record = by_index[index];
        valid = 0;
        if (record != null) valid = record.id[6] == ack_id[6] && record.pending[ack_core];
        if (valid) begin
            record.pending[ack_core] = 0;
            valid_acks++;
            if (record.pending == 0) begin
                record.freed = 1;
                record.freed_at = when + 1;
                by_index[index] = null;
            end
        end else begin
            exp_drops++;
        end
    endfunction

    // Response application, in response order

    function automatic logic parkable(request_t waiting, int position, longint now);
        if (waiting.parkable) return 1;
        if (line_rec.exists(waiting.addr)) begin
            BiRecord record;
            record = line_rec[waiting.addr];
            if (!record.freed || record.freed_at >= waiting.accept) return 1;
        end
        foreach (observed[i]) begin
            if (observed[i].addr == waiting.addr) return 1;
        end
        if (line_answered.exists(waiting.addr) && line_answered[waiting.addr] >= waiting.accept) return 1;
        for (int i = 0; i < position; i++) begin
            if (live[live_order[i]].addr == waiting.addr) return 1;
        end
        if (is_allocating(waiting.op) && waiting.displace_seen) begin
            int klass_now;
            int klass_before;
            if (full_seen >= waiting.accept) return 1;
            klass_now = class_in(cfg_now, waiting.core);
            klass_before = class_in(cfg_before, waiting.core);
            if (cap_seen[klass_now] >= waiting.accept || cap_seen[klass_before] >= waiting.accept) return 1;
        end
        return 0;
    endfunction

    function automatic void check_line_free(request_t request, response_t response);
        BiRecord record;
        if (!line_rec.exists(request.addr)) return;
        record = line_rec[request.addr];
        if (!record.seen)
            fail($sformatf("request %02h to %09h answered before the line's back-invalidation was sent",
                           request.id, request.addr));
        else if (!record.freed)
            fail($sformatf("request %02h to %09h answered while the line's tracker entry is held",
                           request.id, request.addr));
        else if (response.when < record.freed_at + 1)
            fail($sformatf("request %02h to %09h answered on cycle %0d, entry freed on cycle %0d",
                           request.id, request.addr, response.when, record.freed_at));
    endfunction

    function automatic void apply_one(response_t response);
        request_t request;
        result_t result;
        result_t other;
        int position;
        int klass;
        logic [31:0] quota_a;
        logic [31:0] quota_b;
        int victim_a;
        int victim_b;
        int s;

        if (!live_valid[response.id]) begin
            fail($sformatf("response with rsp_id %02h that no outstanding request has", response.id));
            return;
        end
        request = live[response.id];

        // check that every older request still unanswered had a reason to park
        position = -1;
        for (int i = 0; i < live_order.size(); i++) begin
            if (position < 0 && live_order[i] == int'(response.id)) position = i;
        end
        for (int i = 0; i < position; i++) begin
            int id;
            id = live_order[i];
            if (!parkable(live[id], i, response.when))
                fail($sformatf("request %02h (%09h) was overtaken by %02h with no reason to park",
                               id, live[id].addr, response.id));
            if (!live[id].parkable) parked_total++;
            live[id].parkable = 1;
        end
        live_order.delete(position);
        live_valid[response.id] = 0;
        if (request.parkable) replays_total++;

        // pick the control values in force
        if (request.accept > change_end) begin
            klass = class_in(cfg_now, request.core);
            quota_a = cfg_now.quota;
            quota_b = cfg_now.quota;
        end else if (response.when < change_start) begin
            klass = class_in(cfg_before, request.core);
            quota_a = cfg_before.quota;
            quota_b = cfg_before.quota;
        end else begin
            klass = class_in(cfg_now, request.core);
            if (klass != class_in(cfg_before, request.core))
                fail($sformatf("bench let core %0d issue while its class was being rewritten", request.core));
            quota_a = cfg_before.quota;
            quota_b = cfg_now.quota;
        end

        check_line_free(request, response);

        if (is_allocating(request.op)) model.monitor(request.addr, klass);
        s = int'(request.addr[8:0]);
        victim_a = model.victim_for(request.addr, request.op, klass, quota_a);
        victim_b = model.victim_for(request.addr, request.op, klass, quota_b);
        if (victim_a != victim_b) begin
            set_t start_state;
            logic start_inject;
            start_state = model.sets[s];
            start_inject = model.inject_arm;
            result = model.lookup(request.addr, request.op, request.core, klass, victim_a);
            fork_state[0] = model.sets[s];
            fork_inject[0] = model.inject_arm;
            fork_line[0] = result.victim_addr;
            fork_sharers[0] = result.victim_sharers;
            model.sets[s] = start_state;
            model.inject_arm = start_inject;
            other = model.lookup(request.addr, request.op, request.core, klass, victim_b);
            fork_state[1] = model.sets[s];
            fork_inject[1] = model.inject_arm;
            fork_line[1] = other.victim_addr;
            fork_sharers[1] = other.victim_sharers;
            fork_set = s;
            fork_class = klass;
            fork_since = cycle;
            fork_active = 1;
            result.victim_valid = 0;
            for (int i = 0; i < observed.size(); i++) begin
                if (fork_active && (observed[i].addr == fork_line[0] || observed[i].addr == fork_line[1])) begin
                    BiRecord record;
                    record = observed[i];
                    observed.delete(i);
                    resolve_fork(record);
                end
            end
        end else begin
            result = model.lookup(request.addr, request.op, request.core, klass, victim_a);
        end

        if (response.hit !== result.hit || response.sharers !== result.sharers)
            fail($sformatf("request %02h op %0d core %0d line %09h: response hit %0d sharers %08h, expected hit %0d sharers %08h",
                           request.id, request.op, request.core, request.addr, response.hit, response.sharers,
                           result.hit, result.sharers));
        if (result.broadcast) broadcasts++;
        if (result.victim_valid) expect_bi(result.victim_addr, result.victim_sharers, klass);

        line_answered[request.addr] = response.when;
        rsp_hit_of[response.id] = response.hit;
        rsp_sharers_of[response.id] = response.sharers;
        rsp_cycle_of[response.id] = response.when;
        id_busy[response.id] = 0;
        answered++;
    endfunction

    function automatic void apply_responses();
        while (rsp_pending.size() > 0 && !fork_active) begin
            response_t response;
            response = rsp_pending.pop_front();
            apply_one(response);
            note_displacing();
        end
    endfunction

    // Only a read that must displace a valid entry may park on its class or a full tracker. Mark
    // every read that would have to, at any state of the tag array since it was accepted, because
    // the slice looked it up at one of those states.
    function automatic void note_displacing();
        foreach (live_order[i]) begin
            int id;
            id = live_order[i];
            if (!live[id].displace_seen && model.displaces(live[id].addr, live[id].op)) live[id].displace_seen = 1;
        end
    endfunction

    // Resets as the bench sees them

    function automatic void clear_tracker_view();
        for (int i = 0; i < 64; i++) begin
            by_index[i] = null;
            gen_known[i] = 0;
            gen_last[i] = 0;
        end
        observed.delete();
        expected.delete();
        line_rec.delete();
        line_answered.delete();
        for (int k = 0; k < 4; k++) begin
            class_sends[k].delete();
            cap_seen[k] = -1;
        end
        full_seen = -1;
        fork_active = 0;
    endfunction

    function automatic void core_reset_begin();
        stale_acks.delete();
        foreach (ack_queue[i]) stale_acks.push_back(ack_queue[i]);
        if (ack_presenting) stale_acks.push_back(ack_cur);
        ack_queue.delete();
        ack_presenting = 0;
        ack_taken = 0;
        ack_valid = 0;
        req_queue.delete();
        req_presenting = 0;
        req_taken = 0;
        req_valid = 0;
        rsp_pending.delete();
        live_order.delete();
        for (int i = 0; i < 256; i++) begin
            live_valid[i] = 0;
            id_busy[i] = 0;
        end
        clear_tracker_view();
        model.reset_core();
        core_phase = CORE_RESET;
        core_reset_cycle = cycle;
        enable_set = 0;
        prev_rsp_pending = 0;
        prev_bi_pending = 0;
    endfunction

    function automatic void ctl_reset_begin();
        ctl_in_reset = 1;
        ctl_reset_cycle = cycle;
        ctl_running = 0;
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        axi_arvalid = 0;
        axi_rready = 0;
        if (wr_busy) wr_lost = 1;
        if (rd_busy) rd_lost = 1;
        wr_busy = 0;
        rd_busy = 0;
        wr_start = 0;
        rd_start = 0;
        wr_aw_xfer = 0;
        wr_w_xfer = 0;
        wr_b_xfer = 0;
        rd_ar_xfer = 0;
        rd_r_xfer = 0;
        prev_axi_valid = 0;
    endfunction

    // AXI4-Lite master, stepped after each rising edge of ctl_clk

    function automatic void axi_drive();
        if (wr_aw_xfer) begin
            axi_awvalid = 0;
            wr_aw_sent = 1;
            wr_aw_xfer = 0;
        end
        if (wr_w_xfer) begin
            axi_wvalid = 0;
            wr_w_sent = 1;
            wr_w_xfer = 0;
        end
        if (wr_b_xfer) begin
            axi_bready = 0;
            wr_busy = 0;
            wr_done = 1;
            wr_b_xfer = 0;
        end
        if (!wr_busy && wr_start) begin
            int order;
            wr_start = 0;
            wr_busy = 1;
            wr_aw_sent = 0;
            wr_w_sent = 0;
            order = wr_order_force >= 0 ? wr_order_force : $urandom_range(3);
            wr_aw_wait = order == 1 ? 1 + $urandom_range(2) : 0;
            wr_w_wait = order == 2 ? 1 + $urandom_range(2) : 0;
            wr_b_wait = $urandom_range(2);
        end
        if (wr_busy) begin
            if (!wr_aw_sent && !axi_awvalid) begin
                if (wr_aw_wait == 0) begin
                    axi_awvalid = 1;
                    axi_awaddr = wr_addr;
                end else begin
                    wr_aw_wait--;
                end
            end
            if (!wr_w_sent && !axi_wvalid) begin
                if (wr_w_wait == 0) begin
                    axi_wvalid = 1;
                    axi_wdata = wr_data;
                    axi_wstrb = wr_strb;
                end else begin
                    wr_w_wait--;
                end
            end
            if (wr_aw_sent && wr_w_sent && !axi_bready) begin
                if (wr_b_wait == 0) axi_bready = 1;
                else wr_b_wait--;
            end
        end

        if (rd_ar_xfer) begin
            axi_arvalid = 0;
            rd_ar_sent = 1;
            rd_ar_xfer = 0;
        end
        if (rd_r_xfer) begin
            axi_rready = 0;
            rd_busy = 0;
            rd_done = 1;
            rd_r_xfer = 0;
        end
        if (!rd_busy && rd_start) begin
            rd_start = 0;
            rd_busy = 1;
            rd_ar_sent = 0;
            rd_r_wait = $urandom_range(2);
            axi_arvalid = 1;
            axi_araddr = rd_addr;
        end
        if (rd_busy && rd_ar_sent && !axi_rready) begin
            if (rd_r_wait == 0) axi_rready = 1;
            else rd_r_wait--;
        end
    endfunction

    function automatic void axi_sample();
        logic [40:0] outputs;
        outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};

        // check that outputs are low in reset and change only on ctl_clk edges
        if (ctl_in_reset || !ctl_rst_n) begin
            if (ctl_checks_armed && cycle > ctl_reset_cycle + 4 && outputs != 0)
                fail("AXI4-Lite outputs not low while the control domain is in reset");
            prev_axi_valid = 0;
            b_waiting = 0;
            r_waiting = 0;
            return;
        end
        if (prev_axi_valid && !last_ctl_phase && outputs != prev_axi_out)
            fail("AXI4-Lite outputs changed on a clk edge that is not a ctl_clk edge");
        if (prev_axi_valid && last_ctl_phase && b_waiting && (!axi_bvalid || axi_bresp != prev_axi_out[37:36]))
            fail("B response dropped or changed before its transfer");
        if (prev_axi_valid && last_ctl_phase && r_waiting
            && (!axi_rvalid || {axi_rdata, axi_rresp} != prev_axi_out[33:0]))
            fail("R response dropped or changed before its transfer");
        prev_axi_out = outputs;
        prev_axi_valid = 1;
        if (ctl_phase) begin
            b_waiting = axi_bvalid && !axi_bready;
            r_waiting = axi_rvalid && !axi_rready;
        end

        if (axi_bvalid && !(wr_busy && wr_aw_sent && wr_w_sent))
            fail("axi_bvalid with no write whose address and data were both accepted");
        if (axi_rvalid && !(rd_busy && rd_ar_sent))
            fail("axi_rvalid with no read whose address was accepted");
        if (!ctl_phase) return;

        // note transfers on the coming ctl_clk edge
        if (axi_awvalid && axi_awready) begin
            wr_aw_xfer = 1;
            if (wr_first_accept < 0) wr_first_accept = cycle;
        end
        if (axi_wvalid && axi_wready) begin
            wr_w_xfer = 1;
            wr_w_cycle = cycle;
            if (wr_first_accept < 0) wr_first_accept = cycle;
            if (change_pending) change_start = cycle;
            if (wr_addr == CTRL && wr_strb[0] && wr_data[0] && core_phase != CORE_RESET) enable_set = 1;
        end
        if (axi_bvalid && axi_bready) begin
            wr_b_xfer = 1;
            wr_resp = axi_bresp;
            wr_b_cycle = cycle;
            if (change_pending) begin
                change_end = cycle;
                change_pending = 0;
            end
            if (wr_addr == CTRL) enable_b_cycle = cycle;
        end
        if (axi_arvalid && axi_arready) begin
            rd_ar_xfer = 1;
            if (rd_first_accept < 0) rd_first_accept = cycle;
        end
        if (axi_rvalid && axi_rready) begin
            rd_r_xfer = 1;
            rd_data = axi_rdata;
            rd_resp = axi_rresp;
        end
    endfunction

    task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
        int waited;
        while (wr_busy || wr_start) @(sampled);
        wr_addr = addr;
        wr_data = data;
        wr_strb = strb;
        wr_done = 0;
        wr_lost = 0;
        wr_start = 1;
        waited = 0;
        while (!wr_done && !wr_lost) begin
            @(sampled);
            waited++;
            if (waited > 4000) begin
                fail($sformatf("AXI4-Lite write to %03h did not complete", addr));
                resp = 2'b01;
                return;
            end
        end
        resp = wr_lost ? 2'b01 : wr_resp;
    endtask

    task automatic csr_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        int waited;
        while (rd_busy || rd_start) @(sampled);
        rd_addr = addr;
        rd_done = 0;
        rd_lost = 0;
        rd_start = 1;
        waited = 0;
        while (!rd_done && !rd_lost) begin
            @(sampled);
            waited++;
            if (waited > 4000) begin
                fail($sformatf("AXI4-Lite read of %03h did not complete", addr));
                data = '0;
                resp = 2'b01;
                return;
            end
        end
        data = rd_data;
        resp = rd_lost ? 2'b01 : rd_resp;
    endtask

    task automatic csr_expect_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] want);
        logic [1:0] resp;
        csr_write(addr, data, strb, resp);
        if (resp !== want) fail($sformatf("write to %03h gave response %0d, expected %0d", addr, resp, want));
    endtask

    task automatic csr_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, logic [1:0] want_resp);
        logic [31:0] data;
        logic [1:0] resp;
        csr_read(addr, data, resp);
        if (resp !== want_resp || (data & mask) !== (want & mask))
            fail($sformatf("read of %03h gave %08h response %0d, expected %08h (mask %08h) response %0d",
                           addr, data, resp, want, mask, want_resp));
    endtask

    // Wait until no lookup can still straddle the last control change
    task automatic wait_config_settled();
        logic straddling;
        int waited;
        waited = 0;
        do begin
            straddling = fork_active || change_pending;
            foreach (live_order[i]) begin
                if (live[live_order[i]].accept <= change_end) straddling = 1;
            end
            if (straddling) begin
                @(sampled);
                waited++;
                if (waited > 20000) begin
                    fail("lookups did not settle before a control change");
                    return;
                end
            end
        end while (straddling);
    endtask

    // Write a control register, tracking the window in which lookups may use either value
    task automatic config_write(logic [11:0] addr, logic [31:0] data);
        config_t next;
        logic [31:0] affected;
        logic [1:0] resp;
        int waited;
        wait_config_settled();
        next = cfg_now;
        if (addr == CLASS_MAP0) next.class_map[31:0] = data;
        if (addr == CLASS_MAP1) next.class_map[63:32] = data;
        if (addr == QUOTA) next.quota = data & 32'h1F1F1F1F;
        affected = '0;
        for (int core = 0; core < 32; core++) affected[core] = class_in(next, core) != class_in(cfg_now, core);

        // hold back the cores whose class moves until the write has landed
        core_blocked |= affected;
        waited = 0;
        forever begin
            logic busy;
            busy = req_presenting && affected[req_cur.core];
            foreach (live_order[i]) busy |= affected[live[live_order[i]].core];
            foreach (req_queue[i]) busy |= affected[req_queue[i].core];
            if (!busy) break;
            @(sampled);
            if (++waited > 20000) begin
                fail("requests of a remapped core did not drain");
                break;
            end
        end

        cfg_before = cfg_now;
        cfg_now = next;
        change_start = NEVER;
        change_end = NEVER;
        change_pending = 1;
        csr_write(addr, data, 4'hF, resp);
        if (resp !== OKAY) fail($sformatf("write to %03h gave response %0d", addr, resp));
        core_blocked &= ~affected;
    endtask

    task automatic bucket_write(int klass, logic [11:0] value);
        logic [1:0] resp;
        csr_write(BUCKET0 + 12'(4 * klass), {20'h0, value}, 4'hF, resp);
        if (resp !== OKAY) fail($sformatf("write to BUCKET%0d gave response %0d", klass, resp));
        bucket_shadow[klass] = value;
    endtask

    task automatic inject_write(logic arm);
        logic [1:0] resp;
        csr_write(INJECT, {31'h0, arm}, 4'hF, resp);
        if (resp !== OKAY) fail($sformatf("write to INJECT gave response %0d", resp));
        model.inject_arm = arm;
    endtask

    task automatic expect_controls();
        csr_expect(CLASS_MAP0, cfg_now.class_map[31:0], 32'hFFFFFFFF, OKAY);
        csr_expect(CLASS_MAP1, cfg_now.class_map[63:32], 32'hFFFFFFFF, OKAY);
        csr_expect(QUOTA, cfg_now.quota, 32'h1F1F1F1F, OKAY);
        for (int k = 0; k < 4; k++) csr_expect(BUCKET0 + 12'(4 * k), {20'h0, bucket_shadow[k]}, 32'hFFF, OKAY);
        csr_expect(INJECT, {31'h0, model.inject_arm}, 32'h1, OKAY);
    endtask

    task automatic expect_monitor();
        for (int i = 0; i < 32; i++) csr_expect(MON_COUNT0 + 12'(4 * i), model.mon_word(i), 32'hFFFFFFFF, OKAY);
        csr_expect(MON_HALVINGS, model.halving_word(), 32'hFFFFFFFF, OKAY);
    endtask

    task automatic read_baselines();
        logic [31:0] data;
        logic [1:0] resp;
        csr_read(ACK_DROPS, data, resp);
        base_ack_drops = data[15:0];
        csr_read(PARITY_ERRORS, data, resp);
        base_parity_errors = data[15:0];
        csr_read(PARITY_SET, data, resp);
        base_parity_set = data & 32'h800001FF;
        exp_drops = 0;
    endtask

    // Clock, cycle engine and checks

    function automatic void drive();
        // present the next request
        if (req_taken) begin
            req_presenting = 0;
            req_valid = 0;
            req_taken = 0;
        end
        if (!req_presenting && core_phase != CORE_RESET) begin
            request_t next;
            logic have;
            have = 0;
            if (req_queue.size() > 0) begin
                next = req_queue.pop_front();
                have = 1;
            end else if (traffic_on && $urandom_range(99) < traffic_rate) begin
                have = gen_request(next);
                if (have) begin
                    next.id = 8'(alloc_id());
                    accept_cycle_of[next.id] = -1;
                    rsp_cycle_of[next.id] = -1;
                end
            end
            if (have) begin
                req_cur = next;
                req_presenting = 1;
                req_valid = 1;
                req_addr = next.addr;
                req_op = next.op;
                req_core = next.core;
                req_id = next.id;
            end
        end

        // draw the ready signals
        rsp_ready = !rsp_hold && $urandom_range(99) < rsp_ready_pct;
        bi_ready = !bi_hold && $urandom_range(99) < bi_ready_pct;

        // present the next acknowledge
        if (ack_taken) begin
            ack_presenting = 0;
            ack_valid = 0;
            ack_taken = 0;
        end
        if (!ack_presenting && core_phase != CORE_RESET && !ack_hold) begin
            ack_t next;
            logic have;
            int position;
            have = 0;
            position = 0;
            while (!have && position < ack_queue.size() && ack_queue[position].due <= cycle) begin
                if (ack_blocked[ack_queue[position].id[5:0]] && !ack_once[ack_queue[position].id[5:0]]) begin
                    position++;
                end else begin
                    ack_once[ack_queue[position].id[5:0]] = 0;
                    next = ack_queue[position];
                    ack_queue.delete(position);
                    have = 1;
                end
            end
            if (have && next.probe) begin
                int index;
                index = int'(next.id[5:0]);
                if (by_index[index] != null || (bi_valid && int'(bi_id[5:0]) == index)) have = 0;
            end else if (!have && core_phase == CORE_RUN && garbage_pct > 0 && $urandom_range(99) < garbage_pct) begin
                have = garbage_ack(next);
            end
            if (have) begin
                ack_cur = next;
                ack_presenting = 1;
                ack_valid = 1;
                ack_id = next.id;
                ack_core = next.core;
            end
        end

        // step the control port after a ctl_clk edge
        if ((last_ctl_phase && !ctl_in_reset) || ctl_kick) begin
            ctl_kick = 0;
            axi_drive();
        end
    endfunction

    // Note the cycles on which a read may be refused a tracker reservation. Every unanswered read
    // counts as reserving, which covers reads still in the slice's pipeline whatever its depth.
    function automatic void update_reservations();
        int count [4];
        int reads;
        for (int k = 0; k < 4; k++) count[k] = 0;
        reads = 0;
        foreach (expected[i]) count[expected[i].klass]++;
        if (fork_active) begin
            count[fork_class]++;
            reads++;
        end
        foreach (live_order[i]) begin
            request_t request;
            request = live[live_order[i]];
            if (is_allocating(request.op)) begin
                reads++;
                count[class_in(cfg_now, request.core)]++;
                if (class_in(cfg_before, request.core) != class_in(cfg_now, request.core))
                    count[class_in(cfg_before, request.core)]++;
            end
        end
        for (int k = 0; k < 4; k++) begin
            if (count[k] >= 8) cap_seen[k] = cycle;
        end
        if (held_count() + reads >= DEPTH) full_seen = cycle;
    endfunction

    function automatic void sample();
        logic reset_settled;

        // check the core domain in reset and initialization
        reset_settled = core_phase == CORE_RESET && cycle >= core_reset_cycle + 3;
        if (core_phase == CORE_RESET && rst_n && cycle > core_release_cycle) core_phase = CORE_WAKE;
        if (reset_settled || core_phase == CORE_WAKE) begin
            if (req_ready && !(core_phase == CORE_WAKE && ack_ready))
                fail("req_ready high while the core domain is in reset or initialization");
            if (rsp_valid) fail("rsp_valid high while the core domain is in reset or initialization");
            if (req_stop !== 32'h0) fail("req_stop high while the core domain is in reset or initialization");
            if (bi_valid) fail("bi_valid high while the core domain is in reset or initialization");
        end
        if (reset_settled && ack_ready) fail("ack_ready high while rst_n is low");
        if (core_phase == CORE_WAKE && ack_ready) begin
            longint wake;
            wake = cycle - core_release_cycle;
            if (wake < 256 || wake > 268)
                fail($sformatf("ack_ready rose %0d cycles after rst_n, expected two plus 256", wake));
            core_phase = CORE_RUN;
            core_run_cycle = cycle;
            $display("core domain ready %0d cycles after rst_n rose", wake);
        end
        if (core_phase == CORE_RUN) begin
            if (!ack_ready) fail("ack_ready low outside reset and initialization");
            if (req_ready && !enable_set) fail("req_ready high before CTRL.ENABLE was set");
        end

        // check ctl_phase
        if (!ctl_rst_n) begin
            if (ctl_checks_armed && cycle > ctl_reset_cycle + 4 && ctl_phase)
                fail("ctl_phase high while ctl_rst_n is low");
        end else if (ctl_running) begin
            if (ctl_phase == last_ctl_phase) fail("ctl_phase did not alternate");
        end else if (ctl_phase) begin
            ctl_running = 1;
            ctl_in_reset = 0;
            ctl_checks_armed = 1;
        end

        // check that waiting outputs hold
        if (core_phase != CORE_RESET) begin
            if (prev_rsp_pending && (!rsp_valid || {rsp_hit, rsp_sharers, rsp_id} != prev_rsp_payload))
                fail("response changed or dropped before its transfer");
            if (prev_bi_pending && (!bi_valid || {bi_addr, bi_sharers, bi_id} != prev_bi_payload))
                fail("back-invalidation changed or dropped before its transfer");
            prev_rsp_pending = rsp_valid && !rsp_ready;
            prev_rsp_payload = {rsp_hit, rsp_sharers, rsp_id};
            prev_bi_pending = bi_valid && !bi_ready;
            prev_bi_payload = {bi_addr, bi_sharers, bi_id};
        end

        if (core_phase == CORE_RUN) begin
            // note transfers on the coming edge
            if (req_valid && req_ready) begin
                request_t request;
                request = req_cur;
                request.accept = cycle;
                request.phase = ctl_phase;
                request.parkable = 0;
                request.displace_seen = model.displaces(request.addr, request.op);
                live[request.id] = request;
                live_valid[request.id] = 1;
                live_order.push_back(int'(request.id));
                accept_cycle_of[request.id] = cycle;
                accept_phase_of[request.id] = ctl_phase;
                if (trace) $display("%0d: accept %02h op %0d core %0d line %09h", cycle, request.id, request.op,
                                    request.core, request.addr);
                req_taken = 1;
                accepted++;
                last_progress = cycle;
            end

            if (rsp_valid && rsp_ready) begin
                response_t response;
                response.id = rsp_id;
                response.hit = rsp_hit;
                response.sharers = rsp_sharers;
                response.when = cycle;

                // corrupt one observed response for the scoreboard self-test
                if (answered + rsp_pending.size() == flip_response) response.sharers[0] = !response.sharers[0];
                if (trace) $display("%0d: response %02h hit %0d sharers %08h", cycle, rsp_id, rsp_hit, rsp_sharers);
                rsp_pending.push_back(response);
                last_progress = cycle;
            end

            // take the back-invalidation before the acknowledge, so that an index reused too early is caught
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

        apply_responses();
        update_reservations();

        // run the watchdogs
        if (observed.size() > 0 && rsp_pending.size() == 0 && live_order.size() == 0) begin
            if (cycle - observed[0].sent > 2000 && !observed[0].reported) begin
                fail($sformatf("back-invalidation %02h of %09h matches no displaced line", observed[0].id,
                               observed[0].addr));
                observed[0].reported = 1;
            end
        end
        if (expected.size() > 0) begin
            if (cycle - expected[0].applied > 20000 && !expected[0].reported) begin
                fail($sformatf("back-invalidation of %09h not sent within 20000 cycles", expected[0].addr));
                expected[0].reported = 1;
            end
        end
        if (fork_active && cycle - fork_since > 5000)
            fail("no back-invalidation named the victim of a lookup that met a quota rewrite");
        if (cycle > max_cycles) begin
            fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
            $display("BENCH FAIL");
            $finish;
        end
        if ((live_order.size() > 0 || req_presenting) && cycle - last_progress > 20000) begin
            fail("watchdog: no transfer for 20000 cycles with requests outstanding");
            $display("BENCH FAIL");
            $finish;
        end
        if (cycle % 20000 == 0)
            $display("progress: cycle %0d, %0d accepted, %0d answered, %0d back-invalidations, %0d errors",
                     cycle, accepted, answered, bi_total, errors);
    endfunction

    // Run control

    task automatic init_bench();
        model = new();
        cycle = 0;
        max_cycles = 400000;
        min_responses = 0;
        errors = 0;
        stopping = 0;
        next_id = 0;
        for (int i = 0; i < 256; i++) begin
            live_valid[i] = 0;
            id_busy[i] = 0;
            rsp_cycle_of[i] = -1;
            accept_cycle_of[i] = -1;
        end
        clear_tracker_view();
        global_fifo = 1;
        forks_resolved = 0;
        parked_total = 0;
        replays_total = 0;
        req_presenting = 0;
        req_taken = 0;
        ack_presenting = 0;
        ack_taken = 0;
        exp_drops = 0;
        valid_acks = 0;
        cfg_now.class_map = CLASS_MAP_RESET;
        cfg_now.quota = QUOTA_RESET;
        cfg_before = cfg_now;
        change_start = -1;
        change_end = -1;
        change_pending = 0;
        core_blocked = '0;
        for (int k = 0; k < 4; k++) bucket_shadow[k] = '0;
        core_phase = CORE_RESET;
        core_reset_cycle = 2;
        core_release_cycle = NEVER;
        core_run_cycle = NEVER;
        enable_set = 0;
        enable_b_cycle = -1;
        ctl_release_cycle = 0;
        ctl_reset_cycle = 0;
        b_waiting = 0;
        r_waiting = 0;
        wr_order_force = -1;
        ctl_in_reset = 1;
        ctl_running = 0;
        ctl_checks_armed = 0;
        ctl_kick = 0;
        last_ctl_phase = 0;
        accepted = 0;
        answered = 0;
        bi_total = 0;
        broadcasts = 0;
        bi_seen_count = 0;
        last_bi_addr = '0;
        last_bi_sharers = '0;
        last_bi_id = '0;
        last_progress = 0;
        traffic_on = 0;
        traffic_rate = 100;
        gen_tags = 20;
        gen_fresh_pct = 0;
        gen_held_pct = 0;
        gen_weight = '{50, 20, 15, 15};
        gen_cores = '1;
        gen_fresh_next = 0;
        rsp_ready_pct = 100;
        bi_ready_pct = 100;
        rsp_hold = 0;
        bi_hold = 0;
        ack_hold = 0;
        ack_blocked = '0;
        ack_once = '0;
        ack_rtt = 40;
        ack_jitter = 0;
        dup_pct = 0;
        garbage_pct = 0;
        wr_start = 0;
        wr_busy = 0;
        wr_done = 0;
        wr_lost = 0;
        wr_aw_sent = 0;
        wr_w_sent = 0;
        wr_aw_xfer = 0;
        wr_w_xfer = 0;
        wr_b_xfer = 0;
        wr_first_accept = -1;
        rd_start = 0;
        rd_busy = 0;
        rd_done = 0;
        rd_lost = 0;
        rd_ar_sent = 0;
        rd_ar_xfer = 0;
        rd_r_xfer = 0;
        rd_first_accept = -1;
        prev_rsp_pending = 0;
        prev_bi_pending = 0;
        prev_axi_valid = 0;

        clk = 0;
        rst_n = 1;
        ctl_rst_n = 1;
        req_valid = 0;
        req_addr = '0;
        req_op = '0;
        req_core = '0;
        req_id = '0;
        rsp_ready = 0;
        bi_ready = 0;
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

    task automatic release_core();
        rst_n = 1;
        core_release_cycle = cycle;
    endtask

    task automatic wait_core_ready();
        int waited;
        waited = 0;
        while (core_phase != CORE_RUN) begin
            @(sampled);
            if (++waited > 400) begin
                fail("ack_ready never rose after rst_n");
                $display("BENCH FAIL");
                $finish;
            end
        end
    endtask

    task automatic set_enable();
        logic [1:0] resp;
        csr_write(CTRL, 32'h1, 4'hF, resp);
        if (resp !== OKAY) fail($sformatf("write to CTRL gave response %0d", resp));
    endtask

    task automatic bring_up(logic enable);
        cycles(8);
        ctl_rst_n = 1;
        ctl_release_cycle = cycle;
        release_core();
        wait_core_ready();
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'd0, 7'h0, 1'b1}, 32'h007F7F01, OKAY);
        csr_expect(CTRL, 32'h0, 32'h1, OKAY);
        expect_controls();
        read_baselines();
        if (enable) set_enable();
    endtask

    task automatic wait_idle(int limit = 40000);
        int waited;
        waited = 0;
        while (req_queue.size() > 0 || req_presenting || live_order.size() > 0 || rsp_pending.size() > 0
               || fork_active || held_count() > 0 || observed.size() > 0 || ack_queue.size() > 0
               || ack_presenting) begin
            @(sampled);
            if (++waited > limit) begin
                fail($sformatf("slice did not drain: %0d requests, %0d held entries, %0d unexpected back-invalidations",
                               live_order.size(), held_count(), observed.size()));
                foreach (expected[i])
                    $display("  expected back-invalidation of %09h not sent", expected[i].addr);
                return;
            end
        end
    endtask

    task automatic wait_requests_done(int limit = 40000);
        int waited;
        waited = 0;
        while (req_queue.size() > 0 || req_presenting || live_order.size() > 0 || rsp_pending.size() > 0) begin
            @(sampled);
            if (++waited > limit) begin
                fail("requests did not complete");
                return;
            end
        end
    endtask

    task automatic finish_run();
        longint expected_drops;
        longint expected_parity;
        logic [31:0] parity_word;
        traffic_on = 0;
        garbage_pct = 0;
        ack_hold = 0;
        ack_blocked = '0;
        ack_once = '0;
        rsp_hold = 0;
        bi_hold = 0;
        rsp_ready_pct = 100;
        bi_ready_pct = 100;
        wait_idle();
        cycles(4);

        expected_drops = longint'(base_ack_drops) + exp_drops;
        if (expected_drops > 65535) expected_drops = 65535;
        expected_parity = longint'(base_parity_errors) + model.parity_errors;
        if (expected_parity > 65535) expected_parity = 65535;
        parity_word = model.parity_valid ? {1'b1, 22'h0, model.parity_set} : base_parity_set;
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'd0, 7'h0, 1'b1}, 32'h007F7F01, OKAY);
        csr_expect(ACK_DROPS, 32'(expected_drops), 32'hFFFF, OKAY);
        csr_expect(PARITY_ERRORS, 32'(expected_parity), 32'hFFFF, OKAY);
        csr_expect(PARITY_SET, parity_word, 32'h800001FF, OKAY);
        expect_monitor();
        expect_controls();

        $display("summary: %0d accepted, %0d answered, %0d broadcasts, %0d back-invalidations, %0d acknowledges, %0d dropped, %0d quota forks",
                 accepted, answered, broadcasts, bi_total, valid_acks, exp_drops, forks_resolved);
        if (answered < min_responses)
            fail($sformatf("only %0d responses, the run needs at least %0d", answered, min_responses));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Workload measurement helpers

    function automatic void use_sets(int first, int count, int stride);
        gen_sets.delete();
        for (int i = 0; i < count; i++) gen_sets.push_back((first + i * stride) % 512);
    endfunction

    task automatic measure_latency(output int worst, input logic strict);
        int seen [2];
        int samples;
        worst = 0;
        seen = '{0, 0};
        samples = 0;
        while ((seen[0] < 3 || seen[1] < 3) && samples < 40) begin
            int id;
            int latency;
            logic [35:0] addr;
            wait_idle();
            cycles(1 + $urandom_range(3));
            addr = line_of(384 + int'($urandom_range(127)), 1000 + $urandom_range(40));
            id = push_request(addr, 2'($urandom_range(3)), 5'($urandom_range(31)));
            wait_response(id);
            latency = int'(rsp_cycle_of[id] - accept_cycle_of[id]);
            seen[accept_phase_of[id]]++;
            samples++;
            if (latency > worst) worst = latency;
            if (strict && latency != 5)
                fail($sformatf("idle response latency %0d cycles for ctl_phase %0d, expected 5",
                               latency, accept_phase_of[id]));
        end
        if (seen[0] == 0 || seen[1] == 0) fail("latency was not measured for both arrival parities");
        $display("latency: worst %0d cycles over %0d idle requests (%0d and %0d per parity)",
                 worst, samples, seen[0], seen[1]);
    endtask

    // Runs

    task automatic run_workload();
        int latency;
        longint start_cycle;
        longint start_count;
        longint start_parked;
        longint lookups;
        real lookup_interval;
        real bi_interval;
        max_cycles = 80000;
        min_responses = 9000;
        bring_up(1);
        ack_rtt = 200;

        // measure idle latency for both parities before the sets fill
        measure_latency(latency, 0);
        $display("FIGURE rsp_latency_cycles %0d", latency);

        // run sustained lookups, with a victim in about one lookup of ten and a few re-requests of held lines
        $display("workload: sustained lookups");
        use_sets(0, 128, 1);
        gen_tags = 18;
        gen_fresh_pct = 3;
        gen_held_pct = 2;
        gen_weight = '{55, 15, 10, 20};
        traffic_on = 1;
        cycles(5000);
        start_cycle = cycle;
        start_count = accepted;
        start_parked = replays_total;
        cycles(16000);

        // count the replay of a parked request as a lookup, because the slice looks it up again
        lookups = accepted - start_count + replays_total - start_parked;
        lookup_interval = real'(cycle - start_cycle) / real'(lookups);
        $display("workload: %0d requests accepted and %0d parked requests replayed in %0d cycles, %0.3f cycles per accepted request",
                 accepted - start_count, replays_total - start_parked, cycle - start_cycle,
                 real'(cycle - start_cycle) / real'(accepted - start_count));
        $display("FIGURE lookup_interval_cycles %0.3f", lookup_interval);

        // make every lookup displace a line, so that the tracker sets the pace
        $display("workload: tracker-bound back-invalidations");
        gen_held_pct = 0;
        gen_fresh_pct = 100;
        begin
            int waited;
            waited = 0;
            while (held_count() < DEPTH - 2 && waited < 6000) begin
                @(sampled);
                waited++;
            end
            if (held_count() < DEPTH - 2) fail("tracker never filled under allocating traffic");
        end
        cycles(400);
        start_cycle = cycle;
        start_count = bi_total;
        cycles(8000);
        bi_interval = real'(cycle - start_cycle) / real'(bi_total - start_count);
        $display("workload: %0d back-invalidations in %0d cycles", bi_total - start_count, cycle - start_cycle);
        $display("FIGURE bi_interval_cycles %0.3f", bi_interval);
        traffic_on = 0;
        finish_run();
    endtask

    task automatic run_vectors();
        logic [63:0] words [VECTOR_WORDS];
        int records;
        int requests;
        for (int i = 0; i < VECTOR_WORDS; i++) words[i] = '0;
        $readmemh(vector_file, words);
        max_cycles = 200000;
        min_responses = 2000;
        bring_up(0);
        ack_rtt = 3;
        records = 0;
        requests = 0;
        for (int r = 0; r < VECTOR_WORDS / 10; r++) begin
            logic [63:0] field [10];
            for (int f = 0; f < 10; f++) field[f] = words[10 * r + f];
            if (field[0] == 0) break;
            records++;
            case (field[0])
                1: begin
                    int id;
                    longint bi_before;
                    request_t request;
                    request = '{default: '0};
                    request.addr = field[1][35:0];
                    request.op = field[2][1:0];
                    request.core = field[3][4:0];
                    request.id = field[4][7:0];
                    if (id_busy[request.id]) fail($sformatf("vector %0d reuses a busy ID", r));
                    id_busy[request.id] = 1;
                    bi_before = bi_seen_count;
                    req_queue.push_back(request);
                    id = int'(request.id);
                    wait_response(id, 2000);
                    if (rsp_hit_of[id] !== field[5][0] || rsp_sharers_of[id] !== field[6][31:0])
                        fail($sformatf("vector %0d: line %09h op %0d core %0d gave hit %0d sharers %08h, model has hit %0d sharers %08h",
                                       r, request.addr, request.op, request.core, rsp_hit_of[id], rsp_sharers_of[id],
                                       field[5][0], field[6][31:0]));
                    if (field[7] != 0) begin
                        int waited;
                        waited = 0;
                        while (bi_seen_count == bi_before && waited < 500) begin
                            @(sampled);
                            waited++;
                        end
                        if (bi_seen_count == bi_before)
                            fail($sformatf("vector %0d: no back-invalidation of %09h", r, field[8][35:0]));
                        else if (last_bi_addr !== field[8][35:0] || last_bi_sharers !== field[9][31:0])
                            fail($sformatf("vector %0d: back-invalidation of %09h sharers %08h, model has %09h sharers %08h",
                                           r, last_bi_addr, last_bi_sharers, field[8][35:0], field[9][31:0]));
                        wait_idle(2000);
                    end else begin
                        cycles(4);
                        if (bi_seen_count != bi_before)
                            fail($sformatf("vector %0d: back-invalidation of %09h that the model does not have",
                                           r, last_bi_addr));
                    end
                    requests++;
                end
                2: begin
                    logic [1:0] resp;
                    csr_write(field[1][11:0], field[2][31:0], field[3][3:0], resp);
                    if (resp !== field[4][1:0])
                        fail($sformatf("vector %0d: write to %03h gave response %0d, model has %0d",
                                       r, field[1][11:0], resp, field[4][1:0]));
                    if (field[1][11:0] == CLASS_MAP0 && resp == OKAY) cfg_now.class_map[31:0] = field[2][31:0];
                    if (field[1][11:0] == CLASS_MAP1 && resp == OKAY) begin
                        for (int b = 0; b < 4; b++) begin
                            if (field[3][b]) cfg_now.class_map[32 + 8*b +: 8] = field[2][8*b +: 8];
                        end
                    end
                    if (field[1][11:0] == QUOTA && resp == OKAY) begin
                        for (int b = 0; b < 4; b++) begin
                            if (field[3][b]) cfg_now.quota[8*b +: 8] = field[2][8*b +: 8] & 8'h1F;
                        end
                    end
                    if (field[1][11:0] == INJECT && resp == OKAY && field[3][0]) model.inject_arm = field[2][0];
                    if (field[1][11:0] >= BUCKET0 && field[1][11:0] < BUCKET0 + 16 && resp == OKAY) begin
                        int k;
                        k = int'((field[1][11:0] - BUCKET0) / 4);
                        if (field[3][0]) bucket_shadow[k][7:0] = field[2][7:0];
                        if (field[3][1]) bucket_shadow[k][11:8] = field[2][11:8];
                    end
                    cfg_before = cfg_now;
                end
                3: begin
                    logic [31:0] data;
                    logic [1:0] resp;
                    csr_read(field[1][11:0], data, resp);
                    if (resp !== field[4][1:0] || (data & field[3][31:0]) !== field[2][31:0])
                        fail($sformatf("vector %0d: read of %03h gave %08h response %0d, model has %08h (mask %08h) response %0d",
                                       r, field[1][11:0], data, resp, field[2][31:0], field[3][31:0], field[4][1:0]));
                end
                4: begin
                    queue_ack(last_bi_id ^ {field[2][0], 6'h0}, field[1][4:0], cycle);
                    cycles(3);
                end
                default: fail($sformatf("vector %0d has unknown kind %0d", r, field[0]));
            endcase
        end
        $display("vectors: %0d records, %0d requests", records, requests);
        if (requests < 2000) fail("vector file holds too few requests");
        finish_run();
    endtask

    task automatic run_core_reset();
        int id;
        int stale;
        logic [35:0] old_line;
        max_cycles = 60000;
        min_responses = 1800;
        bring_up(1);
        config_write(QUOTA, 32'h03050602);
        config_write(CLASS_MAP1, 32'h1B1B1B1B);
        bucket_write(2, 12'h300);

        // give the cores lines to hold, and break the parity of set 70
        ack_rtt = 120;
        use_sets(64, 16, 1);
        gen_tags = 24;
        gen_held_pct = 5;
        traffic_on = 1;
        cycles(1500);
        traffic_on = 0;
        wait_requests_done();
        inject_write(1);
        old_line = line_of(70, 3);
        id = push_request(old_line, READ_SHARED, 5'd9);
        wait_response(id);
        id = push_request(old_line, QUERY, 5'd10);
        wait_response(id);
        if (rsp_sharers_of[id] !== ~32'h400) fail("injected parity error did not turn set 70 into a broadcast");
        traffic_on = 1;
        cycles(600 + $urandom_range(40));

        // assert rst_n alone, away from any clock edge
        $display("core reset: rst_n asserted with %0d requests and %0d tracker entries outstanding",
                 live_order.size(), held_count());
        #(period_ns * 0.55);
        rst_n = 0;
        traffic_on = 0;
        core_reset_begin();
        stale = stale_acks.size();
        cycles(40);

        // check that core registers refuse access and control registers keep working
        csr_expect(CTRL, 32'h0, 32'hFFFFFFFF, SLVERR);
        csr_expect_write(CTRL, 32'h1, 4'hF, SLVERR);
        csr_expect(STATUS, 32'h0, 32'hFFFFFFFF, SLVERR);
        csr_expect(MON_COUNT0, 32'h0, 32'hFFFFFFFF, SLVERR);
        csr_expect(QUOTA, 32'h03050602, 32'h1F1F1F1F, OKAY);
        cycles(10);
        #(period_ns * 0.3);
        release_core();

        // read registers during the walk while stale acknowledges wait
        cycles(100);
        csr_expect(STATUS, 32'h00200000, 32'h007F7F01, OKAY);
        read_baselines();
        foreach (stale_acks[i]) queue_ack(stale_acks[i].id, stale_acks[i].core, cycle);
        if (stale == 0) begin
            queue_ack(7'h05, 5'd3, cycle);
            queue_ack(7'h45, 5'd4, cycle);
            stale = 2;
        end
        wait_core_ready();
        cycles(stale + 20);
        csr_expect(ACK_DROPS, 32'(base_ack_drops) + 32'(stale), 32'hFFFF, OKAY);
        csr_expect(CTRL, 32'h0, 32'h1, OKAY);
        expect_monitor();
        expect_controls();
        $display("core reset: %0d stale acknowledges dropped", stale);

        // hold a request on the closed port, expecting it to go in on the first cycle after ENABLE
        id = push_request(old_line, READ_SHARED, 5'd20);
        cycles(30);
        if (accept_cycle_of[id] >= 0) fail("request accepted before CTRL.ENABLE was set");
        set_enable();
        wait_response(id);
        if (accept_cycle_of[id] > enable_b_cycle + 4)
            fail($sformatf("first request accepted %0d cycles after the ENABLE write completed",
                           accept_cycle_of[id] - enable_b_cycle));
        $display("core reset: first request accepted %0d cycles after the ENABLE write response",
                 accept_cycle_of[id] - enable_b_cycle);
        if (rsp_hit_of[id] !== 0) fail("line held before the core reset still hits");
        id = push_request(line_of(70, 3), QUERY, 5'd1);
        wait_response(id);

        // resume traffic
        traffic_on = 1;
        cycles(2500);

        // reset the core again and set ENABLE during the walk, so that the port opens as the walk ends
        traffic_on = 0;
        wait_idle();
        $display("core reset: ENABLE written during the initialization walk");
        #(period_ns * 0.55);
        rst_n = 0;
        core_reset_begin();
        cycles(5);
        #(period_ns * 0.3);
        release_core();
        cycles(20);
        csr_expect_write(CTRL, 32'h1, 4'hF, OKAY);
        id = push_request(line_of(71, 5), READ_SHARED, 5'd3);
        wait_core_ready();
        read_baselines();
        wait_response(id);
        if (accept_cycle_of[id] > core_run_cycle + 2)
            fail($sformatf("first request accepted %0d cycles after the walk ended", accept_cycle_of[id] - core_run_cycle));
        $display("core reset: first request accepted %0d cycles after the walk ended", accept_cycle_of[id] - core_run_cycle);
        traffic_on = 1;
        cycles(500);
        finish_run();
    endtask

    task automatic run_ctl_reset();
        logic [1:0] resp;
        logic [31:0] data;
        logic [31:0] moved;
        max_cycles = 60000;
        min_responses = 2000;
        bring_up(1);
        config_write(QUOTA, 32'h02060305);
        config_write(CLASS_MAP0, 32'hE4E4E41B);
        bucket_write(1, 12'h200);
        bucket_write(3, 12'h400);
        ack_rtt = 60;
        use_sets(200, 24, 3);
        gen_tags = 22;
        gen_held_pct = 3;
        traffic_on = 1;
        cycles(1500);

        // assert ctl_rst_n alone with transfers in flight
        rd_addr = QUOTA;
        rd_done = 0;
        rd_lost = 0;
        rd_start = 1;
        wr_addr = BUCKET0 + 12'h8;
        wr_data = 32'h0000_0F00;
        wr_strb = 4'hF;
        wr_done = 0;
        wr_lost = 0;
        wr_start = 1;
        cycles(2 + $urandom_range(3));
        #(period_ns * 0.55);
        ctl_rst_n = 0;
        ctl_reset_begin();
        $display("control reset: asserted with a write %s and a read %s, core traffic continues",
                 wr_lost ? "in progress" : "done", rd_lost ? "in progress" : "done");

        // keep traffic going on the old control values, and stop remapped cores before the release
        cycles(150);
        moved = 32'h0000000F;
        core_blocked = moved;
        cycles(150);
        while (req_presenting && moved[req_cur.core]) @(sampled);
        wait_config_settled();
        begin
            logic busy;
            do begin
                busy = 0;
                foreach (live_order[i]) busy |= moved[live[live_order[i]].core];
                if (busy) @(sampled);
            end while (busy);
        end
        #(period_ns * 0.3);
        ctl_rst_n = 1;
        ctl_release_cycle = cycle;
        cfg_before = cfg_now;
        cfg_now.class_map = CLASS_MAP_RESET;
        cfg_now.quota = QUOTA_RESET;
        change_start = cycle;
        change_end = cycle + 24;
        for (int k = 0; k < 4; k++) bucket_shadow[k] = '0;
        model.inject_arm = 0;

        // start a write and a read on the first cycle after the release
        wr_first_accept = -1;
        rd_first_accept = -1;
        rd_addr = CLASS_MAP0;
        rd_done = 0;
        rd_lost = 0;
        rd_start = 1;
        wr_addr = BUCKET0 + 12'h4;
        wr_data = 32'h0000_0500;
        wr_strb = 4'hF;
        wr_done = 0;
        wr_lost = 0;
        wr_start = 1;
        wr_order_force = 0;
        ctl_kick = 1;
        fork
            begin
                int waited;
                waited = 0;
                while (!wr_done && waited < 400) begin
                    @(sampled);
                    waited++;
                end
                if (!wr_done || wr_resp !== OKAY) fail("write on the first cycle after ctl_rst_n did not complete with OKAY");
            end
            begin
                int waited;
                waited = 0;
                while (!rd_done && waited < 400) begin
                    @(sampled);
                    waited++;
                end
                if (!rd_done || rd_resp !== OKAY || rd_data !== 32'hE4E4E4E4)
                    fail($sformatf("read on the first cycle after ctl_rst_n gave %08h response %0d", rd_data, rd_resp));
            end
        join
        $display("control reset: first write accepted %0d cycles and first read %0d cycles after the release",
                 wr_first_accept - ctl_release_cycle, rd_first_accept - ctl_release_cycle);
        if (wr_first_accept - ctl_release_cycle < 3 || rd_first_accept - ctl_release_cycle < 3)
            fail("AXI4-Lite transfer accepted before the control registers took their reset values");
        wr_order_force = -1;
        bucket_shadow[1] = 12'h500;
        expect_controls();
        csr_expect(STATUS, 32'h00200001, 32'h007F0001, OKAY);

        cycles(40);
        core_blocked = '0;
        cycles(2000);
        config_write(QUOTA, 32'h03030307);
        cycles(1000);
        finish_run();
    endtask

    task automatic fill_tracker(int sets_first, int count);
        // fill two sets, then displace count lines while acknowledges are held
        ack_hold = 1;
        for (int s = 0; s < 2; s++) begin
            for (int t = 0; t < 16; t++) void'(push_request(line_of(sets_first + s, t), READ_SHARED, 5'(t)));
        end
        for (int i = 0; i < count; i++)
            void'(push_request(line_of(sets_first + i % 2, 100 + i), READ_UNIQUE, 5'(i % 32)));
        wait_requests_done();
        begin
            int waited;
            waited = 0;
            while ((expected.size() > 0 || observed.size() > 0) && waited < 2000) begin
                @(sampled);
                waited++;
            end
        end
    endtask

    task automatic wait_sends(int count, int limit = 2000);
        int waited;
        waited = 0;
        while (send_index.size() < count && waited < limit) begin
            @(sampled);
            waited++;
        end
        if (send_index.size() < count)
            fail($sformatf("%0d of %0d back-invalidations sent", send_index.size(), count));
    endtask

    task automatic wait_freed(int index, int limit = 2000);
        int waited;
        waited = 0;
        while (by_index[index] != null && waited < limit) begin
            @(sampled);
            waited++;
        end
        if (by_index[index] != null) fail($sformatf("tracker entry %0d not freed", index));
    endtask

    task automatic wait_acks_out(int limit = 2000);
        int waited;
        waited = 0;
        while ((ack_queue.size() > 0 || ack_presenting) && waited < limit) begin
            @(sampled);
            waited++;
        end
        if (ack_queue.size() > 0) fail("acknowledges not taken");
    endtask

    function automatic int unsent_of(int klass);
        int count;
        count = 0;
        foreach (expected[i]) count += int'(expected[i].klass == klass);
        return count;
    endfunction

    // Allocate one entry of a class in a set that another class filled
    task automatic allocate_unsent(int set_index, int key, int klass);
        int id;
        id = push_request(line_of(set_index, key), READ_UNIQUE, 5'(klass + 4 * (1 + key % 7)));
        wait_response(id);
    endtask

    // Fill the tracker with unsent entries twice, the second time in the reverse of the first
    // pass's index order, and check that both release oldest first. Freeing one entry at a time
    // before each allocation of the second pass leaves the slice a single index to choose.
    task automatic release_order();
        int order [$];
        int reversed [$];
        $display("tracker full: release order");
        for (int s = 0; s < 16; s++) begin
            for (int t = 0; t < 16; t++) send(line_of(340 + s, t), READ_SHARED, 5'd0);
        end
        wait_idle();

        // fill every entry with bi_ready low, four allocations of different classes per set
        bi_hold = 1;
        for (int i = 0; i < DEPTH; i++)
            void'(push_request(line_of(340 + i / 4, 500 + i), READ_SHARED, 5'(i % 4 + 4 * (1 + i % 7))));
        wait_requests_done();
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'(DEPTH), 7'h0, 1'b1}, 32'h007F7F01, OKAY);

        // acknowledge every index for core 0 while no entry is sent
        queue_probes(5'd0);
        wait_acks_out();
        cycles(4);
        csr_expect(ACK_DROPS, 32'(base_ack_drops) + 32'(exp_drops), 32'hFFFF, OKAY);
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'(DEPTH), 7'h0, 1'b1}, 32'h007F7F01, OKAY);
        $display("tracker full: %0d acknowledges to unsent entries dropped", exp_drops);

        // release the first pass and hold its acknowledges
        ack_blocked = '1;
        send_index.delete();
        bi_hold = 0;
        wait_sends(DEPTH);
        order = send_index;

        // free the entries one at a time from the youngest, refilling each before the next
        bi_hold = 1;
        send_index.delete();
        for (int i = DEPTH - 1; i >= 0; i--) begin
            int index;
            index = order[i];
            reversed.push_back(index);
            ack_blocked[index] = 0;
            wait_freed(index);
            allocate_unsent(348 + (DEPTH - 1 - i) / 4, 600 + i, (DEPTH - 1 - i) % 4);
        end
        ack_blocked = '0;
        bi_hold = 0;
        wait_idle();
        if (send_index != reversed) begin
            fail("second pass did not release in the order of its allocations");
            foreach (send_index[i]) $display("  sent %0d, allocated %0d", send_index[i], reversed[i]);
        end
    endtask

    // Free one entry of a full tracker while a read parked on that entry's line and a new read
    // arrive, stepping the new read across the free. One of them takes the entry, and the other
    // parks on the full tracker and must take effect soon after a second entry is freed.
    task automatic race_for_entry();
        $display("tracker full: a parked read and a new read racing for one entry");
        for (int s = 0; s < 16; s++) begin
            for (int t = 0; t < 16; t++) send(line_of(356 + s, t), READ_SHARED, 5'd0);
        end
        wait_idle();
        ack_blocked = '1;
        send_index.delete();
        for (int i = 0; i < DEPTH; i++)
            void'(push_request(line_of(356 + i / 4, 500 + i), READ_SHARED, 5'(i % 4 + 4 * (1 + i % 7))));
        wait_requests_done();
        wait_sends(DEPTH);
        for (int step = 0; step < 9; step++) begin
            int held [$];
            int first;
            int second;
            int parked;
            int arriving;
            for (int i = 0; i < 64; i++) begin
                if (by_index[i] != null) held.push_back(i);
            end
            if (held.size() != DEPTH) fail($sformatf("%0d tracker entries held, expected %0d", held.size(), DEPTH));
            first = held[(5 * step) % held.size()];
            second = held[(5 * step + 3) % held.size()];
            parked = push_request(by_index[first].addr, READ_SHARED, 5'(1 + 4 * (step % 8)));
            cycles(20);
            if (!id_busy[parked]) fail("read of a held line answered");
            if (step < 4) begin
                arriving = push_request(line_of(364 + step % 8, 700 + step), READ_UNIQUE, 5'(2 + 4 * (step % 8)));
                cycles(4 - step);
                ack_once[first] = 1;
            end else begin
                ack_once[first] = 1;
                cycles(step - 4);
                arriving = push_request(line_of(364 + step % 8, 700 + step), READ_UNIQUE, 5'(2 + 4 * (step % 8)));
            end
            cycles(60);
            if (id_busy[parked] == id_busy[arriving])
                fail("one freed entry did not let exactly one of two reads take effect");
            else if (id_busy[parked])
                $display("tracker full: new read queued at offset %0d from the acknowledge took the entry", step - 4);
            else
                $display("tracker full: parked read took the entry, new read queued at offset %0d", step - 4);
            ack_once[second] = 1;
            wait_response(parked, 100);
            wait_response(arriving, 100);
            while (expected.size() > 0 && cycle - last_progress < 200) @(sampled);
        end
        ack_blocked = '0;
        wait_idle();
    endtask

    task automatic run_tracker_full();
        int ids [$];
        max_cycles = 60000;
        min_responses = 800;
        bring_up(1);
        ack_rtt = 30;

        // hold responses with the tracker one entry short of full, then send displacing misses back to back
        fill_tracker(300, DEPTH - 1);
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'(DEPTH - 1), 7'h0, 1'b1}, 32'h007F7F01, OKAY);
        $display("tracker full: %0d entries held, responses stopped", held_count());
        rsp_hold = 1;
        ids.push_back(push_request(line_of(300, 200), READ_SHARED, 5'd1));
        ids.push_back(push_request(line_of(301, 201), READ_SHARED, 5'd2));
        ids.push_back(push_request(line_of(300, 202), READ_UNIQUE, 5'd3));
        ids.push_back(push_request(line_of(40, 1), READ_SHARED, 5'd4));
        ids.push_back(push_request(line_of(41, 1), QUERY, 5'd5));
        ids.push_back(push_request(line_of(42, 1), READ_SHARED, 5'd6));
        cycles(300);
        csr_expect(STATUS, {9'h0, 7'(DEPTH), 1'b0, 7'(DEPTH), 7'h0, 1'b1}, 32'h007F7F01, OKAY);
        if (bi_seen_count == 0) fail("no back-invalidation seen");
        rsp_hold = 0;
        cycles(200);
        $display("tracker full: %0d of %0d requests answered before acknowledges resume", 6 - busy_ids(), 6);
        if (id_busy[ids[4]]) fail("query held back by a full tracker");
        if (id_busy[ids[3]] || id_busy[ids[5]])
            fail("read that fills an invalid way held back by a full tracker");
        if (!id_busy[ids[0]] && !id_busy[ids[1]] && !id_busy[ids[2]])
            fail("three displacing reads answered with one tracker entry free");
        ack_hold = 0;
        foreach (ids[i]) wait_response(ids[i]);
        wait_idle();

        // repeat with rsp_ready toggling
        fill_tracker(310, DEPTH - 2);
        rsp_ready_pct = 30;
        for (int i = 0; i < 12; i++) void'(push_request(line_of(310 + i % 2, 300 + i), READ_SHARED, 5'(i)));
        cycles(200);
        ack_hold = 0;
        wait_idle();

        release_order();
        race_for_entry();

        // run random traffic with the tracker near its limit
        ack_rtt = 250;
        rsp_ready_pct = 60;
        use_sets(320, 8, 1);
        gen_tags = 40;
        gen_fresh_pct = 20;
        traffic_on = 1;
        cycles(4000);
        finish_run();
    endtask

    task automatic run_acks();
        max_cycles = 60000;
        min_responses = 2500;
        bring_up(1);
        ack_rtt = 25;
        ack_jitter = 30;
        dup_pct = 30;
        garbage_pct = 8;
        use_sets(8, 6, 64);
        gen_tags = 26;
        gen_held_pct = 30;
        gen_weight = '{70, 5, 10, 15};
        traffic_rate = 70;
        traffic_on = 1;
        cycles(8000);
        $display("acknowledges: %0d valid, %0d to drop so far", valid_acks, exp_drops);
        finish_run();
    endtask

    // A window may hold the bucket's depth, one refill already running and one send per interval.
    // The timer phase is not specified, hence the extra refill.
    function automatic void check_bucket(int klass, int interval, int depth);
        int sends;
        sends = class_sends[klass].size();
        class_sends[klass].sort();
        for (int i = 0; i < sends; i++) begin
            for (int j = i + 1; j < sends; j++) begin
                longint span;
                span = class_sends[klass][j] - class_sends[klass][i];
                if (j - i + 1 > depth + 1 + int'(span / interval))
                    fail($sformatf("class %0d sent %0d back-invalidations in %0d cycles at interval %0d depth %0d",
                                   klass, j - i + 1, span, interval, depth));
            end
            if (i > 0 && class_sends[klass][i] - class_sends[klass][i - 1] > interval + 40)
                fail($sformatf("class %0d waited %0d cycles with entries unsent at interval %0d", klass,
                               class_sends[klass][i] - class_sends[klass][i - 1], interval));
        end
    endfunction

    // Displace a line by class 1, hold the acknowledge of its entry, and return the entry's index
    task automatic hold_line(logic [35:0] victim, logic [35:0] incoming, output int index);
        logic [63:0] blocked;
        int waited;
        blocked = ack_blocked;
        ack_blocked = '1;
        void'(push_request(incoming, READ_SHARED, 5'd1));
        waited = 0;
        while (!(line_rec.exists(victim) && line_rec[victim].seen) && waited < 500) begin
            @(sampled);
            waited++;
        end
        index = 0;
        if (!(line_rec.exists(victim) && line_rec[victim].seen))
            fail($sformatf("no back-invalidation of %09h", victim));
        else
            index = int'(line_rec[victim].id[5:0]);
        ack_blocked = blocked | (64'(1) << index);
    endtask

    task automatic wait_class_send(int klass, output longint when);
        int sends;
        int waited;
        sends = class_sends[klass].size();
        waited = 0;
        while (class_sends[klass].size() == sends && waited < 600) begin
            @(sampled);
            waited++;
        end
        when = cycle;
        if (class_sends[klass].size() == sends) fail($sformatf("class %0d sent nothing for 600 cycles", klass));
    endtask

    // With class 3 at eight unsent entries, a hit is answered at once and a read that must displace
    // waits for its class to send. Then park a class 3 read on a held line and replay it onto its
    // class, with the line freed a few cycles before the class sends, stepped over the replay, and
    // the read must take effect soon after.
    task automatic repark_on_class();
        longint sent;
        int held;
        int reader;
        int follower;
        int stray;
        $display("throttle: reads parked on their class and on held lines in turn");
        stray = garbage_pct;
        garbage_pct = 0;
        for (int s = 0; s < 24; s++) begin
            for (int t = 0; t < 16; t++) send(line_of(430 + s, t), READ_SHARED, 5'd2);
        end
        wait_idle();
        bucket_write(3, 12'h0FF);
        fill_class_3(430, 800);

        // class only: a read parked on its class cannot meet a held line of its own, because its
        // line is absent and a younger request to the line parks behind it
        for (int step = 0; step < 8; step++) begin
            int hitter;
            hitter = push_request(line_of(434 + step, 8), READ_SHARED, 5'(3 + 4 * step));
            reader = push_request(line_of(434 + step, 600), READ_SHARED, 5'(3 + 4 * step));
            cycles(20);
            if (id_busy[hitter]) fail("hit held back while its class had eight unsent entries");
            if (!id_busy[reader]) fail("read answered while its class had eight unsent entries");
            wait_class_send(3, sent);
            cycles(step);
            wait_response(reader, 100);
            if (!id_busy[reader] && rsp_cycle_of[reader] <= sent)
                fail("read answered before its class sent");
            if (unsent_of(3) != 8) fail($sformatf("class 3 holds %0d unsent entries, expected 8", unsent_of(3)));
        end

        // line first: the line is freed a few cycles before the class sends
        for (int step = 0; step < 8; step++) begin
            logic [35:0] line;
            line = line_of(442 + step, 0);
            wait_class_send(3, sent);
            hold_line(line, line_of(442 + step, 700), held);
            reader = push_request(line, READ_SHARED, 5'(3 + 4 * step));
            follower = push_request(line, QUERY, 5'(6 + 4 * step));
            // top the class up to its cap, since it may have sent without a token for a waiting request
            for (int extra = 0; extra < 3 && unsent_of(3) < 8; extra++)
                allocate_unsent(450 + step / 4, 900 + 16 * step + extra, 3);
            if (unsent_of(3) != 8) fail($sformatf("class 3 holds %0d unsent entries, expected 8", unsent_of(3)));
            while (cycle < sent + 255 - 8 + step) @(sampled);
            if (!id_busy[reader] || !id_busy[follower]) fail("request to a held line answered");
            ack_blocked = '0;
            wait_response(reader, 400);
            wait_response(follower, 100);
            if (!id_busy[reader] && rsp_cycle_of[reader] <= send_after(3, sent))
                fail("read answered while its class had eight unsent entries");
        end
        bucket_write(3, 12'h000);
        wait_idle();
        garbage_pct = stray;
    endtask

    function automatic longint send_after(int klass, longint when);
        foreach (class_sends[klass][i]) begin
            if (class_sends[klass][i] > when) return class_sends[klass][i];
        end
        return NEVER;
    endfunction

    // Bring class 3 to eight unsent entries, the last allocation just after one of its sends
    task automatic fill_class_3(int first_set, int first_key);
        int key;
        int sends;
        int waited;
        key = 0;
        while (unsent_of(3) < 8 && key < 12) begin
            allocate_unsent(first_set + key / 4, first_key + key, 3);
            key++;
        end
        sends = class_sends[3].size();
        waited = 0;
        while (class_sends[3].size() == sends && waited < 600) begin
            @(sampled);
            waited++;
        end
        allocate_unsent(first_set + key / 4, first_key + key, 3);
        if (unsent_of(3) != 8) fail($sformatf("class 3 holds %0d unsent entries, expected 8", unsent_of(3)));
    endtask

    // A request parked on a line whose back-invalidation waits for its class's token lets the class send
    // it without the token. The line's tracker entry takes each index in turn, and the waiting QUERY each
    // parking entry, with QUERYs of lines whose acknowledges are held in the entries below it.
    task automatic held_for_token();
        int stray;
        int rtt;
        int key;
        int worst;
        $display("throttle: requests parked on lines held for class 3's token");
        stray = garbage_pct;
        rtt = ack_rtt;
        garbage_pct = 0;
        ack_rtt = 4;
        for (int s = 0; s < 3; s++) begin
            for (int t = 0; t < 16; t++) send(line_of(460 + s, t), READ_SHARED, 5'd2);
        end
        wait_idle();
        bucket_write(3, 12'h164);
        key = 1000;
        worst = 0;
        for (int slot = 0; slot < 4; slot++) begin
            for (int index = 0; index < DEPTH - 4; index++) begin
                logic [35:0] line;
                logic [35:0] below [$];
                int sends;
                int query;
                int waited;
                longint accepted_at;
                wait_idle();

                // hold the entries below the index
                waited = 0;
                ack_blocked = (64'd1 << index) - 64'd1;
                for (int i = 0; i < index; i++) void'(push_request(line_of(462, key++), READ_SHARED, 5'(1 + 4 * (i % 8))));
                while ((held_count() < index || expected.size() > 0) && waited < 400) begin
                    @(sampled);
                    waited++;
                end

                // spend class 3's token and wait for the next one, so that the bucket stays empty for an interval
                sends = class_sends[3].size();
                allocate_unsent(460, key++, 3);
                allocate_unsent(460, key++, 3);
                while (class_sends[3].size() < sends + 2 && waited < 800) begin
                    @(sampled);
                    waited++;
                end
                while (held_count() > index && waited < 900) begin
                    @(sampled);
                    waited++;
                end

                // displace the line whose send waits for the next token, at the lowest free index
                ack_blocked = '1;
                allocate_unsent(461, key++, 3);

                // hold lines for the QUERYs below where the index leaves too few, and wait until only the class 3 entry is unsent
                for (int i = index; i < slot; i++) void'(push_request(line_of(462, key++), READ_SHARED, 5'(1 + 4 * (i % 8))));
                while ((expected.size() != 1 || held_count() < (index > slot ? index : slot) + 1) && waited < 1000) begin
                    @(sampled);
                    waited++;
                end
                line = expected.size() > 0 ? expected[0].addr : '0;
                if (expected.size() != 1 || expected[0].klass != 3) fail("no single unsent class 3 entry to wait for");

                // park QUERYs on held lines in the entries below
                for (int i = 0; i < 64 && below.size() < slot; i++) begin
                    if (by_index[i] != null) below.push_back(by_index[i].addr);
                end
                foreach (below[i]) void'(push_request(below[i], QUERY, 5'(2 + 4 * i)));
                cycles(8);

                // the QUERY of the line held for the token
                query = push_request(line, QUERY, 5'(14 + 4 * slot));
                while (accept_cycle_of[query] < 0) @(sampled);
                accepted_at = accept_cycle_of[query];
                while (!(line_rec.exists(line) && line_rec[line].seen) && cycle < accepted_at + 400) @(sampled);
                if (!(line_rec.exists(line) && line_rec[line].seen) || line_rec[line].sent > accepted_at + 20) begin
                    fail($sformatf("a QUERY in parking entry %0d waited more than 20 cycles for the send of its line, held for class 3's token",
                                   slot));
                end else begin
                    if (int'(line_rec[line].sent - accepted_at) > worst) worst = int'(line_rec[line].sent - accepted_at);
                    if (int'(line_rec[line].id[5:0]) != index)
                        fail($sformatf("the line held for the token took index %0d, expected the lowest free %0d",
                                       int'(line_rec[line].id[5:0]), index));
                end
                ack_blocked = '0;
                wait_response(query, 2000);
            end
        end
        $display("throttle: every parking entry and tracker index, line sent at most %0d cycles after the QUERY", worst);
        bucket_write(3, 12'h000);
        ack_rtt = rtt;
        wait_idle();
        garbage_pct = stray;
    endtask

    task automatic run_throttle();
        longint start_cycle;
        longint start_count;
        longint start_parked;
        real interval;
        int sends;
        int held;
        max_cycles = 120000;
        min_responses = 1800;
        bring_up(1);
        global_fifo = 0;
        ack_rtt = 40;

        // fill the sets that class 3 displaces from
        for (int s = 0; s < 12; s++) begin
            for (int t = 0; t < 16; t++) void'(push_request(line_of(400 + s, t), READ_SHARED, 5'(t)));
        end
        wait_idle();
        bucket_write(3, 12'h0FF);

        // send stray acknowledges, some of them to entries that wait unsent
        garbage_pct = 5;

        // park two class 3 reads on held lines, fill the class's eight unsent entries, then free the
        // lines so that both reads park again on their class
        for (int i = 0; i < 2; i++) begin
            hold_line(line_of(410 + i, 1), line_of(410 + i, 600), held);
            void'(push_request(line_of(410 + i, 1), READ_SHARED, 5'(3 + 4 * i)));
        end
        for (int i = 0; i < 10 && unsent_of(3) < 8; i++) begin
            int id;
            id = push_request(line_of(400 + i, 500 + i), READ_SHARED, 5'(3 + 4 * (i % 8)));
            wait_response(id);
        end
        ack_blocked = '0;
        cycles(20);

        // measure the lookup rate of the other classes
        gen_cores = 32'h77777777;
        use_sets(100, 32, 5);
        gen_tags = 18;
        gen_fresh_pct = 4;
        gen_held_pct = 20;
        gen_weight = '{55, 15, 10, 20};
        traffic_on = 1;
        cycles(200);
        start_cycle = cycle;
        start_count = accepted;
        start_parked = replays_total;
        cycles(2400);
        interval = real'(cycle - start_cycle) / real'(accepted - start_count + replays_total - start_parked);
        $display("throttle: %0d accepted and %0d replayed in %0d cycles, %0.3f cycles per lookup with class 3 at interval 255",
                 accepted - start_count, replays_total - start_parked, cycle - start_cycle, interval);
        if (interval > 2.01) fail($sformatf("other classes slowed to %0.3f cycles per lookup", interval));
        traffic_on = 0;
        gen_held_pct = 0;
        wait_idle(8000);

        // check the send times of class 3
        sends = class_sends[3].size();
        check_bucket(3, 255, 1);
        $display("throttle: class 3 sent %0d back-invalidations", sends);
        if (sends < 10) fail("class 3 did not send its ten back-invalidations");

        // check a bucket of depth 3 at interval 40
        for (int k = 0; k < 4; k++) class_sends[k].delete();
        bucket_write(3, 12'h000);
        bucket_write(2, 12'h328);
        cycles(200);
        for (int i = 0; i < 7; i++)
            void'(push_request(line_of(400 + i, 600 + i), READ_UNIQUE, 5'(2 + 4 * i)));
        wait_idle();
        check_bucket(2, 40, 3);
        if (class_sends[2].size() != 7) fail("class 2 did not send its seven back-invalidations");
        bucket_write(2, 12'h000);
        repark_on_class();
        held_for_token();

        gen_cores = '1;
        traffic_on = 1;
        cycles(1500);
        finish_run();
    endtask

    task automatic run_rewrite();
        max_cycles = 60000;
        min_responses = 2000;
        bring_up(1);
        global_fifo = 0;
        ack_rtt = 50;
        ack_jitter = 20;
        use_sets(16, 12, 3);
        gen_tags = 30;
        gen_held_pct = 3;
        gen_weight = '{60, 20, 10, 10};
        traffic_on = 1;
        cycles(1500);
        for (int step = 0; step < 18; step++) begin
            logic [31:0] quota;
            cycles(100 + $urandom_range(200));
            case (step % 3)
                0, 1: begin
                    for (int k = 0; k < 4; k++) quota[8*k +: 8] = 8'($urandom_range(6));
                    if (step % 6 == 3) quota = 32'h10000000 >> (8 * $urandom_range(3));
                    config_write(QUOTA, quota);
                end
                default: begin
                    logic [31:0] word;
                    word = word_class_map(step % 2);
                    for (int b = 0; b < 3; b++) word[2 * $urandom_range(15) +: 2] = 2'($urandom_range(3));
                    config_write(step % 2 ? CLASS_MAP1 : CLASS_MAP0, word);
                end
            endcase
            if (step % 4 == 2) bucket_write($urandom_range(3), 12'($urandom_range(1) ? 12'h202 : 12'h000));
        end
        for (int k = 0; k < 4; k++) bucket_write(k, 12'h000);
        $display("rewrite: %0d lookups met a quota rewrite with two possible victims", forks_resolved);
        finish_run();
    endtask

    task automatic run_halving();
        logic [35:0] line;
        logic [35:0] other [16];
        int id;
        int pushed;
        max_cycles = 200000;
        min_responses = 65536;
        bring_up(1);
        line = line_of(0, 1);

        // Break the parity of set 0 first. Every lookup below then also counts a parity error, and
        // stray acknowledges run alongside, so that both error counters reach saturation.
        inject_write(1);
        id = push_request(line_of(0, 30), READ_UNIQUE, 5'd2);
        wait_response(id);
        garbage_pct = 80;

        // spread some counts over other stack positions of class 1
        for (int i = 0; i < 16; i++) other[i] = line_of(0, 10 + i);
        for (int round = 0; round < 5; round++) begin
            for (int i = 0; i < 16; i++) void'(push_request(other[(i * 7 + round * 3) % 16], READ_SHARED, 5'd1));
            for (int i = 0; i < round; i++) void'(push_request(other[i], READ_SHARED, 5'd1));
        end
        wait_requests_done();
        expect_monitor();

        // drive counter (1, 0) up to 65535
        $display("halving: driving counter (1, 0) to saturation");
        void'(push_request(line, READ_SHARED, 5'd5));
        wait_requests_done();
        pushed = model.counter[1][0];
        while (pushed < 65535) begin
            send(line, READ_SHARED, 5'd5);
            pushed++;
        end
        wait_requests_done();
        if (model.counter[1][0] != 65535) fail("bench model did not reach 65535");
        expect_monitor();

        // halve the class with one more hit
        id = push_request(line, READ_SHARED, 5'd9);
        wait_response(id);
        if (model.counter[1][0] != 32768 || model.halvings[1] != 1) fail("bench model did not halve");
        expect_monitor();
        for (int i = 0; i < 300; i++) send(i % 2 ? line : other[3], READ_SHARED, 5'd13);
        wait_requests_done();
        expect_monitor();
        finish_run();
    endtask

    task automatic run_parity();
        int id;
        logic [35:0] a;
        logic [35:0] b;
        max_cycles = 60000;
        min_responses = 1500;
        bring_up(1);
        ack_rtt = 30;
        use_sets(0, 16, 1);
        traffic_on = 1;
        cycles(1200);
        traffic_on = 0;
        wait_idle();

        // inject on a hit, and look up the set right behind it
        a = line_of(1, 2);
        b = line_of(1, 3);
        void'(push_request(a, READ_SHARED, 5'd2));
        void'(push_request(b, READ_SHARED, 5'd3));
        wait_requests_done();
        inject_write(1);
        csr_expect(INJECT, 32'h1, 32'h1, OKAY);
        void'(push_request(a, READ_SHARED, 5'd4));
        void'(push_request(b, QUERY, 5'd3));
        void'(push_request(a, EVICT, 5'd2));
        void'(push_request(line_of(1, 9), READ_UNIQUE, 5'd7));
        wait_requests_done();
        csr_expect(INJECT, 32'h0, 32'h1, OKAY);
        csr_expect(PARITY_SET, 32'h80000001, 32'h800001FF, OKAY);

        // inject on an allocation, with lookups of the set two and three cycles behind
        inject_write(1);
        void'(push_request(line_of(8, 40), READ_UNIQUE, 5'd11));
        void'(push_request(line_of(8, 41), READ_SHARED, 5'd12));
        void'(push_request(line_of(9, 41), READ_SHARED, 5'd12));
        void'(push_request(line_of(8, 40), QUERY, 5'd13));
        wait_requests_done();
        csr_expect(PARITY_SET, 32'h80000008, 32'h800001FF, OKAY);
        expect_monitor();

        // arm while the set broadcasts, so the injection waits for the next write
        inject_write(1);
        void'(push_request(line_of(8, 40), READ_SHARED, 5'd14));
        wait_requests_done();
        csr_expect(INJECT, 32'h1, 32'h1, OKAY);
        void'(push_request(line_of(2, 5), READ_SHARED, 5'd15));
        wait_requests_done();
        csr_expect(INJECT, 32'h0, 32'h1, OKAY);

        // run random traffic over clean and broken sets
        gen_weight = '{40, 20, 20, 20};
        traffic_on = 1;
        cycles(2500);
        $display("parity: %0d broadcasts", broadcasts);
        finish_run();
    endtask

    // Park two requests on each of two held lines and free the lines one at a time. The requests
    // of the freed line must take effect within 100 cycles while the others stay parked.
    task automatic wake_on_own_line(int first);
        logic [35:0] line [2];
        int held [2];
        int ids [2][2];
        int base;
        int round_trip;
        base = 70 + 2 * first;
        round_trip = ack_rtt;
        ack_rtt = 20;
        $display("ordering: requests parked on two held lines, line %0d freed first", first);
        for (int s = 0; s < 2; s++) begin
            for (int t = 0; t < 16; t++) send(line_of(base + s, t), READ_SHARED, 5'd9);
        end
        wait_idle();
        for (int s = 0; s < 2; s++) begin
            int index;
            line[s] = line_of(base + s, 0);
            hold_line(line[s], line_of(base + s, 300), index);
            held[s] = index;
        end
        ids[0][0] = push_request(line[0], READ_SHARED, 5'd20);
        ids[1][0] = push_request(line[1], QUERY, 5'd21);
        ids[0][1] = push_request(line[0], READ_UNIQUE, 5'd22);
        ids[1][1] = push_request(line[1], READ_SHARED, 5'd23);
        cycles(60);
        for (int s = 0; s < 2; s++) begin
            int waiting;
            int other;
            waiting = s == 0 ? first : 1 - first;
            other = 1 - waiting;
            if (!id_busy[ids[waiting][0]] || !id_busy[ids[waiting][1]])
                fail($sformatf("request to held line %09h answered", line[waiting]));
            ack_blocked[held[waiting]] = 0;
            wait_response(ids[waiting][0], 100);
            wait_response(ids[waiting][1], 100);
            if (s == 0) begin
                cycles(200);
                if (!id_busy[ids[other][0]] || !id_busy[ids[other][1]])
                    fail($sformatf("request to held line %09h answered", line[other]));
            end
        end
        wait_idle();
        ack_rtt = round_trip;
    endtask

    task automatic run_ordering();
        int latency;
        int ids [$];
        logic [35:0] x;
        max_cycles = 80000;
        min_responses = 2500;
        bring_up(1);
        ack_rtt = 150;

        measure_latency(latency, 1);

        // send lookups of one set back to back
        $display("ordering: same-set lookups back to back");
        x = line_of(33, 1);
        void'(push_request(x, READ_SHARED, 5'd1));
        void'(push_request(x, READ_SHARED, 5'd2));
        void'(push_request(x, READ_SHARED, 5'd3));
        void'(push_request(x, READ_UNIQUE, 5'd4));
        void'(push_request(x, QUERY, 5'd5));
        void'(push_request(x, EVICT, 5'd4));
        void'(push_request(x, QUERY, 5'd6));
        void'(push_request(x, READ_SHARED, 5'd7));
        for (int t = 2; t < 19; t++) void'(push_request(line_of(33, t), READ_SHARED, 5'(t)));
        for (int t = 2; t < 19; t++) void'(push_request(line_of(33 + 2 * (t % 2), t), QUERY, 5'(t + 1)));
        wait_requests_done();

        // request the victim of the lookup just ahead, which parks until its entry is freed
        $display("ordering: parked requests");
        for (int t = 0; t < 16; t++) void'(push_request(line_of(50, t), READ_SHARED, 5'(t)));
        wait_requests_done();
        ids.delete();
        ids.push_back(push_request(line_of(50, 99), READ_SHARED, 5'd20));
        ids.push_back(push_request(line_of(50, 0), READ_SHARED, 5'd21));
        ids.push_back(push_request(line_of(51, 5), READ_SHARED, 5'd22));
        ids.push_back(push_request(line_of(50, 0), EVICT, 5'd21));
        ids.push_back(push_request(line_of(50, 0), READ_UNIQUE, 5'd23));
        ids.push_back(push_request(line_of(52, 5), QUERY, 5'd22));
        foreach (ids[i]) wait_response(ids[i]);
        if (!(rsp_cycle_of[ids[2]] < rsp_cycle_of[ids[1]])) fail("a parked request held back a later line");
        if (!(rsp_cycle_of[ids[1]] < rsp_cycle_of[ids[3]] && rsp_cycle_of[ids[3]] < rsp_cycle_of[ids[4]]))
            fail("requests to one line left out of order");
        if (rsp_cycle_of[ids[1]] - rsp_cycle_of[ids[0]] < ack_rtt)
            fail("request to a victim line answered within the acknowledge round trip");

        // request more held lines than the parking buffer holds
        for (int t = 0; t < 8; t++) void'(push_request(line_of(50, 200 + t), READ_UNIQUE, 5'(t)));
        wait_requests_done();
        cycles(10);
        ids.delete();
        foreach (observed[i]) ids.push_back(push_request(observed[i].addr, READ_SHARED, 5'd30));
        for (int i = 0; i < 64; i++) begin
            if (by_index[i] != null) ids.push_back(push_request(by_index[i].addr, READ_SHARED, 5'd30));
        end
        for (int t = 0; t < 6; t++) ids.push_back(push_request(line_of(60 + t, 1), READ_SHARED, 5'd31));
        foreach (ids[i]) wait_response(ids[i]);
        wait_idle();
        wake_on_own_line(0);
        wake_on_own_line(1);

        // run random traffic on a few sets with both ready signals toggling
        $display("ordering: random same-set traffic");
        ack_rtt = 20;
        ack_jitter = 60;
        rsp_ready_pct = 75;
        bi_ready_pct = 70;
        use_sets(128, 4, 1);
        gen_tags = 22;
        gen_held_pct = 20;
        traffic_on = 1;
        cycles(7000);
        finish_run();
    endtask

    // Top level

    initial begin
        real half_high;
        real half_low;
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
        trace = $test$plusargs("trace");
        if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/lookups.hex";
        if (!$value$plusargs("flip_response=%d", flip_response)) flip_response = -1;
        if (!$value$plusargs("skip_ack=%d", skip_ack)) skip_ack = -1;
        half_high = real'(int'(period_ns * 500.0)) / 1000.0;
        half_low = period_ns - half_high;
        init_bench();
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
                #(period_ns / 8.0);
                sample();
                -> sampled;
            end
        join_none

        case (test)
            "workload", "vectors", "core_reset", "ctl_reset", "tracker_full", "acks", "throttle", "rewrite",
            "halving", "parity", "ordering": bench_ready = 1;
            default: begin
                fail($sformatf("unknown test %s", test));
                $display("BENCH FAIL");
                $finish;
            end
        endcase
    end

    // Give each run its own process, which keeps each generated function small
    initial begin
        wait (bench_ready);
        if (test == "workload") run_workload();
    end

    initial begin
        wait (bench_ready);
        if (test == "vectors") run_vectors();
    end

    initial begin
        wait (bench_ready);
        if (test == "core_reset") run_core_reset();
    end

    initial begin
        wait (bench_ready);
        if (test == "ctl_reset") run_ctl_reset();
    end

    initial begin
        wait (bench_ready);
        if (test == "tracker_full") run_tracker_full();
    end

    initial begin
        wait (bench_ready);
        if (test == "acks") run_acks();
    end

    initial begin
        wait (bench_ready);
        if (test == "throttle") run_throttle();
    end

    initial begin
        wait (bench_ready);
        if (test == "rewrite") run_rewrite();
    end

    initial begin
        wait (bench_ready);
        if (test == "halving") run_halving();
    end

    initial begin
        wait (bench_ready);
        if (test == "parity") run_parity();
    end

    initial begin
        wait (bench_ready);
        if (test == "ordering") run_ordering();
    end

endmodule
