// ============================================================================
// report_tb.sv : report FIFO and stream port testbench
// ============================================================================

`timescale 1ps / 1ps

module report_tb;

    localparam DEPTH      = 16;
    localparam CLK_PERIOD = 9615;
    localparam TRAFFIC    = 20000;

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    integer trk_period = 13333;
    integer seed = 1;
    integer trk_stop = 0;
    string  stall = "random";

    initial begin
        void'($value$plusargs("trk_period=%d", trk_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trk_stop=%d", trk_stop));
        void'($value$plusargs("stall=%s", stall));
        void'($urandom(seed));
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    reg         clk = 1'b0;
    reg         trk_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         trk_rst_n = 1'b0;
    reg         rf_wr_en = 1'b0;
    reg  [63:0] rf_wr_data = 64'd0;
    reg         rf_wr_last = 1'b0;
    reg         rs_take = 1'b0;
    reg  [2:0]  rs_count = 3'd0;
    reg         m_axis_tready = 1'b0;
    wire [5:0]  rs_space;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;

    kittery_report dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .trk_clk       (trk_clk),
        .trk_rst_n     (trk_rst_n),
        .rf_wr_en      (rf_wr_en),
        .rf_wr_data    (rf_wr_data),
        .rf_wr_last    (rf_wr_last),
        .rs_space      (rs_space),
        .rs_take       (rs_take),
        .rs_count      (rs_count),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    reg trk_running = 1'b1;

    always begin
        #(CLK_PERIOD / 2) clk = 1'b1;
        #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end

    initial begin
        #3217;
        forever begin
            #(trk_period / 2);
            if (trk_running) begin
                trk_clk = 1'b1;
            end
            #(trk_period - trk_period / 2) trk_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------
    reg [64:0] expected [$];
    integer    reserved_size [$];
    integer    reserved_beats [$];
    integer    reserved = 0;
    integer    written = 0;
    integer    writes = 0;
    integer    loads = 0;
    integer    handshakes = 0;
    integer    errors = 0;
    integer    most_used = 0;
    integer    settled_checks = 0;
    integer    report_id = 0;
    integer    committed = 0;

    task fail(input string text);
        begin
            if (errors < 10) begin
                $display("report_tb: %0t ps: %s", $time, text);
            end
            errors = errors + 1;
        end
    endtask

    task forget;
        begin
            expected.delete();
            reserved_size.delete();
            reserved_beats.delete();
            reserved = 0;
            written = 0;
            writes = 0;
            loads = 0;
            committed = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Producer: reserves like the scan unit, writes like the peak unit
    // ------------------------------------------------------------------------
    reg     produce = 1'b1;
    reg     reserve = 1'b1;
    reg     first_access = 1'b0;
    integer size;
    integer beats;
    integer pending_size = 0;
    integer pending_beats = 0;

    always begin
        @(posedge clk);
        #1;
        rs_take  = 1'b0;
        rf_wr_en = 1'b0;

        if (rst_n) begin
            if ($isunknown(rs_space)) begin
                fail("space unknown");
            end

            // Space seen after this edge covers everything already driven
            if (rs_space > DEPTH - (writes - loads) - reserved) begin
                fail($sformatf("space %0d over %0d", rs_space, DEPTH - (writes - loads) - reserved));
            end
            if (writes - loads > most_used) begin
                most_used = writes - loads;
            end

            // Next report: its reservation and its length
            if (pending_size == 0) begin
                pending_size  = 1 + $urandom % 5;
                pending_beats = $urandom % 2 ? pending_size : 1 + $urandom % pending_size;
            end

            // A write may not be in its own reservation's cycle
            if (produce && committed > 0 && ($urandom % 3 == 0 || first_access)) begin
                written = written + 1;
                rf_wr_en   = 1'b1;
                rf_wr_last = written == reserved_beats[0];
                rf_wr_data = {report_id[15:0], 8'(written), 8'(reserved_beats[0]), $urandom};
                expected.push_back({rf_wr_last, rf_wr_data});
                writes = writes + 1;
                if (rf_wr_last) begin
                    reserved = reserved - (reserved_size[0] - written + 1);
                    void'(reserved_size.pop_front());
                    void'(reserved_beats.pop_front());
                    written = 0;
                    committed = committed - 1;
                    report_id = report_id + 1;
                end else begin
                    reserved = reserved - 1;
                end
            end

            if (reserve && rs_space >= pending_size && ($urandom % 4 == 0 || first_access)) begin
                rs_take  = 1'b1;
                rs_count = 3'(pending_size);
                reserved_size.push_back(pending_size);
                reserved_beats.push_back(pending_beats);
                reserved = reserved + pending_size;
                pending_size = 0;
            end
            first_access = 1'b0;
        end

        // Reservations become writable from the next cycle
        committed = reserved_size.size();
    end

    // ------------------------------------------------------------------------
    // Consumer
    // ------------------------------------------------------------------------
    reg     drain = 1'b0;
    reg     first_access_trk = 1'b0;
    integer hold = 0;
    integer stalled = 0;

    always @(posedge trk_clk) begin
        if (trk_rst_n && $isunknown({m_axis_tvalid, m_axis_tlast})) begin
            fail("tvalid or tlast unknown");
        end
        if (trk_rst_n && m_axis_tvalid && m_axis_tready && $isunknown(m_axis_tdata)) begin
            fail("tdata unknown in a transfer");
        end
        if (trk_rst_n && dut.load) begin
            loads = loads + 1;
        end
        if (trk_rst_n && m_axis_tvalid && m_axis_tready) begin
            if (expected.size() == 0) begin
                fail($sformatf("beat %016h not written", m_axis_tdata));
            end else if ({m_axis_tlast, m_axis_tdata} != expected[0]) begin
                fail($sformatf("beat %0d %016h, expected %0d %016h", m_axis_tlast, m_axis_tdata,
                               expected[0][64], expected[0][63:0]));
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
            end
            handshakes = handshakes + 1;
        end
    end

    // Held data while a beat waits
    reg [64:0] last_beat;
    reg        last_waiting = 1'b0;

    always @(posedge trk_clk) begin
        if (trk_rst_n && last_waiting && {m_axis_tlast, m_axis_tdata} != last_beat) begin
            fail("data changed while tvalid waited for tready");
        end
        if (trk_rst_n && last_waiting && !m_axis_tvalid) begin
            fail("tvalid dropped before tready");
        end
    end

    always begin
        @(posedge trk_clk);
        #1;
        last_waiting = trk_rst_n && m_axis_tvalid && !m_axis_tready;
        last_beat    = {m_axis_tlast, m_axis_tdata};
        if (drain || first_access_trk) begin
            m_axis_tready = 1'b1;
            first_access_trk = 1'b0;
        end else if (stall == "long") begin
            if (hold == 0) begin
                m_axis_tready = !m_axis_tready;
                hold = m_axis_tready ? 1 + $urandom % 300 : 1 + $urandom % 2000;
            end
            hold = hold - 1;
        end else begin
            m_axis_tready = $urandom % 2;
        end
        if (!m_axis_tready) begin
            stalled = stalled + 1;
        end
    end

    // Nothing valid while the tracker side is in reset
    always @(negedge trk_rst_n) begin
        #1;
        if (m_axis_tvalid) begin
            fail("tvalid high in reset");
        end
    end

    always @(posedge trk_clk) begin
        if (!trk_rst_n && m_axis_tvalid) begin
            fail("tvalid high in reset");
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Stop producing, drain the port, then the space must be exact
    task settle;
        begin
            produce = 1'b0;
            reserve = 1'b0;
            drain = 1'b1;
            wait (expected.size() == 0);
            repeat (8) @(posedge trk_clk);
            repeat (8) @(posedge clk);
            #1;
            if (rs_space != DEPTH - reserved) begin
                fail($sformatf("settled space %0d, expected %0d", rs_space, DEPTH - reserved));
            end
            settled_checks = settled_checks + 1;
            drain = 1'b0;
            produce = 1'b1;
            reserve = 1'b1;
        end
    endtask

    // Both domains reset together; the releases come apart
    task reset_both(input integer core_first, input integer stop_tracker);
        begin
            #($urandom % (CLK_PERIOD - 10) + 2);
            rst_n = 1'b0;
            trk_rst_n = 1'b0;
            forget();
            if (stop_tracker) begin
                trk_running = 1'b0;
            end
            repeat (3) @(posedge clk);
            if (core_first) begin
                #1 rst_n = 1'b1;
                first_access = 1'b1;
                if (stop_tracker) begin
                    repeat (600) @(posedge clk);
                    if (rs_space > 5) begin
                        fail($sformatf("space %0d with the tracker stopped", rs_space));
                    end
                    trk_running = 1'b1;
                end
                repeat (2 + $urandom % 5) @(posedge trk_clk);
                #1 trk_rst_n = 1'b1;
                first_access_trk = 1'b1;
            end else begin
                repeat (2) @(posedge trk_clk);
                #1 trk_rst_n = 1'b1;
                first_access_trk = 1'b1;
                repeat (1 + $urandom % 5) @(posedge clk);
                #1 rst_n = 1'b1;
                first_access = 1'b1;
            end
        end
    endtask

    initial begin
        #1;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge trk_clk);
        #1 trk_rst_n = 1'b1;

        repeat (TRAFFIC / 4) @(posedge clk);
        settle();
        repeat (TRAFFIC / 4) @(posedge clk);
        reset_both(1, trk_stop);
        repeat (TRAFFIC / 4) @(posedge clk);
        settle();
        reset_both(0, 0);
        repeat (TRAFFIC / 4) @(posedge clk);

        // Write what is reserved, then drain
        reserve = 1'b0;
        wait (reserved_size.size() == 0);
        settle();
        if (rs_space != DEPTH) begin
            fail($sformatf("space %0d at the end", rs_space));
        end

        $display("report_tb: trk_clk %0d ps, stall %s, seed %0d: %0d beats checked, %0d stalled cycles",
                 trk_period, stall, seed, handshakes, stalled);
        $display("report_tb: at most %0d entries used, %0d settled space checks", most_used, settled_checks);
        if (errors != 0) begin
            $display("report_tb: FAIL, %0d errors", errors);
            $fatal(1);
        end
        $display("report_tb: PASS");
        $finish;
    end

endmodule
