// SRAM clock gate check

`timescale 1ns/1ps

module sram_gate_tb;

    localparam int CYCLES = 20000;
    localparam int DRAIN = 200;
    localparam int SCAN_FIRST = 12000;
    localparam int SCAN_LAST = 13000;
    localparam int PRINT_LIMIT = 3;

    // The kit views OR the write data into the old word, so their reference
    // words merge the same way and keep unknown bits where no write set a one.
`ifdef KIT_VIEWS
    localparam logic [2:0] MERGE = 3'b011;
`else
    localparam logic [2:0] MERGE = 3'b000;
`endif

    logic clk;
    logic scan_en;
    logic [2:0] ce;
    logic [2:0] we;
    logic [2:0][7:0] addr;
    logic [2:0][255:0] wdata;
    wire [127:0] tag_rdata;
    wire [63:0] rank_rdata;
    wire [255:0] monitor_rdata;
    wire [2:0][255:0] rdata;
    wire [2:0] macro_clk;
    integer cycle = 0;
    integer total_errors;

    sf_sram_tag u_tag (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce[0]),
        .we      (we[0]),
        .addr    (addr[0]),
        .wdata   (wdata[0][127:0]),
        .rdata   (tag_rdata)
    );

    sf_sram_rank u_rank (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce[1]),
        .we      (we[1]),
        .addr    (addr[1]),
        .wdata   (wdata[1][63:0]),
        .rdata   (rank_rdata)
    );

    sf_sram_mon u_monitor (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce[2]),
        .we      (we[2]),
        .addr    (addr[2][5:0]),
        .wdata   (wdata[2]),
        .rdata   (monitor_rdata)
    );

    assign rdata[0] = tag_rdata;
    assign rdata[1] = rank_rdata;
    assign rdata[2] = monitor_rdata;

    // tap the macro clock pins
    assign macro_clk[0] = u_tag.u_ram.clk;
    assign macro_clk[1] = u_rank.u_ram.clk;
    assign macro_clk[2] = u_monitor.u_ram.clk;

    // drive the clock
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // count cycles
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic string macro_name(input integer index);
        case (index)
            0: macro_name = "tag";
            1: macro_name = "rank";
            default: macro_name = "monitor";
        endcase
    endfunction

    for (genvar m = 0; m < 3; m++) begin : lane
        localparam int WIDTH = m == 0 ? 128 : (m == 1 ? 64 : 256);
        localparam int DEPTH = m == 2 ? 64 : 256;
        localparam logic [255:0] MASK = {256{1'b1}} >> (256 - WIDTH);
        localparam int NONE = 0;
        localparam int READ = 1;
        localparam int HOLD = 2;

        logic [255:0] model [0:DEPTH-1];
        logic [255:0] expected;
        integer seed = 1001 + 17 * m;
        integer state = NONE;
        integer edge_due = 0;
        logic edge_ce;
        logic edge_scan;
        integer edges = 0;
        integer edges_seen = 0;
        integer enabled_cycles = 0;
        integer open_cycles = 0;
        integer read_checks = 0;
        integer hold_checks = 0;
        integer known_holds = 0;
        integer writes = 0;
        integer idle_run = 0;
        integer longest_hold = 0;
        integer read_errors = 0;
        integer hold_errors = 0;
        integer edge_errors = 0;
        integer coverage_errors = 0;
        integer errors = 0;

        // start with unknown words
        initial begin
            for (int address = 0; address < DEPTH; address++) begin
                model[address] = {256{1'bx}};
            end
        end

        // draw a random word
        task automatic random_word(output logic [255:0] word);
            for (int part = 0; part < 8; part++) begin
                word[32*part +: 32] = $random(seed);
            end
        endtask

        function automatic integer random_below(input integer limit, input integer value);
            random_below = $unsigned(value) % limit;
        endfunction

        // issue one access
        task automatic access(input logic write, input integer address, input logic [255:0] word);
            @(posedge clk);
            ce[m] <= 1'b1;
            we[m] <= write;
            addr[m] <= address;
            wdata[m] <= word & MASK;
        endtask

        // Keep address, write enable and data moving while idle, because a macro
        // that still saw its clock would act on them.
        task automatic idle(input integer count);
            logic [255:0] word;
            repeat (count) begin
                random_word(word);
                @(posedge clk);
                ce[m] <= 1'b0;
                we[m] <= $random(seed);
                addr[m] <= random_below(DEPTH, $random(seed));
                wdata[m] <= word & MASK;
            end
        endtask

        // pick an idle length
        function automatic integer stretch(input integer pick, input integer length);
            if (random_below(8, pick) == 0)
                stretch = 30 + random_below(61, length);
            else
                stretch = random_below(13, length);
        endfunction

        // drive the traffic
        initial begin : traffic
            logic [255:0] word;
            integer address;
            integer choice;
            integer count;

            @(posedge clk);

            // fill every word
            // A merging view starts with unknown words and only the ones of a
            // write become known. Every other word gets all ones, because the
            // hold check needs fully known words too.
            for (address = 0; address < DEPTH; address++) begin
                random_word(word);
                if (MERGE[m] && address % 2 == 0)
                    word = {256{1'b1}};
                access(1'b1, address, word);
                idle(random_below(3, $random(seed)));
            end

            // random reads, writes and idle stretches
            while (cycle < CYCLES) begin
                choice = random_below(10, $random(seed));
                address = random_below(DEPTH, $random(seed));
                if (choice < 5) begin
                    access(1'b0, address, {256{1'b0}});
                end else if (choice < 7) begin
                    random_word(word);
                    access(1'b1, address, word);
                    access(1'b0, address, {256{1'b0}});
                end else if (choice < 9) begin
                    count = 2 + random_below(3, $random(seed));
                    repeat (count) begin
                        access(1'b0, random_below(DEPTH, $random(seed)), {256{1'b0}});
                    end
                end else begin
                    random_word(word);
                    access(1'b1, address, word);
                end
                idle(stretch($random(seed), $random(seed)));
            end

            // stop for the drain
            idle(1);
        end

        // count the macro clock's rising edges
        always @(posedge macro_clk[m]) begin
            edges = edges + 1;
        end

        // note what the edge does to the macro
        always @(posedge clk) begin
            edge_ce = ce[m];
            edge_scan = scan_en;
            edge_due = (ce[m] === 1'b1) || (scan_en === 1'b1);
            if (ce[m] === 1'b1)
                enabled_cycles = enabled_cycles + 1;
            else if (scan_en === 1'b1)
                open_cycles = open_cycles + 1;

            // update the reference word or take the read word
            if (ce[m] === 1'b1 && we[m] === 1'b1) begin
                if (MERGE[m])
                    model[addr[m]] = model[addr[m]] | wdata[m];
                else
                    model[addr[m]] = wdata[m];
                writes = writes + 1;
                state = NONE;
            end else if (ce[m] === 1'b1) begin
                expected = model[addr[m]];
                state = READ;
                idle_run = 0;
            end else if (scan_en === 1'b1) begin
                state = NONE;
            end else if (state != NONE) begin
                state = HOLD;
                idle_run = idle_run + 1;
                if (idle_run > longest_hold)
                    longest_hold = idle_run;
            end
        end

        // check in the middle of each cycle
        always @(negedge clk) begin
            if (cycle > 0) begin
                if (edges - edges_seen != edge_due) begin
                    edge_errors = edge_errors + 1;
                    errors = errors + 1;
                    if (edge_errors <= PRINT_LIMIT)
                        $display("sram_gate: %s edge error at cycle %0d: %0d macro clock edges, expected %0d (ce %b, scan_en %b)",
                                 macro_name(m), cycle, edges - edges_seen, edge_due, edge_ce, edge_scan);
                end
                edges_seen = edges;

                if (state == READ) begin
                    read_checks = read_checks + 1;
                    if (rdata[m] !== (expected & MASK)) begin
                        read_errors = read_errors + 1;
                        errors = errors + 1;
                        if (read_errors <= PRINT_LIMIT)
                            $display("sram_gate: %s read error at cycle %0d: expected %h, got %h",
                                     macro_name(m), cycle, expected[WIDTH-1:0], rdata[m][WIDTH-1:0]);
                    end
                end else if (state == HOLD) begin
                    hold_checks = hold_checks + 1;
                    if (^(expected & MASK) !== 1'bx)
                        known_holds = known_holds + 1;
                    if (rdata[m] !== (expected & MASK)) begin
                        hold_errors = hold_errors + 1;
                        errors = errors + 1;
                        if (hold_errors <= PRINT_LIMIT)
                            $display("sram_gate: %s hold error at cycle %0d, idle cycle %0d after the read: expected %h, got %h",
                                     macro_name(m), cycle, idle_run, expected[WIDTH-1:0], rdata[m][WIDTH-1:0]);
                    end
                end
            end
        end

        // Fail a run that left out a case, because it would pass on too little.
        task automatic summarize;
            if (read_checks < 1000 || known_holds < 1000 || longest_hold < 30 || writes < DEPTH || open_cycles < 100) begin
                coverage_errors = coverage_errors + 1;
                errors = errors + 1;
                $display("sram_gate: %s coverage too low", macro_name(m));
            end
            if (edges != enabled_cycles + open_cycles) begin
                edge_errors = edge_errors + 1;
                errors = errors + 1;
                $display("sram_gate: %s edge total error: %0d macro clock edges, expected %0d",
                         macro_name(m), edges, enabled_cycles + open_cycles);
            end
            $display("sram_gate: %s: %0d writes, %0d reads, %0d hold cycles (%0d fully known), longest hold %0d cycles",
                     macro_name(m), writes, read_checks, hold_checks, known_holds, longest_hold);
            $display("sram_gate: %s: %0d macro clock edges for %0d cycles with ce high and %0d scan cycles with ce low",
                     macro_name(m), edges, enabled_cycles, open_cycles);
            $display("sram_gate: %s errors: read %0d, hold %0d, edge %0d, coverage %0d",
                     macro_name(m), read_errors, hold_errors, edge_errors, coverage_errors);
        endtask
    end

    // run the phases and give the verdict
    initial begin
`ifdef KIT_VIEWS
        $display("sram_gate: tag and rank on the kit views, which merge writes by OR");
        $display("sram_gate: monitor on its own model only, because the kit has only a blackbox of fakeram7_64x256");
`else
        $display("sram_gate: tag, rank and monitor on the own models");
`endif

        // Set the inputs after time zero so that the clock gate's latch sees
        // them change while the clock is low.
        #1;
        scan_en = 1'b0;
        ce = '0;
        we = '0;
        addr = '0;
        wdata = '0;

        $display("sram_gate: filling the macros, then random traffic for %0d cycles", CYCLES);
        while (cycle < CYCLES + DRAIN) begin
            @(posedge clk);
            if (cycle % 2000 == 0 && cycle > 0)
                $display("sram_gate: cycle %0d, %0d errors so far", cycle,
                         lane[0].errors + lane[1].errors + lane[2].errors);
            if (cycle == SCAN_FIRST) begin
                $display("sram_gate: scan_en high, gates open");
                scan_en <= 1'b1;
            end
            if (cycle == SCAN_LAST) begin
                $display("sram_gate: scan_en low, gates follow ce");
                scan_en <= 1'b0;
            end
        end
        @(negedge clk);

        lane[0].summarize();
        lane[1].summarize();
        lane[2].summarize();
        total_errors = lane[0].errors + lane[1].errors + lane[2].errors;
        if (total_errors == 0) begin
            $display("sram_gate: PASS");
            $finish;
        end
        $display("sram_gate: FAIL (%0d errors)", total_errors);
        $fatal(1);
    end

endmodule
