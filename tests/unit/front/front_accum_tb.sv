// ============================================================================
// front_accum_tb.sv : accumulator unit testbench
// ============================================================================

`include "kittery_defs.vh"

module front_accum_tb;

    localparam STATUS_LSB  = 51;
    localparam CYCLE_LIMIT = 340;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    wire                q_valid;
    wire [`DESC_W-1:0]  q_head_desc;
    wire [2:0]          q_head_slot;
    wire                q_pop;
    wire                acc_rd_en;
    wire [8:0]          acc_rd_addr;
    logic               acc_rd_grant = 1'b1;
    wire [31:0]         sq0_rdata;
    wire [31:0]         sq1_rdata;
    wire                cov_cs;
    wire                cov_we;
    wire [7:0]          cov_addr;
    wire [31:0]         cov_wdata_re;
    wire [31:0]         cov_wdata_im;
    wire [31:0]         cov_re_rdata;
    wire [31:0]         cov_im_rdata;
    logic               sol_rd_en = 1'b0;
    logic [7:0]         sol_rd_addr = '0;
    wire                cov_ready;
    wire                cov_half;
    wire [`DESC_W-1:0]  cov_desc;
    wire [31:0]         cov_diag_max;
    logic               cov_release = 1'b0;

    kittery_accum u_accum (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .q_valid      (q_valid),
        .q_head_desc  (q_head_desc),
        .q_head_slot  (q_head_slot),
        .q_pop        (q_pop),
        .acc_rd_en    (acc_rd_en),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_grant (acc_rd_grant),
        .sq0_rdata    (sq0_rdata),
        .sq1_rdata    (sq1_rdata),
        .cov_cs       (cov_cs),
        .cov_we       (cov_we),
        .cov_addr     (cov_addr),
        .cov_wdata_re (cov_wdata_re),
        .cov_wdata_im (cov_wdata_im),
        .sol_rd_en    (sol_rd_en),
        .sol_rd_addr  (sol_rd_addr),
        .cov_ready    (cov_ready),
        .cov_half     (cov_half),
        .cov_desc     (cov_desc),
        .cov_diag_max (cov_diag_max),
        .cov_release  (cov_release)
    );

    // Queue SRAMs; a missing grant stands for a parser write
    kittery_sram_512x32 u_sq_0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_cs    (acc_rd_en & acc_rd_grant),
        .req_we    (1'b0),
        .req_addr  (acc_rd_addr),
        .req_wdata (32'd0),
        .rdata     (sq0_rdata)
    );

    kittery_sram_512x32 u_sq_1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_cs    (acc_rd_en & acc_rd_grant),
        .req_we    (1'b0),
        .req_addr  (acc_rd_addr),
        .req_wdata (32'd0),
        .rdata     (sq1_rdata)
    );

    kittery_sram_256x32 u_cov_re (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_cs    (cov_cs),
        .req_we    (cov_we),
        .req_addr  (cov_addr),
        .req_wdata (cov_wdata_re),
        .rdata     (cov_re_rdata)
    );

    kittery_sram_256x32 u_cov_im (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_cs    (cov_cs),
        .req_we    (cov_we),
        .req_addr  (cov_addr),
        .req_wdata (cov_wdata_im),
        .rdata     (cov_im_rdata)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    string  cases;
    int     errors = 0;
    longint cycle = 0;
    int     grant_percent = 100;
    int     solver_passes = 1;
    bit     isolated = 1'b0;
    int     detections = 0;
    int     word_checks = 0;
    int     worst_cycles = 0;
    int     buffer_peak = 0;
    int     stall_cycles = 0;
    longint valid_since = -1;
    bit     measure = 1'b0;

    // Bench queue: entries are pushed at the falling edge and popped by q_pop
    logic [`DESC_W-1:0] entry_desc [0:7];
    logic [2:0]         entry_slot [0:7];
    int                 pushed = 0;
    int                 popped = 0;
    longint             pop_cycle = 0;

    assign q_valid     = (pushed != popped);
    assign q_head_desc = entry_desc[popped % 8];
    assign q_head_slot = entry_slot[popped % 8];

    wire head_error = |q_head_desc[STATUS_LSB + 2 : STATUS_LSB];

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= 20)
            $fatal(1, "front_accum: too many errors");
    endtask

    function automatic bit next_line(input int fd, output string line);
        while ($fgets(line, fd)) begin
            if (line.len() > 1 && line[0] != "#")
                return 1'b1;
        end
        return 1'b0;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (q_pop) begin
            if (!q_valid)
                fail("pop of an empty queue");
            popped    <= popped + 1;
            pop_cycle <= cycle;
        end
        if (acc_rd_en && q_valid && head_error)
            fail("read for an error detection");
        if (acc_rd_en && (acc_rd_addr[8:6] != q_head_slot || acc_rd_addr[5:0] >= 6'd48))
            fail($sformatf("read at %03x outside slot %0d", acc_rd_addr, q_head_slot));
        if (acc_rd_en && !q_valid)
            fail("read with no detection at the head");
        if (cov_we && cov_ready && cov_addr[7] == cov_half)
            fail("write into the half the solver holds");
        if (u_accum.buffer_count > 3'd4)
            fail("write buffer overflow");
        if (int'(u_accum.buffer_count) > buffer_peak)
            buffer_peak <= int'(u_accum.buffer_count);
        if (acc_rd_en && !acc_rd_grant)
            stall_cycles <= stall_cycles + 1;
    end

    // Grant drops at random, as parser writes would take the port
    always @(negedge clk)
        acc_rd_grant = ($urandom_range(0, 99) < grant_percent);

    // Cycle count of an isolated detection: q_valid to cov_ready
    always @(posedge clk) begin
        if (measure && q_valid && valid_since < 0)
            valid_since <= cycle;
        if (measure && cov_ready && valid_since >= 0) begin
            if (cycle - valid_since > worst_cycles)
                worst_cycles <= int'(cycle - valid_since);
            valid_since <= -1;
            measure     <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Solver: checks every word of each ready half, then releases it
    // ------------------------------------------------------------------------
    logic        cov_valid [0:2];
    logic [31:0] cov_expect_re [0:2];
    logic [31:0] cov_expect_im [0:2];
    logic [7:0]  cov_read_addr [0:2];
    logic [31:0] expect_re;
    logic [31:0] expect_im;

    always @(posedge clk) begin
        cov_valid[0]     <= sol_rd_en;
        cov_expect_re[0] <= expect_re;
        cov_expect_im[0] <= expect_im;
        cov_read_addr[0] <= sol_rd_addr;
        for (int k = 1; k < 3; k++) begin
            cov_valid[k]     <= cov_valid[k - 1];
            cov_expect_re[k] <= cov_expect_re[k - 1];
            cov_expect_im[k] <= cov_expect_im[k - 1];
            cov_read_addr[k] <= cov_read_addr[k - 1];
        end
        if (cov_valid[2]) begin
            word_checks <= word_checks + 1;
            if (cov_re_rdata !== cov_expect_re[2] || cov_im_rdata !== cov_expect_im[2])
                fail($sformatf("covariance word %02x: %08x %08x, expected %08x %08x", cov_read_addr[2],
                               cov_re_rdata, cov_im_rdata, cov_expect_re[2], cov_expect_im[2]));
        end
    end

    initial begin : solver
        int          fd;
        string       line;
        logic [63:0] desc;
        logic [31:0] diag;
        logic [31:0] words_re [0:77];
        logic [31:0] words_im [0:77];
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/front";
        fd = $fopen({cases, "/accum.exp"}, "r");
        if (fd == 0)
            $fatal(1, "front_accum: cannot open %s/accum.exp", cases);
        forever begin
            @(negedge clk);
            if (!cov_ready)
                continue;
            detections++;
            if (!next_line(fd, line)) begin
                fail("covariance half beyond the expected list");
                desc = '0;
                diag = '0;
            end else begin
                void'($sscanf(line, "C %h %h", desc, diag));
            end
            if (cov_desc !== desc[`DESC_W-1:0] || cov_diag_max !== diag)
                fail($sformatf("half %0d descriptor %016x diagonal %08x, expected %016x %08x",
                               cov_half, cov_desc, cov_diag_max, desc, diag));
            if (desc[STATUS_LSB + 2 -: 3] == 3'd0) begin
                for (int e = 0; e < 78; e++) begin
                    void'(next_line(fd, line));
                    void'($sscanf(line, "%h %h", words_re[e], words_im[e]));
                end
                for (int pass = 0; pass < solver_passes; pass++) begin
                    for (int e = 0; e < 78; e++) begin
                        sol_rd_en   = 1'b1;
                        sol_rd_addr = {cov_half, e[6:0]};
                        expect_re   = words_re[e];
                        expect_im   = words_im[e];
                        @(negedge clk);
                    end
                end
                sol_rd_en = 1'b0;
                repeat (4) @(negedge clk);
            end
            cov_release = 1'b1;
            @(negedge clk);
            cov_release = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Source: fills queue slots and pushes descriptors
    // ------------------------------------------------------------------------
    initial begin : source
        int          fd;
        string       line;
        string       kind;
        logic [63:0] desc;
        int          slot;
        int          passes;
        int          release_delay;
        int          alone;
        logic [31:0] word;

        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/front";
        fd = $fopen({cases, "/accum.in"}, "r");
        if (fd == 0)
            $fatal(1, "front_accum: cannot open %s/accum.in", cases);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        while (next_line(fd, line)) begin
            if (line[0] == "M") begin
                void'($sscanf(line, "M %d %d %d %d", grant_percent, passes, release_delay, alone));
                solver_passes = (passes < 1) ? 1 : passes;
                isolated      = (alone != 0);
                continue;
            end
            void'($sscanf(line, "D %h %d", desc, slot));

            // The slot must have left the queue, or the block must be idle.
            // Counters, not q_valid: a net is not updated inside this process.
            // A popped slot is rewritten no sooner than the parser could: its
            // last reads are still in the SRAM for two cycles after the pop.
            while (pushed - popped >= 8 || (pushed >= 8 && cycle < pop_cycle + 4)
                   || (isolated && (pushed != popped || cov_ready || u_accum.half_busy != 2'b00)))
                @(negedge clk);

            for (int k = 0; k < 96; k++) begin
                void'(next_line(fd, line));
                void'($sscanf(line, "%h", word));
                if (k < 48)
                    u_sq_0.u_macro.mem[slot * 64 + k] = word;
                else
                    u_sq_1.u_macro.mem[slot * 64 + k - 48] = word;
            end
            entry_desc[pushed % 8] = desc[`DESC_W-1:0];
            entry_slot[pushed % 8] = slot[2:0];
            measure = isolated && desc[STATUS_LSB + 2 -: 3] == 3'd0;
            pushed++;
        end

        @(negedge clk);
        while (pushed != popped || cov_ready || u_accum.half_busy != 2'b00)
            @(negedge clk);
        repeat (8) @(negedge clk);

        if (next_line(fd, line))
            fail("unread input");
        if (detections != pushed)
            fail($sformatf("%0d halves handed over for %0d detections", detections, pushed));
        if (worst_cycles == 0)
            fail("no isolated detection was measured");
        if (worst_cycles > CYCLE_LIMIT)
            fail($sformatf("isolated detection took %0d cycles, limit %0d", worst_cycles, CYCLE_LIMIT));
        if (buffer_peak < 4)
            fail("the write buffer never filled");

        $display("front_accum: %0d detections, %0d covariance words, %0d grant stalls, buffer peak %0d",
                 detections, word_checks, stall_cycles, buffer_peak);
        $display("FIGURE accum_cycles %0d", worst_cycles);
        if (errors != 0)
            $fatal(1, "front_accum: FAIL, %0d errors", errors);
        $display("front_accum: PASS");
        $finish;
    end

    initial begin : watchdog
        #5ms;
        $fatal(1, "front_accum: timeout");
    end

endmodule
