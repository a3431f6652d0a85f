// Snoop filter slice

module sf_slice #(
    parameter int TRACKER_DEPTH = 32
) (
    // clocks and resets
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctl_rst_n,
    output logic        ctl_phase,

    // request
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [35:0] req_addr,
    input  logic [1:0]  req_op,
    input  logic [4:0]  req_core,
    input  logic [7:0]  req_id,
    output logic [31:0] req_stop,

    // snoop response
    output logic        rsp_valid,
    input  logic        rsp_ready,
    output logic        rsp_hit,
    output logic [31:0] rsp_sharers,
    output logic [7:0]  rsp_id,

    // back-invalidate
    output logic        bi_valid,
    input  logic        bi_ready,
    output logic [35:0] bi_addr,
    output logic [31:0] bi_sharers,
    output logic [6:0]  bi_id,

    // acknowledge
    input  logic        ack_valid,
    output logic        ack_ready,
    input  logic [6:0]  ack_id,
    input  logic [4:0]  ack_core,

    // control, AXI4-Lite on ctl_clk
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // clocks and resets
    logic          core_rst_n;
    logic          ctl_reset_n;
    logic          ctl_open;
    logic          ctl_clk;
    logic          queue_ready;
    logic          tracker_ack_ready;
    logic          response_valid;
    logic          release_valid;

    // control values
    logic [63:0]   class_map;
    logic [19:0]   quota;
    logic [47:0]   bucket_cfg;
    logic          enable;
    logic          inject_req;
    logic          inject_done;
    logic          parity_error;
    logic [8:0]    parity_set;
    logic          ack_drop;
    logic          init_done;
    logic          init_active;
    logic [7:0]    init_index;
    logic [6:0]    tracker_used;
    logic [1023:0] mon_counters;
    logic [31:0]   mon_halvings;

    // request queue head
    logic          head_valid;
    logic [35:0]   head_line;
    logic [1:0]    head_op;
    logic [4:0]    head_core;
    logic [7:0]    head_id;
    logic [1:0]    head_class;
    logic          head_take;

    // stop counts
    logic          count_accept;
    logic [1:0]    count_accept_class;
    logic          count_complete;
    logic [1:0]    count_complete_class;
    logic [3:0]    stop_level;
    logic          park_full;

    // response slots
    logic          rsp_slot_ok;
    logic          rsp_slot_take;
    logic          rsp_slot_return;

    // tag and rank macro access
    logic [1:0]    mem_ce;
    logic [1:0]    mem_we;
    logic [15:0]   mem_addr;
    logic [1:0][63:0] rank_rdata;
    logic [63:0]   rank_wdata;

    // pipeline
    logic          s2_valid;
    logic          s2_bank;
    logic [1:0]    s2_select;
    logic          s2_bypass;
    logic [26:0]   s2_tag;
    logic          s3_valid;
    logic          s3_bank;
    logic [1:0]    s3_op;
    logic [4:0]    s3_core;
    logic [1:0]    s3_class;
    logic          s3_allocate;
    logic          s3_cancel;
    logic          s3_room;
    logic          s3_take;
    logic          s3_wait;
    logic [63:0]   s4_new_entry;
    logic          s4_inject;
    logic          s4_commit;
    logic [4:0]    s4_core;
    logic [7:0]    s4_id;
    logic          s4_hit;
    logic          s4_parity_error;
    logic [31:0]   s4_sharers;
    logic          s4_displace;
    logic [31:0]   s4_hit_way;
    logic [31:0]   s4_victim_way;

    // channel results, channel 4b+c
    logic [31:0]   chan_hit;
    logic [31:0]   chan_valid;
    logic [127:0]  chan_class;
    logic [95:0]   chan_count;
    logic [7:0]    chan_parity_error;
    logic [255:0]  chan_sharers;
    logic [215:0]  chan_victim_tag;
    logic [255:0]  chan_victim_sharers;
    logic [26:0]   victim_tag;
    logic [31:0]   victim_sharers;

    // eviction tracker
    logic [35:0]   match_line;
    logic          match_hit;
    logic          entry_take;
    logic [1:0]    entry_take_class;
    logic          entry_return;
    logic [1:0]    entry_return_class;
    logic [3:0]    entry_ok;
    logic          alloc_valid;
    logic [35:0]   alloc_line;
    logic [31:0]   alloc_sharers;
    logic [1:0]    alloc_class;
    logic          entry_freed;
    logic [5:0]    match_index;
    logic [5:0]    alloc_index;
    logic [5:0]    freed_index;

    // tracker to release
    logic [TRACKER_DEPTH-1:0]   queued;
    logic [2*TRACKER_DEPTH-1:0] entry_class;
    logic [TRACKER_DEPTH-1:0]   alloc_select;
    logic [TRACKER_DEPTH-1:0]   entry_waited;
    logic [3:0]                 class_waited;
    logic [3:0]                 class_capped;
    logic [TRACKER_DEPTH-1:0]   pick;
    logic [TRACKER_DEPTH-1:0]   send_select;
    logic [35:0]                send_line;
    logic [31:0]                send_sharers;
    logic [6:0]                 send_id;
    logic                       sent_valid;
    logic [5:0]                 sent_index;

    // utility monitor
    logic          mon_s1_valid;
    logic [1:0]    mon_s1_class;
    logic [5:0]    mon_s1_index;
    logic [10:0]   mon_s1_ptag;

    // Close the core ports as the core reset takes effect. Their registered
    // handshakes would otherwise stay high for one more cycle, and a transfer in
    // that cycle would be lost in the reset.
    assign req_ready = queue_ready & core_rst_n;
    assign ack_ready = tracker_ack_ready & core_rst_n;
    assign rsp_valid = response_valid & core_rst_n;
    assign bi_valid = release_valid & core_rst_n;

    // scan chains are stitched after placement
    assign scan_out = 8'b0;

    sf_clock_reset u_clock_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .test_mode   (test_mode),
        .core_rst_n  (core_rst_n),
        .ctl_reset_n (ctl_reset_n),
        .ctl_open    (ctl_open),
        .ctl_clk     (ctl_clk),
        .ctl_phase   (ctl_phase)
    );

    sf_csr #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_csr (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .ctl_clk      (ctl_clk),
        .ctl_reset_n  (ctl_reset_n),
        .ctl_open     (ctl_open),
        .ctl_phase    (ctl_phase),
        .scan_en      (scan_en),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_awaddr   (axi_awaddr),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_araddr   (axi_araddr),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .class_map    (class_map),
        .quota        (quota),
        .bucket_cfg   (bucket_cfg),
        .enable       (enable),
        .inject_req   (inject_req),
        .inject_done  (inject_done),
        .parity_error (parity_error),
        .parity_set   (parity_set),
        .ack_drop     (ack_drop),
        .init_done    (init_done),
        .tracker_used (tracker_used),
        .mon_counters (mon_counters),
        .mon_halvings (mon_halvings)
    );

    sf_req_in u_req_in (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_valid  (req_valid),
        .req_ready  (queue_ready),
        .req_addr   (req_addr),
        .req_op     (req_op),
        .req_core   (req_core),
        .req_id     (req_id),
        .enable     (enable),
        .init_done  (init_done),
        .park_full          (park_full),
        .class_map          (class_map),
        .count_accept       (count_accept),
        .count_accept_class (count_accept_class),
        .stop_level         (stop_level),
        .req_stop           (req_stop),
        .head_valid         (head_valid),
        .head_line          (head_line),
        .head_op            (head_op),
        .head_core          (head_core),
        .head_id            (head_id),
        .head_class         (head_class),
        .head_take          (head_take)
    );

    sf_issue #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_issue (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .head_valid       (head_valid),
        .head_line        (head_line),
        .head_op          (head_op),
        .head_core        (head_core),
        .head_id          (head_id),
        .head_class       (head_class),
        .head_take        (head_take),
        .park_full        (park_full),
        .inject_req       (inject_req),
        .inject_done      (inject_done),
        .parity_error     (parity_error),
        .parity_set       (parity_set),
        .init_active      (init_active),
        .init_index       (init_index),
        .init_done        (init_done),
        .rsp_slot_ok      (rsp_slot_ok),
        .rsp_slot_take    (rsp_slot_take),
        .rsp_slot_return  (rsp_slot_return),
        .mem_ce           (mem_ce),
        .mem_we           (mem_we),
        .mem_addr         (mem_addr),
        .s2_valid         (s2_valid),
        .s2_bank          (s2_bank),
        .s2_select        (s2_select),
        .s2_bypass        (s2_bypass),
        .s2_tag           (s2_tag),
        .s3_valid         (s3_valid),
        .s3_bank          (s3_bank),
        .s3_op            (s3_op),
        .s3_core          (s3_core),
        .s3_class         (s3_class),
        .s3_allocate      (s3_allocate),
        .s3_cancel        (s3_cancel),
        .s3_room          (s3_room),
        .s3_take          (s3_take),
        .s3_wait          (s3_wait),
        .s4_new_entry     (s4_new_entry),
        .s4_inject        (s4_inject),
        .s4_parity_error  (s4_parity_error),
        .s4_displace      (s4_displace),
        .victim_tag       (victim_tag),
        .victim_sharers   (victim_sharers),
        .s4_commit        (s4_commit),
        .s4_core          (s4_core),
        .s4_id            (s4_id),
        .count_complete       (count_complete),
        .count_complete_class (count_complete_class),
        .match_line       (match_line),
        .match_hit        (match_hit),
        .match_index      (match_index),
        .entry_take         (entry_take),
        .entry_take_class   (entry_take_class),
        .entry_return       (entry_return),
        .entry_return_class (entry_return_class),
        .entry_ok           (entry_ok),
        .alloc_valid      (alloc_valid),
        .alloc_line       (alloc_line),
        .alloc_sharers    (alloc_sharers),
        .alloc_class      (alloc_class),
        .alloc_index      (alloc_index),
        .entry_freed      (entry_freed),
        .freed_index      (freed_index),
        .entry_waited     (entry_waited),
        .class_waited     (class_waited),
        .mon_s1_valid     (mon_s1_valid),
        .mon_s1_class     (mon_s1_class),
        .mon_s1_index     (mon_s1_index),
        .mon_s1_ptag      (mon_s1_ptag)
    );

    // tag channels and rank macro of each bank
    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar c = 0; c < 4; c++) begin : g_chan
            sf_tag_channel u_tag_channel (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .mem_ce         (mem_ce[b]),
                .mem_we         (mem_we[b]),
                .mem_addr       (mem_addr[8*b +: 8]),
                .init_active    (init_active),
                .s2_valid       (s2_valid),
                .s2_select      (s2_select[b]),
                .s2_bypass      (s2_bypass),
                .s2_tag         (s2_tag),
                .s3_valid       (s3_valid),
                .s3_op          (s3_op),
                .s3_core        (s3_core),
                .s4_hit_way     (s4_hit_way[16*b+4*c +: 4]),
                .s4_victim_way  (s4_victim_way[16*b+4*c +: 4]),
                .s4_new_entry   (s4_new_entry),
                .s4_inject      (s4_inject),
                .hit            (chan_hit[16*b+4*c +: 4]),
                .way_valid      (chan_valid[16*b+4*c +: 4]),
                .way_class      (chan_class[64*b+16*c +: 16]),
                .class_count    (chan_count[48*b+12*c +: 12]),
                .parity_error   (chan_parity_error[4*b+c]),
                .hit_sharers    (chan_sharers[128*b+32*c +: 32]),
                .victim_tag     (chan_victim_tag[108*b+27*c +: 27]),
                .victim_sharers (chan_victim_sharers[128*b+32*c +: 32])
            );
        end

        sf_sram_rank u_sram_rank (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (mem_ce[b]),
            .we      (mem_we[b]),
            .addr    (mem_addr[8*b +: 8]),
            .wdata   (rank_wdata),
            .rdata   (rank_rdata[b])
        );
    end

    sf_victim u_victim (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .init_active         (init_active),
        .rank_rdata0         (rank_rdata[0]),
        .rank_rdata1         (rank_rdata[1]),
        .rank_wdata          (rank_wdata),
        .s2_valid            (s2_valid),
        .s2_bank             (s2_bank),
        .s2_bypass           (s2_bypass),
        .s3_valid            (s3_valid),
        .s3_bank             (s3_bank),
        .s3_class            (s3_class),
        .s3_allocate         (s3_allocate),
        .s3_cancel           (s3_cancel),
        .s3_room             (s3_room),
        .quota               (quota),
        .chan_hit            (chan_hit),
        .chan_valid          (chan_valid),
        .chan_class          (chan_class),
        .chan_count          (chan_count),
        .chan_parity_error   (chan_parity_error),
        .chan_sharers        (chan_sharers),
        .chan_victim_tag     (chan_victim_tag),
        .chan_victim_sharers (chan_victim_sharers),
        .s3_take             (s3_take),
        .s3_wait             (s3_wait),
        .s4_hit              (s4_hit),
        .s4_parity_error     (s4_parity_error),
        .s4_sharers          (s4_sharers),
        .s4_displace         (s4_displace),
        .s4_hit_way          (s4_hit_way),
        .s4_victim_way       (s4_victim_way),
        .victim_tag          (victim_tag),
        .victim_sharers      (victim_sharers)
    );

    sf_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .match_line       (match_line),
        .match_hit        (match_hit),
        .match_index      (match_index),
        .entry_take         (entry_take),
        .entry_take_class   (entry_take_class),
        .entry_return       (entry_return),
        .entry_return_class (entry_return_class),
        .entry_ok           (entry_ok),
        .class_capped       (class_capped),
        .alloc_valid      (alloc_valid),
        .alloc_line       (alloc_line),
        .alloc_sharers    (alloc_sharers),
        .alloc_class      (alloc_class),
        .alloc_index      (alloc_index),
        .entry_freed      (entry_freed),
        .freed_index      (freed_index),
        .ack_valid        (ack_valid),
        .ack_id           (ack_id),
        .ack_core         (ack_core),
        .ack_ready        (tracker_ack_ready),
        .init_done        (init_done),
        .used             (tracker_used),
        .ack_drop         (ack_drop),
        .queued           (queued),
        .entry_class      (entry_class),
        .alloc_select     (alloc_select),
        .pick             (pick),
        .send_select      (send_select),
        .send_line        (send_line),
        .send_sharers     (send_sharers),
        .send_id          (send_id),
        .sent_valid       (sent_valid),
        .sent_index       (sent_index),
        .count_accept         (count_accept),
        .count_accept_class   (count_accept_class),
        .count_complete       (count_complete),
        .count_complete_class (count_complete_class),
        .stop_level           (stop_level)
    );

    sf_bi_release #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_bi_release (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .bucket_cfg   (bucket_cfg),
        .bi_valid     (release_valid),
        .bi_ready     (bi_ready),
        .bi_addr      (bi_addr),
        .bi_sharers   (bi_sharers),
        .bi_id        (bi_id),
        .queued       (queued),
        .entry_class  (entry_class),
        .alloc_select (alloc_select),
        .entry_waited (entry_waited),
        .class_waited (class_waited),
        .class_capped (class_capped),
        .pick         (pick),
        .send_select  (send_select),
        .send_line    (send_line),
        .send_sharers (send_sharers),
        .send_id      (send_id),
        .sent_valid   (sent_valid),
        .sent_index   (sent_index)
    );

    sf_rsp_out u_rsp_out (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_take       (rsp_slot_take),
        .slot_return     (rsp_slot_return),
        .slot_ok         (rsp_slot_ok),
        .s4_valid        (s4_commit),
        .s4_hit          (s4_hit),
        .s4_parity_error (s4_parity_error),
        .s4_sharers      (s4_sharers),
        .s4_core         (s4_core),
        .s4_id           (s4_id),
        .rsp_valid       (response_valid),
        .rsp_ready       (rsp_ready),
        .rsp_hit         (rsp_hit),
        .rsp_sharers     (rsp_sharers),
        .rsp_id          (rsp_id)
    );

    sf_monitor u_monitor (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .s1_valid    (mon_s1_valid),
        .s1_class    (mon_s1_class),
        .s1_index    (mon_s1_index),
        .s1_ptag     (mon_s1_ptag),
        .s4_commit   (s4_commit),
        .init_active (init_active),
        .init_index  (init_index),
        .counters    (mon_counters),
        .halvings    (mon_halvings)
    );

endmodule
