// Issue, hazards and parking

module sf_issue #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic         clk,
    input  logic         rst_n,

    // oldest queued request
    input  logic         head_valid,
    input  logic [35:0]  head_line,
    input  logic [1:0]   head_op,
    input  logic [4:0]   head_core,
    input  logic [7:0]   head_id,
    input  logic [1:0]   head_class,
    output logic         head_take,
    output logic         park_full,

    // control values
    input  logic         inject_req,
    output logic         inject_done,
    output logic         parity_error,
    output logic [8:0]   parity_set,

    // initialization walk
    output logic         init_active,
    output logic [7:0]   init_index,
    output logic         init_done,

    // response slots
    input  logic         rsp_slot_ok,
    output logic         rsp_slot_take,
    output logic         rsp_slot_return,

    // tag and rank macros of each bank
    output logic [1:0]   mem_ce,
    output logic [1:0]   mem_we,
    output logic [15:0]  mem_addr,

    // pipeline to the channels and the victim select
    output logic         s2_valid,
    output logic         s2_bank,
    output logic [1:0]   s2_select,
    output logic         s2_bypass,
    output logic [26:0]  s2_tag,
    output logic         s3_valid,
    output logic         s3_bank,
    output logic [1:0]   s3_op,
    output logic [4:0]   s3_core,
    output logic [1:0]   s3_class,
    output logic         s3_allocate,
    output logic         s3_cancel,
    output logic         s3_room,
    input  logic         s3_take,
    input  logic         s3_wait,
    output logic [63:0]  s4_new_entry,
    output logic         s4_inject,

    // lookup result in S4
    input  logic         s4_parity_error,
    input  logic         s4_displace,
    input  logic [26:0]  victim_tag,
    input  logic [31:0]  victim_sharers,
    output logic         s4_commit,
    output logic [4:0]   s4_core,
    output logic [7:0]   s4_id,
    output logic         count_complete,
    output logic [1:0]   count_complete_class,

    // eviction tracker
    output logic [35:0]  match_line,
    input  logic         match_hit,
    input  logic [5:0]   match_index,
    output logic         entry_take,
    output logic [1:0]   entry_take_class,
    output logic         entry_return,
    output logic [1:0]   entry_return_class,
    input  logic [3:0]   entry_ok,
    output logic         alloc_valid,
    output logic [35:0]  alloc_line,
    output logic [31:0]  alloc_sharers,
    output logic [1:0]   alloc_class,
    input  logic [5:0]   alloc_index,
    input  logic         entry_freed,
    input  logic [5:0]   freed_index,
    output logic [TRACKER_DEPTH-1:0] entry_waited,
    output logic [3:0]   class_waited,

    // utility monitor
    output logic         mon_s1_valid,
    output logic [1:0]   mon_s1_class,
    output logic [5:0]   mon_s1_index,
    output logic [10:0]  mon_s1_ptag
);

    localparam int PARK = 4;

    // Parking buffer, oldest in entry 0. A retried request keeps its entry until it
    // takes effect, so the parking order is kept when it parks again.
    logic [PARK-1:0]       park_valid;
    logic [PARK-1:0]       park_busy;
    logic [PARK-1:0]       park_ready;
    logic [PARK-1:0]       park_wait_free;
    logic [PARK-1:0]       park_wait_class;
    logic [PARK-1:0]       park_wait_leave;
    logic [PARK-1:0]       park_hold;
    logic [PARK-1:0][5:0]  park_entry;
    logic [PARK-1:0][1:0]  park_class;
    logic [PARK-1:0][35:0] park_line;
    logic [PARK-1:0][1:0]  park_op;
    logic [PARK-1:0][4:0]  park_core;
    logic [PARK-1:0][7:0]  park_id;

    // pipeline registers
    logic [35:0]  s2_line;
    logic [1:0]   s2_op;
    logic [4:0]   s2_core;
    logic [7:0]   s2_id;
    logic [1:0]   s2_class;
    logic         s2_replay;
    logic         s2_held;
    logic         s2_after_s3;
    logic         s2_monitor;
    logic         s2_park;
    logic         s2_wait_free;
    logic         s2_wait_leave;
    logic [5:0]   s2_entry;
    logic [5:0]   s2_entry_now;
    logic         s2_freed;

    logic [35:0]  s3_line;
    logic [7:0]   s3_id;
    logic         s3_replay;
    logic         s3_held;
    logic         s3_monitor;

    logic         s4_valid;
    logic         s4_cancel;
    logic [8:0]   s4_set;
    logic         s4_allocate;
    logic [1:0]   s4_class;
    logic         s4_replay;
    logic         s4_waited;
    logic         s4_monitor;

    // S1
    logic [PARK-1:0] replay_candidate;
    logic [PARK-1:0] replay_pick;
    logic [PARK-1:0] replay_older;
    logic [PARK-1:0] parked_same_line;
    logic            replay_in_flight;
    logic            replay_select;
    logic            candidate_valid;
    logic [35:0]     candidate_line;
    logic [1:0]      candidate_op;
    logic [4:0]      candidate_core;
    logic [7:0]      candidate_id;
    logic [1:0]      candidate_class;
    logic            candidate_allocate;
    logic            candidate_monitor;
    logic            candidate_bank;
    logic            candidate_held;
    logic            s3_may_park;
    logic            park_room;
    logic            bank_hold;
    logic            monitor_hold;
    logic            issue;
    logic [35:0]     victim_line;
    logic            victim_live;
    logic            victim_match_s1;
    logic            victim_match_s2;
    logic            wait_free;
    logic            wait_leave;
    logic            bypass_next;
    logic [5:0]      wait_entry;
    logic [PARK-1:0] park_freed;

    // S2 to S4
    logic            s2_behind;
    logic            s2_cancel;
    logic            s2_wait_leave_now;
    logic            park_s2;
    logic            park_s3;
    logic            repark;
    logic            append;
    logic            tag_write;
    logic            leave;

    // entry hold for the oldest read parked on its class
    logic [PARK-1:0] hold_waiting;
    logic [PARK-1:0] hold_room;
    logic [PARK-1:0] hold_pick;
    logic [1:0]      hold_class;
    logic            grant;
    logic            fresh_take;

    // entry to append
    logic            new_wait_free;
    logic            new_wait_class;
    logic            new_wait_leave;
    logic [5:0]      new_entry;
    logic [1:0]      new_class;
    logic [35:0]     new_line;
    logic [1:0]      new_op;
    logic [4:0]      new_core;
    logic [7:0]      new_id;

    // parking buffer next state
    logic [PARK-1:0] update_busy;
    logic [PARK-1:0] update_ready;
    logic [PARK-1:0] update_wait_free;
    logic [PARK-1:0] update_wait_class;
    logic [PARK-1:0] update_wait_leave;
    logic [PARK-1:0] update_hold;
    logic [PARK-1:0] removed_at_or_below;
    logic [PARK-1:0] valid_after_remove;
    logic [PARK-1:0] append_here;
    logic            append_ready;

    // initialization walk, which starts as the core reset ends
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_index <= 8'd0;
            init_done <= 1'b0;
        end else if (init_active) begin
            init_index <= init_index + 8'd1;
            if (init_index == 8'd255) begin
                init_active <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // pick the oldest parked request that may retry, one at a time
    always_comb begin
        replay_in_flight = 1'b0;
        for (int i = 0; i < PARK; i++) begin
            replay_in_flight = replay_in_flight | park_busy[i];
            replay_candidate[i] = park_valid[i] & park_ready[i] & !park_busy[i];
        end
        for (int i = 0; i < PARK; i++) begin
            replay_pick[i] = replay_candidate[i] & !replay_in_flight;
            for (int j = 0; j < PARK; j++) begin
                if (j < i) begin
                    replay_pick[i] = replay_pick[i] & !replay_candidate[j];
                end
            end
        end
        replay_select = |replay_pick;
    end

    // select the lookup from the parking buffer or the queue
    always_comb begin
        candidate_line = head_line & {36{!replay_select}};
        candidate_op = head_op & {2{!replay_select}};
        candidate_core = head_core & {5{!replay_select}};
        candidate_id = head_id & {8{!replay_select}};
        candidate_class = head_class & {2{!replay_select}};
        candidate_held = 1'b0;
        for (int i = 0; i < PARK; i++) begin
            candidate_line = candidate_line | (park_line[i] & {36{replay_pick[i]}});
            candidate_op = candidate_op | (park_op[i] & {2{replay_pick[i]}});
            candidate_core = candidate_core | (park_core[i] & {5{replay_pick[i]}});
            candidate_id = candidate_id | (park_id[i] & {8{replay_pick[i]}});
            candidate_class = candidate_class | (park_class[i] & {2{replay_pick[i]}});
            candidate_held = candidate_held | (park_hold[i] & replay_pick[i]);
        end
    end

    assign candidate_valid = replay_select | head_valid;
    assign candidate_allocate = !candidate_op[1];
    assign candidate_monitor = candidate_allocate & (candidate_line[5:3] == 3'd0);
    assign candidate_bank = candidate_line[0];

    // hold a read that would meet the write of the lookup now in S4
    assign tag_write = s4_commit & !s4_parity_error;
    assign bank_hold = tag_write & (s4_set[0] == candidate_bank);
    assign monitor_hold = s4_commit & s4_monitor & candidate_monitor & (s4_class == candidate_class);

    // A new lookup needs a free parking entry in case it parks, counting one for a new read
    // in S3 that may still be cancelled there for want of an entry. A lookup never issues in
    // the cycle after another one.
    assign s3_may_park = s3_valid & !s3_cancel & !s3_replay & s3_allocate & (!entry_ok[s3_class] | grant);
    assign park_room = !park_full & !(park_valid[PARK - 2] & s3_may_park);
    assign issue = candidate_valid & init_done & !s2_valid & !bank_hold & !monitor_hold
                 & rsp_slot_ok & (replay_select | park_room);
    assign head_take = issue & !replay_select;
    assign rsp_slot_take = issue;

    // tracker match
    assign match_line = candidate_line;

    // compare with the victim of the lookup in S4
    assign victim_line = {victim_tag, s4_set};
    assign victim_live = s4_commit & s4_displace;
    assign victim_match_s1 = victim_live & (victim_line == candidate_line);
    assign victim_match_s2 = victim_live & (victim_line == s2_line);

    // find an older parked request to the same line
    always_comb begin
        for (int j = 0; j < PARK; j++) begin
            replay_older[j] = 1'b0;
            for (int i = 0; i < PARK; i++) begin
                if (i > j) begin
                    replay_older[j] = replay_older[j] | replay_pick[i];
                end
            end
            parked_same_line[j] = park_valid[j] & (park_line[j] == candidate_line)
                                & (replay_older[j] | !replay_select);
        end
    end

    // reasons to park in S1
    assign wait_free = match_hit | victim_match_s1;
    assign wait_leave = |parked_same_line;

    // Remember the tracker entry that a line waits for. A victim still in S4 is
    // allocated in this cycle, so its entry is the one being allocated.
    assign wait_entry = match_hit ? match_index : alloc_index;

    // bypass the S4 word when the lookup now in S3 writes the same set
    assign bypass_next = s3_valid & !s3_cancel & (s3_line[8:0] == candidate_line[8:0]);

    // monitor read
    assign mon_s1_valid = issue & candidate_monitor;
    assign mon_s1_class = candidate_class;
    assign mon_s1_index = {candidate_line[8:6], candidate_line[2:0]};
    assign mon_s1_ptag = candidate_line[19:9];

    // S1 to S2
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_bank <= 1'b0;
            s2_select <= '0;
            s2_bypass <= 1'b0;
            s2_tag <= '0;
            s2_line <= '0;
            s2_op <= '0;
            s2_core <= '0;
            s2_id <= '0;
            s2_class <= '0;
            s2_replay <= 1'b0;
            s2_held <= 1'b0;
            s2_after_s3 <= 1'b0;
            s2_monitor <= 1'b0;
            s2_park <= 1'b0;
            s2_wait_free <= 1'b0;
            s2_wait_leave <= 1'b0;
            s2_entry <= '0;
        end else begin
            s2_valid <= issue;
            if (issue) begin
                s2_bank <= candidate_bank;
                s2_select <= {candidate_bank, !candidate_bank};
                s2_bypass <= bypass_next;
                s2_tag <= candidate_line[35:9];
                s2_line <= candidate_line;
                s2_op <= candidate_op;
                s2_core <= candidate_core;
                s2_id <= candidate_id;
                s2_class <= candidate_class;
                s2_replay <= replay_select;
                s2_held <= candidate_held;
                s2_after_s3 <= s3_may_park & (s3_line == candidate_line);
                s2_monitor <= candidate_monitor;
                s2_park <= wait_free | wait_leave;
                s2_wait_free <= wait_free;
                s2_wait_leave <= wait_leave;
                s2_entry <= wait_entry;
            end
        end
    end

    // Cancel on a parking reason, on the victim now in S4, or behind a read to the same
    // line that was cancelled in S3 on the last edge. The line compare was registered in S1.
    assign s2_behind = s2_after_s3 & s4_valid & s4_waited;
    assign s2_cancel = s2_park | victim_match_s2 | s2_behind;
    assign s2_wait_leave_now = s2_wait_leave | s2_behind;

    // S2 and S3 lookups are never valid together, so one of them parks at most
    assign park_s2 = s2_valid & s2_cancel;
    assign park_s3 = s3_wait;
    assign repark = (park_s2 & s2_replay) | (park_s3 & s3_replay);
    assign append = (park_s2 & !s2_replay) | (park_s3 & !s3_replay);

    // An entry that matched in S1 cannot be freed before S2, so only a free in S2
    // needs to be seen on the way to the parking buffer.
    assign s2_entry_now = victim_match_s2 ? alloc_index : s2_entry;
    assign s2_freed = s2_wait_free & entry_freed & (freed_index == s2_entry);

    // S2 to S3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_cancel <= 1'b0;
            s3_bank <= 1'b0;
            s3_line <= '0;
            s3_op <= '0;
            s3_core <= '0;
            s3_id <= '0;
            s3_class <= '0;
            s3_allocate <= 1'b0;
            s3_replay <= 1'b0;
            s3_held <= 1'b0;
            s3_monitor <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            if (s2_valid) begin
                s3_cancel <= s2_cancel;
                s3_bank <= s2_bank;
                s3_line <= s2_line;
                s3_op <= s2_op;
                s3_core <= s2_core;
                s3_id <= s2_id;
                s3_class <= s2_class;
                s3_allocate <= !s2_op[1];
                s3_replay <= s2_replay;
                s3_held <= s2_held;
                s3_monitor <= s2_monitor;
            end
        end
    end

    // S3 to S4
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_cancel <= 1'b0;
            s4_set <= '0;
            s4_allocate <= 1'b0;
            s4_core <= '0;
            s4_id <= '0;
            s4_class <= '0;
            s4_replay <= 1'b0;
            s4_waited <= 1'b0;
            s4_monitor <= 1'b0;
            s4_new_entry <= '0;
        end else begin
            s4_valid <= s3_valid;
            if (s3_valid) begin
                s4_cancel <= s3_cancel | s3_wait;
                s4_waited <= s3_wait;
                s4_set <= s3_line[8:0];
                s4_allocate <= s3_allocate;
                s4_core <= s3_core;
                s4_id <= s3_id;
                s4_class <= s3_class;
                s4_replay <= s3_replay;
                s4_monitor <= s3_monitor;
                // allocate exclusive with the requester as the only sharer
                s4_new_entry <= {(^s3_class) ^ (^s3_line[35:9]), s3_class, 2'd2, 32'b1 << s3_core, s3_line[35:9]};
            end
        end
    end

    // outcome of the lookup in S4
    assign s4_commit = s4_valid & !s4_cancel;
    assign s4_inject = inject_req & tag_write & s4_allocate;
    assign inject_done = s4_inject;
    assign parity_error = s4_commit & s4_parity_error;
    assign parity_set = s4_set;

    assign alloc_valid = victim_live;
    assign alloc_line = victim_line;
    assign alloc_sharers = victim_sharers;
    assign alloc_class = s4_class;

    assign rsp_slot_return = s4_valid & s4_cancel;

    // give the stop count back for a read that completed without a tracker entry
    assign count_complete = s4_commit & s4_allocate & !s4_displace;
    assign count_complete_class = s4_class;

    // Hold an entry for the oldest read parked on a class that has room, so that a read
    // never waits for another class. The hold goes ahead of a new read in S3, which is
    // refused in that cycle, so a parked read cannot be passed over by a read of its class.
    always_comb begin
        for (int i = 0; i < PARK; i++) begin
            hold_waiting[i] = park_valid[i] & park_wait_class[i] & !park_hold[i] & !park_busy[i];
            hold_room[i] = hold_waiting[i] & entry_ok[park_class[i]];
        end
        hold_class = '0;
        for (int i = 0; i < PARK; i++) begin
            hold_pick[i] = hold_room[i];
            for (int j = 0; j < PARK; j++) begin
                if (j < i) begin
                    hold_pick[i] = hold_pick[i] & !hold_room[j];
                end
            end
            hold_class = hold_class | (park_class[i] & {2{hold_pick[i]}});
        end
    end

    assign grant = |hold_pick;

    // entry check in S3
    assign s3_room = s3_held | (entry_ok[s3_class] & !grant);
    assign fresh_take = s3_take & !s3_held;
    assign entry_take = grant | fresh_take;
    assign entry_take_class = grant ? hold_class : s3_class;
    assign entry_return = s3_valid & s3_held & !s3_take;
    assign entry_return_class = s3_class;

    assign leave = s4_commit & s4_replay;

    // drive the tag and rank macros for the walk, the S4 write or the S1 read
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            mem_ce[b] = init_active | (issue & (candidate_bank == 1'(b))) | (tag_write & (s4_set[0] == 1'(b)));
            mem_we[b] = init_active | (tag_write & (s4_set[0] == 1'(b)));
            if (init_active) begin
                mem_addr[8*b +: 8] = init_index;
            end else if (tag_write && s4_set[0] == 1'(b)) begin
                mem_addr[8*b +: 8] = s4_set[8:1];
            end else begin
                mem_addr[8*b +: 8] = candidate_line[8:1];
            end
        end
    end

    // A line waits for the free of its own tracker entry, a read for an entry held for
    // it, and a request behind an older one to the same line for any parked request to
    // take effect.
    always_comb begin
        for (int i = 0; i < PARK; i++) begin
            park_freed[i] = park_wait_free[i] & entry_freed & (freed_index == park_entry[i]);
        end
    end

    // retry, re-park and wake the parked requests
    always_comb begin
        for (int i = 0; i < PARK; i++) begin
            update_busy[i] = park_busy[i];
            update_ready[i] = park_ready[i];
            update_wait_free[i] = park_wait_free[i];
            update_wait_class[i] = park_wait_class[i];
            update_wait_leave[i] = park_wait_leave[i];
            update_hold[i] = park_hold[i];
            if (issue && replay_pick[i]) begin
                update_busy[i] = 1'b1;
                update_ready[i] = 1'b0;
                update_hold[i] = 1'b0;
            end else if (repark && park_busy[i]) begin
                update_busy[i] = 1'b0;
                update_wait_free[i] = new_wait_free;
                update_wait_class[i] = new_wait_class;
                update_wait_leave[i] = new_wait_leave;
                update_ready[i] = append_ready;
            end else if (!park_busy[i]) begin
                update_ready[i] = park_ready[i]
                                | park_freed[i]
                                | (grant & hold_pick[i])
                                | (park_wait_leave[i] & leave);
                update_hold[i] = park_hold[i] | (grant & hold_pick[i]);
            end
        end
    end

    // remove the retried request that took effect, then append
    always_comb begin
        for (int i = 0; i < PARK; i++) begin
            removed_at_or_below[i] = 1'b0;
            for (int j = 0; j < PARK; j++) begin
                if (j <= i) begin
                    removed_at_or_below[i] = removed_at_or_below[i] | (leave & park_busy[j]);
                end
            end
        end
        for (int i = 0; i < PARK; i++) begin
            if (!removed_at_or_below[i]) begin
                valid_after_remove[i] = park_valid[i];
            end else if (i < PARK - 1) begin
                valid_after_remove[i] = park_valid[(i + 1) % PARK];
            end else begin
                valid_after_remove[i] = 1'b0;
            end
        end
        for (int i = 0; i < PARK; i++) begin
            append_here[i] = append & !valid_after_remove[i];
            if (i > 0) begin
                append_here[i] = append_here[i] & valid_after_remove[i - 1];
            end
        end
    end

    // The S3 wait leaves the lookup's other reasons clear, because it was not cancelled
    // before S3.
    always_comb begin
        if (park_s3) begin
            new_wait_free = 1'b0;
            new_wait_class = 1'b1;
            new_wait_leave = 1'b0;
            new_entry = '0;
            new_class = s3_class;
            new_line = s3_line;
            new_op = s3_op;
            new_core = s3_core;
            new_id = s3_id;
            append_ready = 1'b0;
        end else begin
            new_wait_free = s2_wait_free | victim_match_s2;
            new_wait_class = 1'b0;
            new_wait_leave = s2_wait_leave_now;
            new_entry = s2_entry_now;
            new_class = s2_class;
            new_line = s2_line;
            new_op = s2_op;
            new_core = s2_core;
            new_id = s2_id;
            append_ready = s2_freed | (s2_wait_leave_now & leave);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < PARK; i++) begin
                park_valid[i] <= 1'b0;
                park_busy[i] <= 1'b0;
                park_ready[i] <= 1'b0;
                park_wait_free[i] <= 1'b0;
                park_wait_class[i] <= 1'b0;
                park_wait_leave[i] <= 1'b0;
                park_hold[i] <= 1'b0;
                park_entry[i] <= '0;
                park_class[i] <= '0;
                park_line[i] <= '0;
                park_op[i] <= '0;
                park_core[i] <= '0;
                park_id[i] <= '0;
            end
        end else begin
            for (int i = 0; i < PARK; i++) begin
                if (append_here[i]) begin
                    park_valid[i] <= 1'b1;
                    park_busy[i] <= 1'b0;
                    park_ready[i] <= append_ready;
                    park_wait_free[i] <= new_wait_free;
                    park_wait_class[i] <= new_wait_class;
                    park_wait_leave[i] <= new_wait_leave;
                    park_hold[i] <= 1'b0;
                    park_entry[i] <= new_entry;
                    park_class[i] <= new_class;
                    park_line[i] <= new_line;
                    park_op[i] <= new_op;
                    park_core[i] <= new_core;
                    park_id[i] <= new_id;
                end else if (!removed_at_or_below[i]) begin
                    park_valid[i] <= park_valid[i];
                    park_busy[i] <= update_busy[i];
                    park_ready[i] <= update_ready[i];
                    park_wait_free[i] <= update_wait_free[i];
                    park_wait_class[i] <= update_wait_class[i];
                    park_wait_leave[i] <= update_wait_leave[i];
                    park_hold[i] <= update_hold[i];
                    if (repark && park_busy[i]) begin
                        park_entry[i] <= new_entry;
                    end
                end else if (i < PARK - 1) begin
                    park_valid[i] <= park_valid[(i + 1) % PARK];
                    park_busy[i] <= update_busy[(i + 1) % PARK];
                    park_ready[i] <= update_ready[(i + 1) % PARK];
                    park_wait_free[i] <= update_wait_free[(i + 1) % PARK];
                    park_wait_class[i] <= update_wait_class[(i + 1) % PARK];
                    park_wait_leave[i] <= update_wait_leave[(i + 1) % PARK];
                    park_hold[i] <= update_hold[(i + 1) % PARK];
                    if (repark && park_busy[(i + 1) % PARK]) begin
                        park_entry[i] <= new_entry;
                    end else begin
                        park_entry[i] <= park_entry[(i + 1) % PARK];
                    end
                    park_class[i] <= park_class[(i + 1) % PARK];
                    park_line[i] <= park_line[(i + 1) % PARK];
                    park_op[i] <= park_op[(i + 1) % PARK];
                    park_core[i] <= park_core[(i + 1) % PARK];
                    park_id[i] <= park_id[(i + 1) % PARK];
                end else begin
                    park_valid[i] <= 1'b0;
                    park_busy[i] <= 1'b0;
                    park_ready[i] <= 1'b0;
                    park_hold[i] <= 1'b0;
                end
            end
        end
    end

    assign park_full = park_valid[PARK - 1];

    // Mark each tracker entry that a parked request waits for, so that its class sends it
    // without waiting for a token. A request already woken by the entry's free is left out,
    // since the entry may be allocated again before the request replays.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_waited <= '0;
        end else begin
            for (int j = 0; j < TRACKER_DEPTH; j++) begin
                logic waited;
                waited = 1'b0;
                for (int i = 0; i < PARK; i++) begin
                    waited = waited | (park_valid[i] & park_wait_free[i] & !park_ready[i] & !park_busy[i]
                                       & !park_freed[i] & (park_entry[i] == 6'(j)));
                end
                entry_waited[j] <= waited;
            end
        end
    end

    // Name each class with a read parked on it that holds other requests: a younger
    // request of its line waits behind it, or the parking buffer is full, which closes the
    // request port and the issue of new requests. The release lets such a class send
    // without a token.
    always_comb begin
        class_waited = '0;
        for (int i = 0; i < PARK; i++) begin
            logic followed;
            followed = 1'b0;
            for (int j = 0; j < PARK; j++) begin
                if (j > i) begin
                    followed = followed | (park_valid[j] & (park_line[j] == park_line[i]));
                end
            end
            if (hold_waiting[i] && (followed || park_full)) begin
                class_waited[park_class[i]] = 1'b1;
            end
        end
    end

endmodule
