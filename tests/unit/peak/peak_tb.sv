// ============================================================================
// peak_tb.sv : peak unit testbench against model vectors
// ============================================================================

`timescale 1ps / 1ps

module peak_tb;

    localparam LANES      = `KITTERY_LANES;
    localparam PERIOD     = 9615;
    localparam RECORDS    = 8192;
    localparam BEATS      = 2048;
    localparam DETECTIONS = 256;
    localparam DEADLINE   = 3072 / LANES;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    reg                  clk = 1'b0;
    reg                  rst_n = 1'b0;
    reg                  pk_start = 1'b0;
    reg  [62:0]          pk_start_desc = 63'd0;
    reg                  pk_start_par = 1'b0;
    reg  [LANES-1:0]     pk_valid = {LANES{1'b0}};
    reg  [LANES*32-1:0]  pk_d = {LANES*32{1'b0}};
    reg  [LANES*8-1:0]   pk_angle = {LANES*8{1'b0}};
    reg  [LANES-1:0]     pk_par = {LANES{1'b0}};
    wire                 rf_wr_en;
    wire [63:0]          rf_wr_data;
    wire                 rf_wr_last;

    kittery_peak #(.LANES(LANES)) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .pk_start      (pk_start),
        .pk_start_desc (pk_start_desc),
        .pk_start_par  (pk_start_par),
        .pk_valid      (pk_valid),
        .pk_d          (pk_d),
        .pk_angle      (pk_angle),
        .pk_par        (pk_par),
        .rf_wr_en      (rf_wr_en),
        .rf_wr_data    (rf_wr_data),
        .rf_wr_last    (rf_wr_last)
    );

    always #(PERIOD / 2) clk = !clk;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [255:0] stimulus [0:RECORDS-1];
    reg [71:0]  expected [0:BEATS-1];

    integer cycle = 0;
    integer next_beat = 0;
    integer checked = 0;
    integer errors = 0;
    reg     segment = 1'b0;

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    // Latency runs from a computed detection's last value (angle 255) to the
    // last beat of its report
    reg     computed [0:DETECTIONS-1];
    integer ended [0:DETECTIONS-1];
    integer announced = 0;
    integer searched = 0;
    integer reported = 0;
    integer worst = 0;
    integer straddles = 0;
    integer backlog = 0;
    integer lane;
    reg     ending;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            // Announcements
            if (pk_start) begin
                computed[announced % DETECTIONS] = pk_start_desc[53:51] == 3'd0;
                announced = announced + 1;
            end

            // Last values, and beats that also start the next detection
            ending = 1'b0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (pk_valid[lane] && pk_angle[lane*8 +: 8] == 8'd0 && ending) begin
                    straddles = straddles + 1;
                end
                if (pk_valid[lane] && pk_angle[lane*8 +: 8] == 8'd255) begin
                    while (!computed[searched % DETECTIONS]) begin
                        searched = searched + 1;
                    end
                    ended[searched % DETECTIONS] = cycle;
                    searched = searched + 1;
                    ending = 1'b1;
                end
            end
            if (announced - reported > backlog) begin
                backlog = announced - reported;
            end

            // Report beats
            if ($isunknown(rf_wr_en) || rf_wr_en && $isunknown({rf_wr_last, rf_wr_data})) begin
                $display("peak_tb: unknown report write at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (rf_wr_en) begin
                if (expected[next_beat][71:68] != 4'd1 || expected[next_beat][65] != segment) begin
                    $display("peak_tb: unexpected beat %016h at cycle %0d", rf_wr_data, cycle);
                    errors = errors + 1;
                end else begin
                    if (expected[next_beat][64:0] != {rf_wr_last, rf_wr_data}) begin
                        if (errors < 10) begin
                            $display("peak_tb: beat %0d is %0d %016h, expected %0d %016h", next_beat,
                                     rf_wr_last, rf_wr_data, expected[next_beat][64],
                                     expected[next_beat][63:0]);
                        end
                        errors = errors + 1;
                    end
                    next_beat = next_beat + 1;
                end
                checked = checked + 1;
                if (rf_wr_last) begin
                    if (computed[reported % DETECTIONS] && cycle - ended[reported % DETECTIONS] > worst) begin
                        worst = cycle - ended[reported % DETECTIONS];
                    end
                    reported = reported + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // A line applies just after the edge that starts its cycle, and the next
    // edge samples it
    string  cases;
    integer record = 0;
    integer now = 0;
    integer target = 0;
    integer left = 0;
    reg [255:0] line;

    task next_edge;
        begin
            @(posedge clk);
            now = now + 1;
        end
    endtask

    task idle_inputs;
        begin
            pk_start = 1'b0;
            pk_valid = {LANES{1'b0}};
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/peak";
        end
        $readmemh($sformatf("%s/stream_l%0d.hex", cases, LANES), stimulus);
        $readmemh($sformatf("%s/expect_l%0d.hex", cases, LANES), expected);

        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;

        line = stimulus[0];
        while (line != 256'd0) begin
            target = target + line[255:244];
            while (now < target) begin
                next_edge();
                #1 idle_inputs();
            end
            if (line[240]) begin
                // Reset in mid-cycle; the tail of segment 0 may never come
                #(PERIOD / 4) rst_n = 1'b0;
                while (expected[next_beat][71:68] == 4'd1 && !expected[next_beat][65]) begin
                    next_beat = next_beat + 1;
                end
                segment = 1'b1;
                announced = 0;
                searched = 0;
                reported = 0;
                target = target + line[183:176];
                while (now < target) begin
                    next_edge();
                end
                #1 rst_n = 1'b1;
            end else begin
                pk_start      = line[243];
                pk_start_par  = line[242];
                pk_start_desc = line[238:176];
                pk_valid      = line[172 +: LANES];
                pk_par        = line[168 +: LANES];
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    pk_angle[lane*8 +: 8] = line[lane*40+32 +: 8];
                    pk_d[lane*32 +: 32]   = line[lane*40 +: 32];
                end
            end
            record = record + 1;
            line = stimulus[record];
        end
        next_edge();
        #1 idle_inputs();

        // Drain
        repeat (400) @(posedge clk);
        while (expected[next_beat + left][71:68] == 4'd1) begin
            left = left + 1;
        end
        if (left != 0) begin
            $display("peak_tb: %0d expected beats never came", left);
            errors = errors + 1;
        end
        if (worst > DEADLINE) begin
            $display("peak_tb: a report ended %0d cycles after its last value, over %0d", worst, DEADLINE);
            errors = errors + 1;
        end
        $display("peak_tb: lanes %0d, %0d lines, %0d beats checked, %0d straddles, %0d reports waiting at most",
                 LANES, record, checked, straddles, backlog);
        $display("peak_tb: worst latency %0d cycles from last value to last beat", worst);
        if (errors != 0) begin
            $display("peak_tb: FAIL, %0d errors", errors);
            $fatal(1);
        end
        $display("peak_tb: PASS");
        $finish;
    end

endmodule
