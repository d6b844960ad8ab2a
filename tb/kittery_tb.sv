// ============================================================================
// kittery_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

`include "kittery_defs.vh"

module kittery_tb;

    localparam IN_DEPTH   = 65536;
    localparam OUT_DEPTH  = 8192;
    localparam MAX_RESETS = 64;
    localparam MAX_OPEN   = 64;

    // Power-on reset and the end-of-run quiet time, in core cycles
    localparam POWER_ON_CYCLES = 10;
    localparam QUIET_CYCLES    = 400;

    // Reset release takes three core cycles and two tracker cycles. A beat
    // offered as rst_n rises is taken at the fifth core edge, or the second
    // in test mode.
    localparam CORE_RELEASE_EDGES = 3;
    localparam TRK_RELEASE_EDGES  = 2;
    localparam FIRST_ACCEPT       = 5;
    localparam TEST_FIRST_ACCEPT  = 2;

    // Throughput and latency limits, in core cycles. Report handshakes are
    // seen at tracker edges, up to 1.4 core cycles late.
    localparam DETECTION_LIMIT = 3072 / `KITTERY_LANES;
    localparam LATENCY_LIMIT   = DETECTION_LIMIT + 1500;
    localparam SAMPLING_SLACK  = 2;

    // Unused bit [65] marks lines that no file wrote
    localparam [67:0] OUT_EMPTY = 68'h2_0000_0000_0000_0000;
    localparam [63:0] IN_EMPTY  = 64'hF000_0000_0000_0000;

    // Input sequencer states
    localparam S_POWER_ON = 0;
    localparam S_NEXT     = 1;
    localparam S_GAP      = 2;
    localparam S_OFFER    = 3;
    localparam S_RESET    = 4;
    localparam S_IDLE     = 5;
    localparam S_WAIT     = 6;
    localparam S_DRAIN    = 7;
    localparam S_QUIET    = 8;
    localparam S_DONE     = 9;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg         clk;
    reg         trk_clk;
    reg         rst_n;
    reg  [31:0] s_axis_tdata;
    reg         s_axis_tuser;
    reg         s_axis_tlast;
    reg         s_axis_tvalid;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;
    reg         m_axis_tready;
    reg         test_mode;
    wire [7:0]  scan_out;

    kittery_doa dut (
        .clk           (clk),
        .trk_clk       (trk_clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------
    string  test;
    string  in_path;
    string  out_path;
    real    period_ns;
    integer seed;
    integer stall_percent;
    integer gap_percent;
    integer hold_cycles;
    integer hold_every;
    integer min_backpressure;
    integer hold_reset;
    integer trk_stop;
    integer test_mode_reset;
    integer watchdog_cycles;
    integer max_cycles;
    reg     started;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [63:0] in_events [0:IN_DEPTH-1];
    reg        reset_ahead [0:IN_DEPTH-1];
    reg [67:0] out_beats [0:OUT_DEPTH-1];
    integer    in_count;
    integer    out_count;
    integer    boundary_pos [0:MAX_RESETS-1];
    integer    boundary_count;
    integer    reset_event_count;

    // ------------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------------
    integer core_cycle;
    integer trk_cycle;
    integer resets_done;
    integer segment_headers;
    integer segment_reports;
    integer out_index;
    integer reports_total;
    integer beats_total;
    integer beats_lost;
    integer core_release_edges;
    integer trk_release_edges;

    // Report header handshakes, in core cycles
    integer header_count;
    integer header_second;
    integer header_last;

    // Last-sample handshake of each open detection, for latency
    integer open_stamp [0:MAX_OPEN-1];
    integer open_head;
    integer open_tail;
    integer latency_max;
    integer latency_count;

    // Input back-pressure seen while offering
    integer backpressure_run;
    integer backpressure_max;

    // Input sequencer state
    integer    state;
    integer    event_index;
    integer    countdown;
    integer    quiet;
    integer    idle_run;
    integer    last_progress;
    reg        test_segment;
    reg        releasing;
    reg        release_check;
    integer    release_cycle;
    integer    first_accept;
    reg        in_detection;
    integer    detection_beats;
    reg [63:0] current;

    // Report checker state
    reg         in_report;
    reg         stalled;
    reg  [63:0] stalled_data;
    reg         stalled_last;
    reg         holding;
    integer     hold_end;
    integer     hold_next_report;
    integer     random_value;
    reg         trk_stopped;
    integer     trk_start;
    integer     resets_started;
    reg         core_seeded;
    reg         trk_seeded;

    // ------------------------------------------------------------------------
    // Failure
    // ------------------------------------------------------------------------
    task automatic fail(input string reason);
        begin
            $display("BENCH FAIL %0s", reason);
            $fatal(1, "testbench check failed");
        end
    endtask

    // ------------------------------------------------------------------------
    // Options and vector files
    // ------------------------------------------------------------------------
    task automatic read_options;
        begin
            if (!$value$plusargs("test=%s", test))
                fail("no +test=NAME given");
            if (!$value$plusargs("period_ns=%f", period_ns))
                period_ns = 9.615;
            if (!$value$plusargs("seed=%d", seed))
                seed = 1;

            // Defaults by run, each overridden by its plusarg
            stall_percent    = 0;
            gap_percent      = 0;
            hold_cycles      = 0;
            hold_every       = 0;
            min_backpressure = 0;
            hold_reset       = 0;
            trk_stop         = 0;
            test_mode_reset  = 0;
            if (test == "stalls") begin
                stall_percent    = 30;
                hold_cycles      = 11000;
                min_backpressure = 1000;
            end
            if (test == "reset") begin
                stall_percent   = 50;
                hold_reset      = 1;
                trk_stop        = 4000;
                test_mode_reset = 4;
            end
            if (test == "backpressure") begin
                stall_percent    = 50;
                gap_percent      = 20;
                min_backpressure = 100;
            end
            void'($value$plusargs("stall=%d", stall_percent));
            void'($value$plusargs("gap=%d", gap_percent));
            void'($value$plusargs("hold=%d", hold_cycles));
            void'($value$plusargs("hold_every=%d", hold_every));
            void'($value$plusargs("backpressure=%d", min_backpressure));
            void'($value$plusargs("hold_reset=%d", hold_reset));
            void'($value$plusargs("trk_stop=%d", trk_stop));
            void'($value$plusargs("test_mode_reset=%d", test_mode_reset));

            // Six uncontended report latencies without a handshake
            if (!$value$plusargs("watchdog=%d", watchdog_cycles))
                watchdog_cycles = 6 * LATENCY_LIMIT;
            if (!$value$plusargs("max_cycles=%d", max_cycles))
                max_cycles = 2000000;
            if (period_ns < 1.0)
                fail("period_ns below 1 ns");
        end
    endtask

    task automatic load_vectors;
        integer i;
        integer kind;
        integer tail_headers;
        integer tail_reports;
        reg     ahead;
        begin
            in_path  = $sformatf("tests/cases/%0s.in", test);
            out_path = $sformatf("tests/cases/%0s.out", test);
            for (i = 0; i < IN_DEPTH; i = i + 1)
                in_events[i] = IN_EMPTY;
            for (i = 0; i < OUT_DEPTH; i = i + 1)
                out_beats[i] = OUT_EMPTY;
            $readmemh(in_path, in_events);
            $readmemh(out_path, out_beats);

            // Input events up to the end of list
            in_count = -1;
            reset_event_count = 0;
            for (i = 0; i < IN_DEPTH && in_count < 0; i = i + 1) begin
                kind = in_events[i][63:60];
                if (in_events[i] === IN_EMPTY)
                    fail($sformatf("%0s is missing or has no end of list", in_path));
                else if (^in_events[i] === 1'bx)
                    fail($sformatf("%0s line %0d is not a hex word", in_path, i));
                else if (kind == 0)
                    in_count = i;
                else if (kind == 2)
                    reset_event_count = reset_event_count + 1;
                else if (kind > 4)
                    fail($sformatf("%0s event %0d has kind %0d", in_path, i, kind));
            end
            if (in_count < 0)
                fail($sformatf("%0s has no end of list", in_path));

            // Expected beats up to the end of list
            out_count = -1;
            boundary_count = 0;
            for (i = 0; i < OUT_DEPTH && out_count < 0; i = i + 1) begin
                if (out_beats[i] === OUT_EMPTY)
                    fail($sformatf("%0s is missing or has no end of list", out_path));
                else if (^out_beats[i] === 1'bx || out_beats[i][65])
                    fail($sformatf("%0s line %0d is not a valid report line", out_path, i));
                else if (out_beats[i][67])
                    out_count = i;
                else if (out_beats[i][66]) begin
                    if (boundary_count >= MAX_RESETS)
                        fail("too many reset boundaries");
                    boundary_pos[boundary_count] = i;
                    boundary_count = boundary_count + 1;
                end
            end
            if (out_count < 0)
                fail($sformatf("%0s has no end of list", out_path));

            // Events after which a reset comes before any wait
            ahead = 1'b0;
            for (i = in_count; i >= 0; i = i - 1) begin
                if (in_events[i][63:60] == 2)
                    ahead = 1'b1;
                else if (in_events[i][63:60] == 3)
                    ahead = 1'b0;
                reset_ahead[i] = ahead;
            end

            // Every detection after the last reset gets exactly one report
            tail_headers = 0;
            for (i = 0; i < in_count; i = i + 1) begin
                if (in_events[i][63:60] == 2)
                    tail_headers = 0;
                else if (in_events[i][63:60] == 1 && in_events[i][33]
                         && in_events[i][31:28] == `TYPE_DETECTION)
                    tail_headers = tail_headers + 1;
            end
            tail_reports = 0;
            for (i = 0; i < out_count; i = i + 1) begin
                if (out_beats[i][66])
                    tail_reports = 0;
                else if (out_beats[i][64])
                    tail_reports = tail_reports + 1;
            end
            if (tail_reports != tail_headers)
                fail($sformatf("%0s lists %0d reports after the last reset but %0s sends %0d detections",
                               out_path, tail_reports, in_path, tail_headers));
            if (test_mode_reset > reset_event_count)
                fail($sformatf("test mode asked from reset %0d but %0s has %0d resets",
                               test_mode_reset, in_path, reset_event_count));
            if (boundary_count != reset_event_count)
                fail($sformatf("%0d reset events in %0s but %0d boundaries in %0s",
                               reset_event_count, in_path, boundary_count, out_path));
            $display("INFO test %0s: %0d input events, %0d expected beats, %0d resets, lanes %0d",
                     test, in_count, out_count - boundary_count, reset_event_count,
                     `KITTERY_LANES);
            $display("INFO seed %0d, stall %0d%%, gap %0d%%, hold %0d cycles every %0d reports",
                     seed, stall_percent, gap_percent, hold_cycles, hold_every);
            $display("INFO hold before resets %0d, tracker clock stop %0d cycles, test mode from reset %0d",
                     hold_reset, trk_stop, test_mode_reset);
        end
    endtask

    task automatic clear_state;
        begin
            state              = S_POWER_ON;
            event_index        = 0;
            countdown          = POWER_ON_CYCLES;
            quiet              = 0;
            idle_run           = 0;
            last_progress      = 0;
            test_segment       = 1'b0;
            releasing          = 1'b0;
            release_check      = 1'b0;
            release_cycle      = 0;
            first_accept       = FIRST_ACCEPT;
            in_detection       = 1'b0;
            detection_beats    = 0;
            core_cycle         = 0;
            trk_cycle          = 0;
            core_seeded        = 1'b0;
            trk_seeded         = 1'b0;
            resets_done        = 0;
            segment_headers    = 0;
            segment_reports    = 0;
            out_index          = 0;
            reports_total      = 0;
            beats_total        = 0;
            beats_lost         = 0;
            core_release_edges = CORE_RELEASE_EDGES;
            trk_release_edges  = TRK_RELEASE_EDGES;
            header_count       = 0;
            header_second      = 0;
            header_last        = 0;
            open_head          = 0;
            open_tail          = 0;
            latency_max        = 0;
            latency_count      = 0;
            backpressure_run   = 0;
            backpressure_max   = 0;
            in_report          = 1'b0;
            stalled            = 1'b0;
            stalled_data       = 64'h0;
            stalled_last       = 1'b0;
            holding            = 1'b0;
            hold_end           = 0;
            hold_next_report   = 0;
            trk_stopped        = 1'b0;
            trk_start          = 0;
            resets_started     = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real clk_high;
    real clk_low;

    initial begin
        clk           = 1'b0;
        trk_clk       = 1'b0;
        rst_n         = 1'b0;
        s_axis_tdata  = 32'h0;
        s_axis_tuser  = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b0;
        test_mode     = 1'b0;
        started       = 1'b0;
        read_options;
        load_vectors;
        clear_state;
        started = 1'b1;
    end

    initial begin
        wait (started);
        clk_high = $floor(period_ns * 500.0) / 1000.0;
        clk_low  = period_ns - clk_high;
        forever begin
            #(clk_low) clk = 1'b1;
            #(clk_high) clk = 1'b0;
        end
    end

    // Tracker clock at 13.333 ns, started off a non-harmonic phase. It can
    // stop across a reset, which leaves the tracker side in reset.
    initial begin
        wait (started);
        #2.371;
        forever begin
            #6.667 trk_clk = !trk_stopped;
            #6.666 trk_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Input sequencer
    // ------------------------------------------------------------------------

    // Detection headers and last samples, for waits and latency
    task automatic note_accepted;
        begin
            if (s_axis_tuser) begin
                in_detection = (s_axis_tdata[31:28] == `TYPE_DETECTION);
                detection_beats = 0;
                if (in_detection) begin
                    segment_headers = segment_headers + 1;
                    if (open_tail - open_head >= MAX_OPEN)
                        fail("too many detections awaiting reports");
                    open_stamp[open_tail % MAX_OPEN] = core_cycle;
                    open_tail = open_tail + 1;
                end
            end else if (in_detection) begin
                detection_beats = detection_beats + 1;
                open_stamp[(open_tail - 1) % MAX_OPEN] = core_cycle;
                if (detection_beats >= 96)
                    in_detection = 1'b0;
            end
            if (s_axis_tlast)
                in_detection = 1'b0;
        end
    endtask

    task automatic offer;
        begin
            s_axis_tdata  <= current[31:0];
            s_axis_tlast  <= current[32];
            s_axis_tuser  <= current[33];
            s_axis_tvalid <= 1'b1;
            state = S_OFFER;
        end
    endtask

    // Take events until one occupies time
    task automatic next_event;
        integer kind;
        integer count;
        integer extra;
        begin
            while (state == S_NEXT) begin
                current = in_events[event_index];
                kind    = current[63:60];
                count   = current[59:44];
                if (event_index >= in_count || kind == 0) begin
                    s_axis_tvalid <= 1'b0;
                    state = S_DRAIN;
                end else if (kind == 1) begin
                    extra = 0;
                    if (gap_percent > 0 && ($urandom % 100) < gap_percent)
                        extra = 1 + $urandom % 8;
                    countdown = count + extra;
                    if (countdown == 0)
                        offer;
                    else begin
                        s_axis_tvalid <= 1'b0;
                        state = S_GAP;
                    end
                end else if (kind == 2) begin
                    test_segment  = (resets_started + 1 == test_mode_reset);
                    s_axis_tvalid <= 1'b0;
                    rst_n         <= 1'b0;
                    test_mode     <= test_segment;
                    release_check = 1'b0;
                    countdown = (count < 1) ? 1 : count;
                    segment_headers = 0;
                    in_detection = 1'b0;
                    open_head = open_tail;
                    if (trk_stop > 0 && resets_started % 2 == 1) begin
                        trk_stopped = 1'b1;
                        trk_start = core_cycle + countdown + trk_stop;
                        $display("INFO tracker clock stopped from core cycle %0d to %0d",
                                 core_cycle, trk_start);
                    end
                    if (test_segment)
                        $display("INFO reset %0d in test mode, at core cycle %0d",
                                 resets_started, core_cycle);
                    resets_started = resets_started + 1;
                    state = S_RESET;
                end else if (kind == 3) begin
                    s_axis_tvalid <= 1'b0;
                    if (segment_reports >= segment_headers)
                        event_index = event_index + 1;
                    else
                        state = S_WAIT;
                end else begin
                    s_axis_tvalid <= 1'b0;
                    countdown = count;
                    if (countdown == 0)
                        event_index = event_index + 1;
                    else
                        state = S_IDLE;
                end
            end
        end
    endtask

    task automatic finish_run;
        integer mean;
        begin
            if (segment_reports != segment_headers)
                fail($sformatf("%0d detections sent since the last reset but %0d reports received",
                               segment_headers, segment_reports));
            if (min_backpressure > 0 && backpressure_max < min_backpressure)
                fail($sformatf("s_axis_tready fell for at most %0d cycles, %0d wanted",
                               backpressure_max, min_backpressure));
            $display("INFO %0d reports, %0d beats received, %0d beats lost to resets",
                     reports_total, beats_total, beats_lost);
            $display("INFO longest input back-pressure %0d cycles, %0d core cycles run",
                     backpressure_max, core_cycle);
            if (test == "workload" && stall_percent == 0 && hold_cycles == 0) begin
                if (header_count < 3)
                    fail("workload has fewer than three reports");
                mean = ((header_last - header_second) * 2 + (header_count - 2))
                       / ((header_count - 2) * 2);
                $display("INFO %0d report headers, %0d core cycles from the second to the last",
                         header_count, header_last - header_second);
                $display("FIGURE detection_cycles %0d", mean);
                $display("FIGURE lanes %0d", `KITTERY_LANES);
                if (header_last - header_second
                        > (header_count - 2) * DETECTION_LIMIT + SAMPLING_SLACK)
                    fail($sformatf("throughput: %0d core cycles for %0d detections, %0d allowed",
                                   header_last - header_second, header_count - 2,
                                   (header_count - 2) * DETECTION_LIMIT));
            end
            if (test == "latency" && stall_percent == 0 && hold_cycles == 0) begin
                if (latency_count == 0)
                    fail("latency run measured no detection");
                $display("FIGURE latency_cycles %0d", latency_max);
                if (latency_max > LATENCY_LIMIT + SAMPLING_SLACK)
                    fail($sformatf("latency: %0d core cycles, %0d allowed",
                                   latency_max, LATENCY_LIMIT));
            end
            $display("BENCH PASS");
            $finish;
        end
    endtask

    always @(posedge clk) begin
        if (!core_seeded) begin
            void'($urandom(seed * 2 + 1));
            core_seeded = 1'b1;
        end
        core_cycle <= core_cycle + 1;

        // Reset: tready low in reset and until release has passed
        if (!rst_n) begin
            core_release_edges = test_segment ? 0 : CORE_RELEASE_EDGES;
            if (core_cycle >= 2 && s_axis_tready !== 1'b0)
                fail($sformatf("s_axis_tready is %b while the core is in reset", s_axis_tready));
        end else if (core_release_edges > 0) begin
            core_release_edges = core_release_edges - 1;
            if (s_axis_tready !== 1'b0)
                fail($sformatf("s_axis_tready is %b before the core reset is released",
                               s_axis_tready));
        end else if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
            fail("s_axis_tready is unknown");

        // First transfer after a reset, for a beat offered as rst_n rose
        if (release_check && state == S_OFFER) begin
            if (s_axis_tready === 1'b1 && core_cycle - release_cycle != first_accept)
                fail($sformatf("first beat after reset taken at core edge %0d after rst_n rose, expected %0d%0s",
                               core_cycle - release_cycle, first_accept,
                               test_segment ? " in test mode" : ""));
            if (s_axis_tready !== 1'b1 && core_cycle - release_cycle >= first_accept)
                fail($sformatf("s_axis_tready is %b at core edge %0d after rst_n rose%0s",
                               s_axis_tready, core_cycle - release_cycle,
                               test_segment ? " in test mode" : ""));
            if (s_axis_tready === 1'b1)
                release_check = 1'b0;
        end

        // Tracker clock restart
        if (trk_stopped && core_cycle >= trk_start)
            trk_stopped = 1'b0;

        // Back-pressure while offering
        if (state == S_OFFER && rst_n && !s_axis_tready) begin
            backpressure_run = backpressure_run + 1;
            if (backpressure_run > backpressure_max)
                backpressure_max = backpressure_run;
        end else
            backpressure_run = 0;

        // Watchdog
        if (core_cycle >= max_cycles)
            fail($sformatf("watchdog: run exceeds %0d core cycles", max_cycles));
        if (state == S_OFFER && s_axis_tready)
            idle_run = 0;
        else if (state == S_GAP || state == S_RESET || state == S_IDLE || state == S_QUIET)
            idle_run = 0;
        else if (holding || trk_stopped || beats_total != last_progress)
            idle_run = 0;
        else
            idle_run = idle_run + 1;
        last_progress = beats_total;
        if (idle_run > watchdog_cycles)
            fail($sformatf("watchdog: no progress for %0d cycles at event %0d (state %0d, %0d of %0d reports in this segment)",
                           watchdog_cycles, event_index, state, segment_reports, segment_headers));

        // Sequencer
        case (state)
            S_POWER_ON: begin
                countdown = countdown - 1;
                if (countdown == 0) begin
                    rst_n <= 1'b1;
                    releasing = 1'b1;
                    state = S_NEXT;
                end
            end
            S_GAP: begin
                countdown = countdown - 1;
                if (countdown == 0)
                    offer;
            end
            S_OFFER: begin
                if (s_axis_tready) begin
                    note_accepted;
                    event_index = event_index + 1;
                    state = S_NEXT;
                end
            end
            S_RESET: begin
                countdown = countdown - 1;
                if (countdown == 0) begin
                    rst_n <= 1'b1;
                    releasing = 1'b1;
                    event_index = event_index + 1;
                    state = S_NEXT;
                end
            end
            S_IDLE: begin
                countdown = countdown - 1;
                if (countdown == 0) begin
                    event_index = event_index + 1;
                    state = S_NEXT;
                end
            end
            S_WAIT: begin
                if (segment_reports >= segment_headers) begin
                    event_index = event_index + 1;
                    state = S_NEXT;
                end
            end
            S_DRAIN: begin
                if (out_index >= out_count && segment_reports >= segment_headers) begin
                    quiet = QUIET_CYCLES;
                    state = S_QUIET;
                end
            end
            S_QUIET: begin
                quiet = quiet - 1;
                if (quiet == 0) begin
                    state = S_DONE;
                    finish_run;
                end
            end
            default: ;
        endcase
        if (state == S_NEXT)
            next_event;
        if (releasing) begin
            release_check = (state == S_OFFER);
            release_cycle = core_cycle;
            first_accept  = test_segment ? TEST_FIRST_ACCEPT : FIRST_ACCEPT;
            releasing     = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Report checker
    // ------------------------------------------------------------------------

    // A reset loses what its boundary line lists but has not yet arrived
    always @(negedge rst_n) begin
        if (started && core_cycle > 0) begin
            if (resets_done >= boundary_count)
                fail("more resets than reset boundaries");
            if (out_index > boundary_pos[resets_done])
                fail("reports passed a reset boundary before its reset");
            beats_lost = beats_lost + boundary_pos[resets_done] - out_index;
            $display("INFO reset %0d at core cycle %0d: %0d expected beats lost",
                     resets_done, core_cycle, boundary_pos[resets_done] - out_index);
            out_index = boundary_pos[resets_done] + 1;
            resets_done = resets_done + 1;
            segment_reports = 0;
            in_report = 1'b0;
            stalled = 1'b0;
            trk_release_edges = test_segment ? 0 : TRK_RELEASE_EDGES;
            #0.1;
            if (s_axis_tready !== 1'b0)
                fail("s_axis_tready did not fall at once on reset");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid did not fall at once on reset");
        end
    end

    task automatic take_beat;
        reg [67:0] expected;
        integer    stamp;
        begin
            if (out_index >= out_count)
                fail($sformatf("extra report beat %h (last %b) after every expected beat",
                               m_axis_tdata, m_axis_tlast));
            expected = out_beats[out_index];
            if (expected[66])
                fail($sformatf("extra report beat %h (last %b) before reset %0d",
                               m_axis_tdata, m_axis_tlast, resets_done));
            if (m_axis_tdata !== expected[63:0] || m_axis_tlast !== expected[64])
                fail($sformatf("report beat %0d (line %0d of %0s): got %h last %b, expected %h last %b",
                               beats_total, out_index + 2, out_path, m_axis_tdata, m_axis_tlast,
                               expected[63:0], expected[64]));
            if (!in_report) begin
                header_count = header_count + 1;
                if (header_count == 2)
                    header_second = core_cycle;
                header_last = core_cycle;
            end
            in_report = !m_axis_tlast;
            out_index = out_index + 1;
            beats_total = beats_total + 1;
            if (m_axis_tlast) begin
                reports_total = reports_total + 1;
                segment_reports = segment_reports + 1;
                if (open_head < open_tail) begin
                    stamp = core_cycle - open_stamp[open_head % MAX_OPEN];
                    open_head = open_head + 1;
                    latency_count = latency_count + 1;
                    if (stamp > latency_max)
                        latency_max = stamp;
                end
            end
        end
    endtask

    always @(posedge trk_clk) begin
        if (!trk_seeded) begin
            void'($urandom(seed * 2));
            trk_seeded = 1'b1;
        end
        trk_cycle = trk_cycle + 1;

        // Reset: tvalid low in reset and until release has passed
        if (!rst_n) begin
            trk_release_edges = test_segment ? 0 : TRK_RELEASE_EDGES;
            stalled = 1'b0;
            if (trk_cycle >= 3 && m_axis_tvalid !== 1'b0)
                fail($sformatf("m_axis_tvalid is %b while the tracker side is in reset",
                               m_axis_tvalid));
        end else if (trk_release_edges > 0) begin
            trk_release_edges = trk_release_edges - 1;
            if (m_axis_tvalid !== 1'b0)
                fail($sformatf("m_axis_tvalid is %b before the tracker reset is released",
                               m_axis_tvalid));
        end else begin
            if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid is unknown");

            // A stalled beat stays offered and unchanged
            if (stalled) begin
                if (m_axis_tvalid !== 1'b1)
                    fail($sformatf("m_axis_tvalid fell without a handshake (beat %0d)",
                                   beats_total));
                if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last)
                    fail($sformatf("m_axis data changed while stalled: %h last %b, then %h last %b",
                                   stalled_data, stalled_last, m_axis_tdata, m_axis_tlast));
            end

            if (m_axis_tvalid && m_axis_tready)
                take_beat;
            stalled      = m_axis_tvalid && !m_axis_tready;
            stalled_data = m_axis_tdata;
            stalled_last = m_axis_tlast;
        end

        // Long holds from the first offered beat, then every few reports
        if (hold_cycles > 0 && !holding && rst_n && m_axis_tvalid === 1'b1
                && reports_total >= hold_next_report && state != S_QUIET) begin
            holding = 1'b1;
            hold_end = core_cycle + hold_cycles;
            $display("INFO report port held from core cycle %0d for %0d cycles",
                     core_cycle, hold_cycles);
        end
        if (holding && core_cycle >= hold_end) begin
            holding = 1'b0;
            hold_next_report = (hold_every > 0) ? reports_total + hold_every : 1 << 30;
        end

        // Ready for the next edge. Before every second reset the
        // reports are held, so the reset meets a full report FIFO.
        random_value = $urandom % 100;
        if (holding)
            m_axis_tready <= 1'b0;
        else if (state == S_QUIET || state == S_DRAIN && out_index >= out_count)
            m_axis_tready <= 1'b1;
        else if (hold_reset != 0 && resets_done % 2 == 0 && reset_ahead[event_index])
            m_axis_tready <= 1'b0;
        else
            m_axis_tready <= (random_value >= stall_percent);
    end

endmodule
