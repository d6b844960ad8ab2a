// ============================================================================
// scan_tb.sv : basis store, scan unit and lanes against the model
// ============================================================================

`timescale 1ps / 1ps

`include "kittery_defs.vh"

module scan_tb;

    parameter LANES = 3;

    localparam PERIOD     = 9615;
    localparam MAX_COUNT  = 32;
    localparam CAPACITY   = 16;
    localparam WINDOW     = 10;
    localparam INTERVALS  = 6;
    localparam LIMIT      = 900000;
    localparam PASSES     = 4;
    localparam LAG        = 4;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [23:0]  grid     [0:3071];
    reg [62:0]  descs    [0:MAX_COUNT-1];
    reg [127:0] rows     [0:MAX_COUNT*12-1];
    reg [31:0]  expected [0:MAX_COUNT*256-1];
    reg [31:0]  count_word [0:0];
    integer     count;
    reg [1023:0] cases;

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/scan";
        end
        $readmemh({cases, "/count.hex"}, count_word);
        count = count_word[0];
        if (count < 1 || count > MAX_COUNT) begin
            $fatal(1, "count.hex holds %0d detections", count);
        end
        $readmemh({cases, "/grid.hex"}, grid);
        $readmemh({cases, "/desc.hex"}, descs, 0, count - 1);
        $readmemh({cases, "/basis.hex"}, rows, 0, 12 * count - 1);
        $readmemh({cases, "/expected.hex"}, expected, 0, 256 * count - 1);
    end

    function automatic bit is_error(input reg [62:0] desc);
        reg [3:0] status;
        status = desc[`DESC_STATUS];
        return status[`STATUS_FRAME] | status[`STATUS_GRID] | status[`STATUS_SETTINGS];
    endfunction

    function automatic integer beats(input reg [62:0] desc);
        reg [2:0] order;
        order = desc[`DESC_ORDER];
        return is_error(desc) ? 1 : 1 + order;
    endfunction

    // Bench random numbers, repeatable for a seed
    reg [31:0] random_state = 32'h1234_5678;

    function automatic integer random_below(input integer limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state % limit;
    endfunction

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    reg                  clk = 1'b0;
    reg                  rst_n = 1'b0;

    reg                  bs_wr_en = 1'b0;
    reg  [3:0]           bs_wr_row = 4'd0;
    reg  [3:0]           bs_wr_mask = 4'd0;
    reg  [127:0]         bs_wr_data = 128'd0;
    reg                  bs_commit = 1'b0;
    reg  [62:0]          bs_commit_desc = 63'd0;
    wire                 bs_free;
    wire                 bs_valid;
    wire [62:0]          bs_desc;
    wire                 bs_buf;
    wire                 bs_take;
    wire [1:0]           bs_release;
    wire [3:0]           bs_row;
    wire [127:0]         row_bus0;
    wire [127:0]         row_bus1;

    wire [5:0]           st_cs;
    wire [5:0]           st_we;
    wire [6*9-1:0]       st_addr;
    wire [6*32-1:0]      st_rdata;
    reg                  st_wr_en = 1'b0;
    reg  [2:0]           st_wr_bank = 3'd0;
    reg  [8:0]           st_wr_addr = 9'd0;
    reg  [23:0]          st_wr_data = 24'd0;
    reg  [23:0]          st_wr_word = 24'd0;

    wire                 scan_retire;
    reg  [5:0]           rs_space = CAPACITY;
    wire                 rs_take;
    wire [2:0]           rs_count;
    wire                 pk_start;
    wire [62:0]          pk_start_desc;
    wire                 pk_start_par;
    wire [LANES-1:0]     pk_valid;
    wire [LANES*32-1:0]  pk_d;
    wire [LANES*8-1:0]   pk_angle;
    wire [LANES-1:0]     pk_par;

    kittery_basis u_basis (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .bs_wr_en       (bs_wr_en),
        .bs_wr_row      (bs_wr_row),
        .bs_wr_mask     (bs_wr_mask),
        .bs_wr_data     (bs_wr_data),
        .bs_commit      (bs_commit),
        .bs_commit_desc (bs_commit_desc),
        .bs_free        (bs_free),
        .bs_valid       (bs_valid),
        .bs_desc        (bs_desc),
        .bs_buf         (bs_buf),
        .bs_take        (bs_take),
        .bs_release     (bs_release),
        .bs_row         (bs_row),
        .row_bus0       (row_bus0),
        .row_bus1       (row_bus1)
    );

    kittery_scan #(.LANES(LANES)) u_scan (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .bs_valid      (bs_valid),
        .bs_desc       (bs_desc),
        .bs_buf        (bs_buf),
        .bs_take       (bs_take),
        .bs_release    (bs_release),
        .bs_row        (bs_row),
        .row_bus0      (row_bus0),
        .row_bus1      (row_bus1),
        .st_cs         (st_cs),
        .st_we         (st_we),
        .st_addr       (st_addr),
        .st_rdata      (st_rdata),
        .st_wr_en      (st_wr_en),
        .st_wr_bank    (st_wr_bank),
        .st_wr_addr    (st_wr_addr),
        .scan_retire   (scan_retire),
        .rs_space      (rs_space),
        .rs_take       (rs_take),
        .rs_count      (rs_count),
        .pk_start      (pk_start),
        .pk_start_desc (pk_start_desc),
        .pk_start_par  (pk_start_par),
        .pk_valid      (pk_valid),
        .pk_d          (pk_d),
        .pk_angle      (pk_angle),
        .pk_par        (pk_par)
    );

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : gen_bank
            scan_tb_bank u_bank (
                .clk       (clk),
                .req_cs    (st_cs[b]),
                .req_we    (st_we[b]),
                .req_addr  (st_addr[9 * b +: 9]),
                .req_wdata ({8'h00, st_wr_data}),
                .rdata     (st_rdata[32 * b +: 32])
            );
        end
    endgenerate

    always #(PERIOD / 2) clk = !clk;

    integer cycle = 0;
    integer errors = 0;
    integer checked = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Solver: writes each basis as soon as a buffer is free
    // ------------------------------------------------------------------------
    // Pass 0 commits back to back. Pass 1 waits a random time before some
    // detections and writes every third basis in two halves by column mask.
    integer committed = 0;
    integer solver_row = 0;
    integer solver_half = 0;
    integer solver_wait = 0;
    integer solver_state = 0;
    integer pass = -1;
    integer restart = 0;
    reg     releasing = 1'b0;

    wire [31:0] solver_index = committed % count;

    always @(posedge clk) begin
        bs_wr_en  <= 1'b0;
        bs_commit <= 1'b0;
        if (!rst_n) begin
            // A write in the first cycle after reset
            committed    <= restart;
            solver_state <= 0;
            if (releasing && !is_error(descs[restart % count])) begin
                bs_wr_en     <= 1'b1;
                bs_wr_row    <= 4'd0;
                bs_wr_mask   <= 4'b1111;
                bs_wr_data   <= rows[(restart % count) * 12];
                solver_row   <= 1;
                solver_half  <= 0;
                solver_state <= 2;
            end
        end else if (pass >= 0 && pass < PASSES) begin
            case (solver_state)
                0: begin
                    if (committed < count * (pass + 1)) begin
                        solver_wait  <= (pass != 0 && random_below(3) == 0) ? random_below(2500) : 0;
                        solver_state <= 1;
                    end
                end
                1: begin
                    if (solver_wait > 0) begin
                        solver_wait <= solver_wait - 1;
                    end else if (bs_free) begin
                        solver_row   <= 0;
                        solver_half  <= 0;
                        solver_state <= is_error(descs[solver_index]) ? 3 : 2;
                    end
                end
                2: begin
                    bs_wr_en   <= 1'b1;
                    bs_wr_row  <= solver_row[3:0];
                    bs_wr_data <= rows[solver_index * 12 + solver_row];
                    if (pass != 0 && solver_index % 3 == 2) begin
                        // Masked-off columns carry garbage
                        bs_wr_mask <= solver_half == 0 ? 4'b0011 : 4'b1100;
                        bs_wr_data <= solver_half == 0 ?
                            {64'hbad0_bad0_bad0_bad0, rows[solver_index * 12 + solver_row][63:0]} :
                            {rows[solver_index * 12 + solver_row][127:64], 64'hbad1_bad1_bad1_bad1};
                    end else begin
                        bs_wr_mask <= 4'b1111;
                    end
                    if (solver_row == 11) begin
                        solver_row <= 0;
                        if (pass != 0 && solver_index % 3 == 2 && solver_half == 0) begin
                            solver_half <= 1;
                        end else begin
                            solver_state <= 3;
                        end
                    end else begin
                        solver_row <= solver_row + 1;
                    end
                    if (!bs_free) begin
                        fail("bs_free fell while the solver was writing");
                    end
                end
                3: begin
                    bs_commit      <= 1'b1;
                    bs_commit_desc <= descs[solver_index];
                    committed      <= committed + 1;
                    solver_state   <= 0;
                end
                default: solver_state <= 0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Detections as the scan unit announces them
    // ------------------------------------------------------------------------
    integer started = 0;
    integer announced = 0;
    integer start_cycle  [0:PASSES*MAX_COUNT-1];
    integer first_cycle  [0:PASSES*MAX_COUNT-1];
    integer done_cycle   [0:PASSES*MAX_COUNT-1];
    integer start_par    [0:PASSES*MAX_COUNT-1];
    integer stream       [0:PASSES*MAX_COUNT-1];
    integer stream_tail = 0;
    integer stream_head = 0;
    integer next_angle = 0;

    // Retire and release events waiting for their pulse
    integer retire_due   [0:2*PASSES*MAX_COUNT-1];
    integer retire_tail = 0;
    integer retire_head = 0;
    integer release_due  [0:1][0:2*PASSES*MAX_COUNT-1];
    integer release_tail [0:1];
    integer release_head [0:1];
    integer retired = 0;

    initial begin
        release_tail[0] = 0;
        release_tail[1] = 0;
        release_head[0] = 0;
        release_head[1] = 0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            started = restart;
            stream_head = 0;
            stream_tail = 0;
        end else begin
            if (pk_start) begin
                if (started >= committed) begin
                    fail("more detections started than committed");
                end else begin
                    if (pk_start_desc !== descs[started % count]) begin
                        fail($sformatf("pk_start_desc %h, expected %h", pk_start_desc, descs[started % count]));
                    end
                    if (!rs_take) begin
                        fail("pk_start without rs_take");
                    end
                    if (rs_count != beats(descs[started % count])) begin
                        fail($sformatf("rs_count %0d, expected %0d", rs_count, beats(descs[started % count])));
                    end
                    start_cycle[started] = cycle;
                    start_par[started] = pk_start_par;
                    if (is_error(descs[started % count])) begin
                        done_cycle[started] = cycle;
                        retire_due[retire_tail] = cycle;
                        retire_tail = retire_tail + 1;
                        release_due[pk_start_par][release_tail[pk_start_par]] = cycle;
                        release_tail[pk_start_par] = release_tail[pk_start_par] + 1;
                    end else begin
                        stream[stream_tail] = started;
                        stream_tail = stream_tail + 1;
                    end
                    started = started + 1;
                    announced = announced + 1;
                end
            end
            if (rs_take && !pk_start) begin
                fail("rs_take without pk_start");
            end
            if (bs_take != pk_start) begin
                fail("bs_take and pk_start differ");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Values: one stream of pairs, lane 0 lowest, checked against the model
    // ------------------------------------------------------------------------
    integer l;
    integer current;
    integer straddles = 0;
    integer partial_rounds = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_angle = 0;
        end else if (pk_valid != 0) begin
            if (((pk_valid + 1) & pk_valid) != 0) begin
                fail($sformatf("pk_valid %b is not a run from lane 0", pk_valid));
            end
            if (pk_valid != {LANES{1'b1}}) begin
                partial_rounds = partial_rounds + 1;
            end
            if ((pk_par & pk_valid) != 0 && (~pk_par & pk_valid) != 0) begin
                straddles = straddles + 1;
            end
            for (l = 0; l < LANES; l = l + 1) begin
                if (pk_valid[l]) begin
                    if (stream_head >= stream_tail) begin
                        fail("value with no detection in the lanes");
                    end else begin
                        current = stream[stream_head];
                        if (next_angle == 0) begin
                            first_cycle[current] = cycle;
                        end
                        if (pk_angle[8 * l +: 8] != next_angle[7:0] || pk_par[l] != start_par[current][0]) begin
                            fail($sformatf("lane %0d: angle %0d par %0d, expected detection %0d angle %0d par %0d",
                                           l, pk_angle[8 * l +: 8], pk_par[l], current, next_angle, start_par[current]));
                        end
                        if (pk_d[32 * l +: 32] != expected[(current % count) * 256 + next_angle]) begin
                            fail($sformatf("detection %0d angle %0d: d %0d, expected %0d", current, next_angle,
                                           pk_d[32 * l +: 32], expected[(current % count) * 256 + next_angle]));
                        end
                        checked = checked + 1;
                        next_angle = next_angle + 1;
                        if (next_angle == 256) begin
                            next_angle = 0;
                            done_cycle[current] = cycle;
                            stream_head = stream_head + 1;
                            retire_due[retire_tail] = cycle;
                            retire_tail = retire_tail + 1;
                            release_due[start_par[current]][release_tail[start_par[current]]] = cycle;
                            release_tail[start_par[current]] = release_tail[start_par[current]] + 1;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Retire pulses and buffer releases, each within LAG cycles of its cause
    // ------------------------------------------------------------------------
    integer buffer;

    always @(posedge clk) begin
        if (!rst_n) begin
            retire_head = retire_tail;
            release_head[0] = release_tail[0];
            release_head[1] = release_tail[1];
        end else begin
            if (scan_retire) begin
                if (retire_head >= retire_tail) begin
                    fail("scan_retire with nothing to retire");
                end else begin
                    retire_head = retire_head + 1;
                    retired = retired + 1;
                end
            end
            if (retire_head < retire_tail && cycle - retire_due[retire_head] > LAG) begin
                fail("scan_retire late");
                retire_head = retire_head + 1;
            end
            for (buffer = 0; buffer < 2; buffer = buffer + 1) begin
                if (bs_release[buffer]) begin
                    if (release_head[buffer] >= release_tail[buffer]) begin
                        fail($sformatf("bs_release[%0d] with nothing to release", buffer));
                    end else begin
                        release_head[buffer] = release_head[buffer] + 1;
                    end
                end
                if (release_head[buffer] < release_tail[buffer] &&
                    cycle - release_due[buffer][release_head[buffer]] > LAG) begin
                    fail($sformatf("bs_release[%0d] late", buffer));
                    release_head[buffer] = release_head[buffer] + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report space: freed in detection order some time after each retires
    // ------------------------------------------------------------------------
    // Pass 1 holds the report port for long stretches, so entries must wait.
    integer reserved = 0;
    integer freed = 0;
    integer stall_until = 0;
    integer free_delay = 40;
    integer space_waits = 0;

    always @(posedge clk) begin
        integer change;
        change = 0;
        if (!rst_n) begin
            reserved = 0;
            freed = restart;
            stall_until = 0;
            rs_space <= CAPACITY;
        end else begin
            if (rs_take) begin
                if (reserved + rs_count > CAPACITY) begin
                    fail($sformatf("reserved %0d beats with %0d free", rs_count, CAPACITY - reserved));
                end
                change = change + rs_count;
            end
            if (pass != 0 && cycle >= stall_until && random_below(3000) == 0) begin
                stall_until = cycle + 2000 + random_below(6000);
            end
            if (freed < started && done_cycle[freed] >= 0 && cycle >= done_cycle[freed] + free_delay &&
                cycle >= stall_until) begin
                change = change - beats(descs[freed % count]);
                freed = freed + 1;
            end
            if (bs_valid && rs_space < beats(bs_desc) && !u_scan.took) begin
                space_waits = space_waits + 1;
            end
            reserved = reserved + change;
            rs_space <= CAPACITY[5:0] - reserved[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Bank map: lanes never meet on one bank
    // ------------------------------------------------------------------------
    integer bank;
    integer users;

    always @(posedge clk) begin
        if (rst_n) begin
            for (bank = 0; bank < 6; bank = bank + 1) begin
                users = 0;
                for (l = 0; l < LANES; l = l + 1) begin
                    if (u_scan.issue_valid[l] && u_scan.lane_bank[6 * l + bank]) begin
                        users = users + 1;
                    end
                end
                if (users > 1) begin
                    fail($sformatf("%0d lanes on bank %0d", users, bank));
                end
            end
            if (st_wr_en && u_scan.read_cs != 0) begin
                fail("steering write while the lanes read");
            end
        end else if (pk_start || pk_valid != 0 || scan_retire || bs_take || rs_take ||
                     bs_release != 0 || st_cs != 0) begin
            fail($sformatf("unit active in reset: %b %b %b %b %b %b %b", pk_start, pk_valid, scan_retire, bs_take, rs_take, bs_release, st_cs));
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer n;
    integer total;
    real    interval;

    initial begin
        for (n = 0; n < PASSES * MAX_COUNT; n = n + 1) begin
            done_cycle[n] = -1;
            first_cycle[n] = -1;
        end
        if ($value$plusargs("seed=%d", n)) begin
            random_state = n;
        end

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        // Steering load through the scan unit; data a cycle after the request
        for (n = 0; n < 3072; n = n + 1) begin
            st_wr_en   <= 1'b1;
            st_wr_bank <= 3'((n / 12 + n % 12) % 6);
            st_wr_addr <= 9'(2 * (n / 12) + (n % 12 >= 6 ? 1 : 0));
            st_wr_word <= grid[n];
            @(posedge clk);
        end
        st_wr_en <= 1'b0;
        repeat (4) @(posedge clk);

        // Pass 0: back to back
        pass = 0;
        settle(count);
        if (first_cycle[WINDOW] < 0 || first_cycle[WINDOW + INTERVALS] < 0) begin
            fail("throughput window not reached");
            interval = 0.0;
        end else begin
            interval = real'(first_cycle[WINDOW + INTERVALS] - first_cycle[WINDOW]) / INTERVALS;
        end
        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE detection_cycles %0.1f", interval);
        $display("FIGURE lane_cycles_per_detection %0.1f", interval * LANES);
        $display("FIGURE fill_cycles %0d", first_cycle[0] - start_cycle[0]);
        if (interval * LANES != 3072.0) begin
            fail($sformatf("%0.1f lane-cycles a detection, expected 3072", interval * LANES));
        end

        // Pass 1: gaps and report stalls
        pass = 1;
        free_delay = 120;
        settle(2 * count);

        // Pass 2: reset in the middle of a detection, then the whole list again
        pass = 2;
        while (!(started >= 2 * count + 5 && next_angle > 100) && cycle < LIMIT) begin
            @(posedge clk);
        end
        restart = 3 * count;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        releasing = 1'b1;
        @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        releasing = 1'b0;
        pass = 3;
        settle(4 * count);
        repeat (50) @(posedge clk);

        if (cycle >= LIMIT) begin
            fail($sformatf("timed out: %0d started, %0d freed", started, freed));
        end
        if (space_waits == 0) begin
            fail("no entry ever waited for report space");
        end
        if (256 % LANES != 0 && (straddles == 0 || partial_rounds == 0)) begin
            fail("no round straddled two detections or ran short");
        end
        $display("FIGURE straddle_rounds %0d", straddles);
        $display("FIGURE partial_rounds %0d", partial_rounds);
        $display("FIGURE space_wait_cycles %0d", space_waits);
        $display("scan bench, %0d lanes: %0d detections started, %0d values checked, %0d errors",
                 LANES, announced, checked, errors);
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    end

    // Every committed detection started, delivered, retired, released and freed
    task automatic settle(input integer target);
        while (!(started == target && stream_head == stream_tail && retire_head == retire_tail &&
                 release_head[0] == release_tail[0] && release_head[1] == release_tail[1] &&
                 freed == target) && cycle < LIMIT) begin
            @(posedge clk);
        end
        if (cycle >= LIMIT) begin
            fail($sformatf("timed out at %0d of %0d detections started, %0d freed", started, target, freed));
        end
    endtask

    // Write data follows its request by a cycle, like the wrapper's inputs
    always @(posedge clk) begin
        st_wr_data <= st_wr_word;
    end

endmodule
