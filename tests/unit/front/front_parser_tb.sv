// ============================================================================
// front_parser_tb.sv : parser and snapshot queue unit testbench
// ============================================================================

`include "kittery_defs.vh"

module front_parser_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic [31:0]        tdata = '0;
    logic               tuser = 1'b0;
    logic               tlast = 1'b0;
    logic               tvalid = 1'b0;
    wire                tready;
    wire                q_wr_en;
    wire                q_wr_sel;
    wire [8:0]          q_wr_addr;
    wire [31:0]         q_wr_data;
    wire                q_push;
    wire [`DESC_W-1:0]  q_push_desc;
    wire                q_full;
    wire [2:0]          q_wr_slot;
    wire                q_valid;
    wire [`DESC_W-1:0]  q_head_desc;
    wire [2:0]          q_head_slot;
    logic               q_pop = 1'b0;
    logic               acc_rd_en = 1'b0;
    logic [8:0]         acc_rd_addr = '0;
    wire                acc_rd_grant;
    wire                sq0_cs, sq0_we, sq1_cs, sq1_we;
    wire [8:0]          sq0_addr, sq1_addr;
    wire [31:0]         sq0_wdata, sq1_wdata, sq0_rdata, sq1_rdata;
    wire                st_wr_en;
    wire [2:0]          st_wr_bank;
    wire [8:0]          st_wr_addr;
    wire [23:0]         st_wr_data;
    logic               scan_retire = 1'b0;

    kittery_parser u_parser (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .s_axis_tdata  (tdata),
        .s_axis_tuser  (tuser),
        .s_axis_tlast  (tlast),
        .s_axis_tvalid (tvalid),
        .s_axis_tready (tready),
        .q_wr_en       (q_wr_en),
        .q_wr_sel      (q_wr_sel),
        .q_wr_addr     (q_wr_addr),
        .q_wr_data     (q_wr_data),
        .q_push        (q_push),
        .q_push_desc   (q_push_desc),
        .q_full        (q_full),
        .q_wr_slot     (q_wr_slot),
        .st_wr_en      (st_wr_en),
        .st_wr_bank    (st_wr_bank),
        .st_wr_addr    (st_wr_addr),
        .st_wr_data    (st_wr_data),
        .scan_retire   (scan_retire)
    );

    kittery_queue u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .q_wr_en      (q_wr_en),
        .q_wr_sel     (q_wr_sel),
        .q_wr_addr    (q_wr_addr),
        .q_wr_data    (q_wr_data),
        .q_push       (q_push),
        .q_push_desc  (q_push_desc),
        .q_full       (q_full),
        .q_wr_slot    (q_wr_slot),
        .q_valid      (q_valid),
        .q_head_desc  (q_head_desc),
        .q_head_slot  (q_head_slot),
        .q_pop        (q_pop),
        .acc_rd_en    (acc_rd_en),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_grant (acc_rd_grant),
        .sq0_cs       (sq0_cs),
        .sq0_we       (sq0_we),
        .sq0_addr     (sq0_addr),
        .sq0_wdata    (sq0_wdata),
        .sq1_cs       (sq1_cs),
        .sq1_we       (sq1_we),
        .sq1_addr     (sq1_addr),
        .sq1_wdata    (sq1_wdata)
    );

    kittery_sram_512x32 u_sq_0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_cs    (sq0_cs),
        .req_we    (sq0_we),
        .req_addr  (sq0_addr),
        .req_wdata (sq0_wdata),
        .rdata     (sq0_rdata)
    );

    kittery_sram_512x32 u_sq_1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_cs    (sq1_cs),
        .req_we    (sq1_we),
        .req_addr  (sq1_addr),
        .req_wdata (sq1_wdata),
        .rdata     (sq1_rdata)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    localparam STATUS_LSB = 51;

    string  cases;
    int     errors = 0;
    longint cycle = 0;
    int     queued = 0;
    int     in_flight = 0;
    int     popped_since_reset = 0;
    int     detections = 0;
    int     sample_checks = 0;
    int     steering_writes = 0;
    int     blocked_cycles = 0;
    int     full_cycles = 0;
    int     steering_waits = 0;
    int     steering_busy = 0;
    longint stall_until = 0;
    bit     consumer_busy = 1'b0;
    bit     steering_pending = 1'b0;
    int     expected_fd;
    int     steering_fd;
    longint retire_due[$];

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= 20)
            $fatal(1, "front_parser: too many errors");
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
        if (tvalid && !tready && rst_n)
            blocked_cycles <= blocked_cycles + 1;
        if (q_full)
            full_cycles <= full_cycles + 1;
    end

    // Queue occupancy and detections between the queue and the lane exit
    always @(posedge clk) begin
        if (!rst_n) begin
            queued    <= 0;
            in_flight <= 0;
        end else begin
            if (q_push && queued == 8)
                fail("push into a full queue");
            if (q_full != (queued == 8))
                fail($sformatf("q_full %0d with %0d queued", q_full, queued));
            queued    <= queued + int'(q_push) - int'(q_pop);
            in_flight <= in_flight + int'(q_push) - int'(scan_retire);
        end
    end

    // ------------------------------------------------------------------------
    // Lanes: each popped detection retires after a random delay
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        scan_retire <= 1'b0;
        if (!rst_n) begin
            retire_due.delete();
        end else if (retire_due.size() != 0 && retire_due[0] <= cycle) begin
            void'(retire_due.pop_front());
            scan_retire <= 1'b1;
        end
    end

    logic        data_due;
    logic [23:0] data_word;

    // ------------------------------------------------------------------------
    // Steering writes: in order, and only with the lanes drained
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        string line;
        int    bank;
        int    address;
        int    word;
        if (rst_n && st_wr_en) begin
            steering_writes <= steering_writes + 1;
            if (in_flight != 0)
                fail($sformatf("steering write with %0d detections in flight", in_flight));
            if (!next_line(steering_fd, line))
                fail("steering write beyond the expected list");
            else begin
                void'($sscanf(line, "G %d %h %h", bank, address, word));
                if (st_wr_bank != bank[2:0] || st_wr_addr != address[8:0])
                    fail($sformatf("steering write %0d %03x, expected %0d %03x",
                                   st_wr_bank, st_wr_addr, bank, address));
                data_word <= word[23:0];
            end
        end
    end

    // Steering data, one cycle after its request
    always @(posedge clk) begin
        data_due <= rst_n && st_wr_en;
        if (rst_n && data_due && st_wr_data != data_word)
            fail($sformatf("steering data %06x, expected %06x", st_wr_data, data_word));
    end

    // ------------------------------------------------------------------------
    // Read returns from the queue SRAMs, three cycles after the grant
    // ------------------------------------------------------------------------
    logic        read_valid [0:2];
    logic [31:0] read_expect_0 [0:2];
    logic [31:0] read_expect_1 [0:2];
    logic [31:0] expect_0;
    logic [31:0] expect_1;

    always @(posedge clk) begin
        read_valid[0]    <= acc_rd_en && acc_rd_grant;
        read_expect_0[0] <= expect_0;
        read_expect_1[0] <= expect_1;
        for (int k = 1; k < 3; k++) begin
            read_valid[k]    <= read_valid[k - 1];
            read_expect_0[k] <= read_expect_0[k - 1];
            read_expect_1[k] <= read_expect_1[k - 1];
        end
        if (read_valid[2]) begin
            sample_checks <= sample_checks + 2;
            if (sq0_rdata !== read_expect_0[2] || sq1_rdata !== read_expect_1[2])
                fail($sformatf("sample words %08x %08x, expected %08x %08x",
                               sq0_rdata, sq1_rdata, read_expect_0[2], read_expect_1[2]));
        end
    end

    // ------------------------------------------------------------------------
    // Consumer: checks each head descriptor and its samples, then pops
    // ------------------------------------------------------------------------
    // Bench processes drive at the falling edge, so every input is steady
    // across the rising edge that samples it.
    initial begin : consumer
        string       line;
        logic [63:0] desc;
        logic [31:0] words [0:95];
        forever begin
            @(negedge clk);
            if (rst_n && q_valid && cycle >= stall_until) begin
                consumer_busy = 1'b1;
                detections++;
                if (!next_line(expected_fd, line)) begin
                    fail("detection beyond the expected list");
                    desc = '0;
                end else begin
                    void'($sscanf(line, "D %h", desc));
                end
                if (q_head_desc !== desc[`DESC_W-1:0])
                    fail($sformatf("descriptor %016x, expected %016x", q_head_desc, desc));
                if (q_head_slot !== popped_since_reset[2:0])
                    fail($sformatf("head slot %0d, expected %0d", q_head_slot, popped_since_reset % 8));
                if (!desc[STATUS_LSB + `STATUS_FRAME]) begin
                    for (int k = 0; k < 96; k++) begin
                        void'(next_line(expected_fd, line));
                        void'($sscanf(line, "S %h", words[k]));
                    end
                    for (int address = 0; address < 48; address++) begin
                        acc_rd_en   = 1'b1;
                        acc_rd_addr = {q_head_slot, address[5:0]};
                        expect_0    = words[(address / 12) * 12 + address % 12];
                        expect_1    = words[(address / 12 + 4) * 12 + address % 12];
                        while (!acc_rd_grant)
                            @(negedge clk);
                        @(negedge clk);
                    end
                    acc_rd_en = 1'b0;
                    repeat (4) @(negedge clk);
                end
                q_pop = 1'b1;
                @(negedge clk);
                q_pop = 1'b0;
                popped_since_reset++;
                retire_due.push_back(cycle + longint'($urandom_range(0, 200)));
                consumer_busy = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Source: offers the beats of parser.in
    // ------------------------------------------------------------------------
    task automatic wait_empty();
        repeat (4) @(negedge clk);
        while (queued != 0 || consumer_busy || q_push || q_valid)
            @(negedge clk);
    endtask

    initial begin : source
        string       line;
        int          fd;
        logic [31:0] data;
        int          user;
        int          last;
        int          gap;
        int          count;
        int          drain;

        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/front";
        fd          = $fopen({cases, "/parser.in"}, "r");
        expected_fd = $fopen({cases, "/parser.exp"}, "r");
        steering_fd = $fopen({cases, "/parser_steering.exp"}, "r");
        if (fd == 0 || expected_fd == 0 || steering_fd == 0)
            $fatal(1, "front_parser: cannot open the vectors in %s", cases);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        while (next_line(fd, line)) begin
            case (line[0])
                "B": begin
                    void'($sscanf(line, "B %h %d %d %d", data, user, last, gap));
                    if (gap != 0) begin
                        tvalid = 1'b0;
                        repeat (gap) @(negedge clk);
                    end
                    tvalid = 1'b1;
                    tdata  = data;
                    tuser  = user[0];
                    tlast  = last[0];
                    while (!tready)
                        @(negedge clk);

                    // Taken at the next rising edge
                    if (steering_pending && in_flight != 0)
                        fail("beat taken while a steering load waits for the lanes");
                    steering_pending = user[0] && data[31:28] == `TYPE_STEERING;
                    if (steering_pending)
                        steering_waits++;
                    if (steering_pending && in_flight != 0)
                        steering_busy++;
                    @(negedge clk);
                    tvalid = 1'b0;
                end
                "R": begin
                    void'($sscanf(line, "R %d %d", count, drain));
                    if (drain != 0)
                        wait_empty();
                    rst_n = 1'b0;
                    repeat (count) begin
                        @(negedge clk);
                        if (tready)
                            fail("ready during reset");
                        if (q_valid || q_full)
                            fail("queue not empty during reset");
                    end
                    steering_pending = 1'b0;
                    popped_since_reset = 0;
                    rst_n = 1'b1;
                end
                "S": begin
                    void'($sscanf(line, "S %d", count));
                    stall_until = cycle + count;
                end
                "W": begin
                    wait_empty();
                end
                default: fail({"unknown command ", line});
            endcase
        end
        tvalid = 1'b0;
        wait_empty();
        while (retire_due.size() != 0)
            @(negedge clk);
        repeat (4) @(negedge clk);

        if (next_line(expected_fd, line))
            fail({"expected detection never left the queue: ", line});
        if (next_line(steering_fd, line))
            fail({"expected steering write never made: ", line});
        if (in_flight != 0)
            fail($sformatf("%0d detections still in flight", in_flight));
        if (full_cycles == 0 || blocked_cycles == 0 || steering_busy == 0)
            fail("the queue never filled, ready never dropped or no load waited");

        $display("front_parser: %0d detections, %0d sample words, %0d steering writes",
                 detections, sample_checks, steering_writes);
        $display("front_parser: %0d steering loads, %0d behind detections in flight",
                 steering_waits, steering_busy);
        $display("front_parser: ready low for %0d offered cycles, queue full for %0d cycles",
                 blocked_cycles, full_cycles);
        if (errors != 0)
            $fatal(1, "front_parser: FAIL, %0d errors", errors);
        $display("front_parser: PASS");
        $finish;
    end

    initial begin : watchdog
        #20ms;
        $fatal(1, "front_parser: timeout");
    end

endmodule
