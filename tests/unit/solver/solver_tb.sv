// ============================================================================
// solver_tb.sv : unit testbench of the solver against the model's vectors
// ============================================================================

`timescale 1ns / 1ps

`include "kittery_defs.vh"

module solver_tb;

    localparam CASES_MAX = 256;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit and its covariance memory
    // ------------------------------------------------------------------------
    reg               cov_ready = 1'b0;
    reg               cov_half = 1'b0;
    reg [`DESC_W-1:0] cov_desc = '0;
    reg [31:0]        cov_diag_max = '0;
    wire              cov_release;
    wire              sol_rd_en;
    wire [7:0]        sol_rd_addr;
    reg  [31:0]       cov_re_rdata;
    reg  [31:0]       cov_im_rdata;
    reg               bs_free = 1'b1;
    wire              bs_wr_en;
    wire [3:0]        bs_wr_row;
    wire [3:0]        bs_wr_mask;
    wire [127:0]      bs_wr_data;
    wire              bs_commit;
    wire [`DESC_W-1:0] bs_commit_desc;

    kittery_solver dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .cov_ready      (cov_ready),
        .cov_half       (cov_half),
        .cov_desc       (cov_desc),
        .cov_diag_max   (cov_diag_max),
        .cov_release    (cov_release),
        .sol_rd_en      (sol_rd_en),
        .sol_rd_addr    (sol_rd_addr),
        .cov_re_rdata   (cov_re_rdata),
        .cov_im_rdata   (cov_im_rdata),
        .bs_free        (bs_free),
        .bs_wr_en       (bs_wr_en),
        .bs_wr_row      (bs_wr_row),
        .bs_wr_mask     (bs_wr_mask),
        .bs_wr_data     (bs_wr_data),
        .bs_commit      (bs_commit),
        .bs_commit_desc (bs_commit_desc)
    );

    // Read data three cycles after the request, junk otherwise
    reg [31:0] memory_re [0:255];
    reg [31:0] memory_im [0:255];
    reg [31:0] stage_re [1:2];
    reg [31:0] stage_im [1:2];
    reg        stage_valid [1:2];

    always @(posedge clk) begin
        stage_valid[1] <= sol_rd_en;
        stage_re[1]    <= memory_re[sol_rd_addr];
        stage_im[1]    <= memory_im[sol_rd_addr];
        stage_valid[2] <= stage_valid[1];
        stage_re[2]    <= stage_re[1];
        stage_im[2]    <= stage_im[1];
        cov_re_rdata   <= stage_valid[2] ? stage_re[2] : $urandom;
        cov_im_rdata   <= stage_valid[2] ? stage_im[2] : $urandom;
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    reg [63:0]  case_order    [0:CASES_MAX-1];
    reg [63:0]  case_half     [0:CASES_MAX-1];
    reg [63:0]  case_desc     [0:CASES_MAX-1];
    reg [63:0]  case_diag     [0:CASES_MAX-1];
    reg [63:0]  case_delay    [0:CASES_MAX-1];
    reg [31:0]  case_re       [0:CASES_MAX-1][0:77];
    reg [31:0]  case_im       [0:CASES_MAX-1][0:77];
    reg [63:0]  case_commit   [0:CASES_MAX-1];
    reg [63:0]  case_writes   [0:CASES_MAX-1];
    reg [31:0]  case_basis    [0:CASES_MAX-1][0:47];
    integer     cases;
    integer     errors = 0;
    integer     flip = -1;

    task automatic load_cases(input string path);
        integer file;
        integer status;
        reg [63:0] token;
        string header;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        status = $fgets(header, file);
        cases = 0;
        forever begin
            status = $fscanf(file, "%h", token);
            if (status != 1 || token == 0) begin
                break;
            end
            case_order[cases] = token;
            status = $fscanf(file, "%h", case_half[cases]);
            status = $fscanf(file, "%h", case_desc[cases]);
            status = $fscanf(file, "%h", case_diag[cases]);
            status = $fscanf(file, "%h", case_delay[cases]);
            for (int e = 0; e < 78; e++) begin
                status = $fscanf(file, "%h", case_re[cases][e]);
            end
            for (int e = 0; e < 78; e++) begin
                status = $fscanf(file, "%h", case_im[cases][e]);
            end
            status = $fscanf(file, "%h", case_commit[cases]);
            status = $fscanf(file, "%h", case_writes[cases]);
            for (int w = 0; w < 48; w++) begin
                status = $fscanf(file, "%h", case_basis[cases][w]);
            end
            cases++;
        end
        $fclose(file);
    endtask

    // ------------------------------------------------------------------------
    // Producer: one half after the other, the released half overwritten
    // ------------------------------------------------------------------------
    integer released = 0;

    task automatic produce();
        for (int c = 0; c < cases; c++) begin
            int h;
            h = case_half[c];
            for (int e = 0; e < 78; e++) begin
                memory_re[128 * h + e] = case_re[c][e];
                memory_im[128 * h + e] = case_im[c][e];
            end
            @(negedge clk);
            cov_ready    = 1'b1;
            cov_half     = h[0];
            cov_desc     = case_desc[c][`DESC_W-1:0];
            cov_diag_max = case_diag[c][31:0];
            while (!cov_release) begin
                @(negedge clk);
            end
            cov_ready = 1'b0;
            released++;
            for (int e = 0; e < 128; e++) begin
                memory_re[128 * h + e] = $urandom;
                memory_im[128 * h + e] = $urandom;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg [127:0] rows_seen [0:11];
    integer     row_count [0:11];
    integer     writes;
    integer     committed = 0;
    integer     start_cycle;
    integer     cycle = 0;
    integer     cycles_total [1:4];
    integer     cycles_max   [1:4];
    integer     cycles_cases [1:4];
    reg         reading = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Start of a detection, seen from the sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            // outputs are checked out of reset only
        end else if (bs_commit) begin
            check_commit();
        end
        if (rst_n && dut.state == 4'd0 && cov_ready) begin
            start_cycle = cycle;
            reading = 1'b1;
        end
        if (cov_release) begin
            reading = 1'b0;
        end
        if (sol_rd_en && !reading) begin
            $error("read after cov_release");
            errors++;
        end
        if (rst_n && dut.cordic_start && dut.u_cordic.busy) begin
            $error("CORDIC started while busy");
            errors++;
        end
        if (sol_rd_en && sol_rd_addr[7] != cov_half) begin
            $error("read outside the half: %h", sol_rd_addr);
            errors++;
        end
        if (rst_n && bs_wr_en) begin
            if (!bs_free) begin
                $error("basis write while the store is not free");
                errors++;
            end
            if (bs_wr_mask != 4'b1111) begin
                $error("basis write mask %b", bs_wr_mask);
                errors++;
            end
            rows_seen[bs_wr_row] = bs_wr_data;
            row_count[bs_wr_row]++;
            writes++;
        end
    end

    task automatic check_commit();
        int c;
        int k;
        int elapsed;
        reg [31:0] expected;
        reg [31:0] seen;
        c = committed;
        k = case_order[c];
        elapsed = cycle - start_cycle;
        if (bs_commit_desc !== case_commit[c][`DESC_W-1:0]) begin
            $error("case %0d: descriptor %h, expected %h", c, bs_commit_desc, case_commit[c]);
            errors++;
        end
        if (case_writes[c] == 0) begin
            if (writes != 0) begin
                $error("case %0d: %0d basis writes for an error detection", c, writes);
                errors++;
            end
        end else begin
            for (int m = 0; m < 12; m++) begin
                if (row_count[m] != 1) begin
                    $error("case %0d: row %0d written %0d times", c, m, row_count[m]);
                    errors++;
                end
                for (int j = 0; j < 4; j++) begin
                    expected = case_basis[c][4 * m + j];
                    if (c == flip && m == 0 && j == 0) begin
                        expected = expected ^ 32'h0001_0000;
                    end
                    seen = rows_seen[m][32 * j +: 32];
                    if (seen !== expected) begin
                        $error("case %0d: W(%0d,%0d) = %h, expected %h", c, m, j, seen, expected);
                        errors++;
                    end
                end
            end
            if (case_delay[c] == 0) begin
                cycles_total[k] += elapsed;
                cycles_cases[k]++;
                if (elapsed > cycles_max[k]) begin
                    cycles_max[k] = elapsed;
                end
            end
        end
        committed++;
        writes = 0;
        for (int m = 0; m < 12; m++) begin
            row_count[m] = 0;
        end
        // The store is busy for the next case's delay
        if (committed < cases && case_delay[committed] != 0) begin
            bs_free <= 1'b0;
            fork
                begin
                    repeat (case_delay[committed]) @(posedge clk);
                    bs_free <= 1'b1;
                end
            join_none
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        string path;
        if (!$value$plusargs("cases=%s", path)) begin
            path = "cases.hex";
        end
        void'($value$plusargs("flip=%d", flip));
        load_cases(path);
        for (int k = 1; k <= 4; k++) begin
            cycles_total[k] = 0;
            cycles_max[k] = 0;
            cycles_cases[k] = 0;
        end
        writes = 0;
        for (int m = 0; m < 12; m++) begin
            row_count[m] = 0;
        end
        if (case_delay[0] != 0) begin
            bs_free = 1'b0;
        end
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        fork
            produce();
        join_none
        fork
            begin
                repeat (cases * 2000) @(posedge clk);
                $error("timeout after %0d of %0d cases", committed, cases);
                errors++;
            end
            wait (committed == cases);
        join_any
        disable fork;
        repeat (10) @(posedge clk);
        for (int k = 1; k <= 4; k++) begin
            if (cycles_cases[k] > 0) begin
                $display("FIGURE solver_cycles_k%0d %0d (mean %0d over %0d cases)", k, cycles_max[k],
                         cycles_total[k] / cycles_cases[k], cycles_cases[k]);
            end
        end
        $display("%0d passed, %0d failed", errors == 0 ? committed : 0, errors == 0 ? 0 : 1);
        if (errors != 0) begin
            $fatal(1, "%0d mismatches", errors);
        end
        $finish;
    end

endmodule
