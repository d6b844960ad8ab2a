// ============================================================================
// kittery_parser.v : input stream framing, settings and steering loads
// ============================================================================

`include "kittery_defs.vh"

module kittery_parser (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [31:0]         s_axis_tdata,
    input  wire                s_axis_tuser,
    input  wire                s_axis_tlast,
    input  wire                s_axis_tvalid,
    output wire                s_axis_tready,

    output reg                 q_wr_en,
    output reg                 q_wr_sel,
    output reg  [8:0]          q_wr_addr,
    output wire [31:0]         q_wr_data,
    output reg                 q_push,
    output wire [`DESC_W-1:0]  q_push_desc,
    input  wire                q_full,
    input  wire [2:0]          q_wr_slot,

    output reg                 st_wr_en,
    output reg  [2:0]          st_wr_bank,
    output reg  [8:0]          st_wr_addr,
    output reg  [23:0]         st_wr_data,
    input  wire                scan_retire
);

    localparam OUTSIDE   = 3'd0;
    localparam DETECTION = 3'd1;
    localparam SETTINGS  = 3'd2;
    localparam WAIT      = 3'd3;
    localparam LOAD      = 3'd4;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg         running;
    reg         in_valid;
    reg  [31:0] in_data;
    reg         in_user;
    reg         in_last;
    reg  [2:0]  state;
    wire        accept;
    wire        input_clk;

    wire [3:0] in_type         = in_data[31:28];
    wire       detection_head  = in_user & (in_type == `TYPE_DETECTION);
    wire       steering_head   = in_user & (in_type == `TYPE_STEERING);
    wire       settings_head   = in_user & (in_type == `TYPE_SETTINGS);
    wire       unknown_head    = in_user & ~detection_head & ~steering_head & ~settings_head;

    // A header that finds a packet open closes it first and is taken next cycle
    wire closing = in_valid & in_user & (state != OUTSIDE) & (state != WAIT);

    // The queue count moves one cycle after q_push, so a push in flight blocks
    wire blocked = in_valid & detection_head & (state == OUTSIDE) & (q_full | q_push);
    wire consume = in_valid & ~closing & ~blocked & (state != WAIT);

    // Ready stays low from the cycle after a steering header until the lanes drain
    assign s_axis_tready = running & (state != WAIT) & ~(in_valid & steering_head) & (~in_valid | consume);
    assign accept        = s_axis_tvalid & s_axis_tready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            running  <= 1'b1;
            in_valid <= accept | (in_valid & ~consume);
        end
    end

    kittery_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        in_data <= s_axis_tdata;
        in_user <= s_axis_tuser;
        in_last <= s_axis_tlast;
    end

    // ------------------------------------------------------------------------
    // Packet decode
    // ------------------------------------------------------------------------
    reg  [2:0]  snapshot;
    reg  [3:0]  channel;
    reg  [5:0]  offset;
    reg  [7:0]  angle;
    reg  [2:0]  bank;
    reg         load_open;
    reg  [7:0]  drops;
    reg         settings_valid;
    reg  [2:0]  order;
    reg  [31:0] threshold;
    reg  [2:0]  pending_order;
    reg         grid_valid;
    reg  [4:0]  in_flight;
    reg  [2:0]  slot;

    wire take_header  = consume & in_user;
    wire take_payload = consume & ~in_user;
    wire last_sample  = (snapshot == 3'd7) & (channel == 4'd11);
    wire last_word    = (angle == 8'd255) & (channel == 4'd11);
    wire order_legal  = (pending_order != 3'd0) & (pending_order <= 3'd4);
    wire drained      = (in_flight == 5'd0) & ~q_push;

    wire sample_beat   = take_payload & (state == DETECTION);
    wire steering_beat = take_payload & (state == LOAD);
    wire settings_beat = take_payload & (state == SETTINGS);
    wire settings_good = settings_beat & in_last & order_legal;

    wire close_detection = (closing & (state == DETECTION))
                         | (sample_beat & (last_sample | in_last))
                         | (take_header & detection_head & in_last);
    wire frame_error     = ~(sample_beat & last_sample & in_last);

    // Drop count
    reg  [1:0] drop_add;
    wire [8:0] drop_sum = {1'b0, drops} + {7'd0, drop_add};

    always @(*) begin
        drop_add = 2'd0;
        if (closing & (state == SETTINGS))
            drop_add = 2'd1;
        if (take_payload & (state == OUTSIDE))
            drop_add = 2'd1;
        if (take_header & (unknown_head | (settings_head & in_last)))
            drop_add = 2'd1;
        if (settings_beat & ~settings_good)
            drop_add = 2'd2;
    end

    // Steering bank of the next word
    wire [2:0] bank_step = (bank == 3'd5) ? 3'd0 : bank + 3'd1;
    wire [2:0] bank_skip = (bank >= 3'd4) ? bank - 3'd4 : bank + 3'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= OUTSIDE;
            snapshot       <= 3'd0;
            channel        <= 4'd0;
            offset         <= 6'd0;
            angle          <= 8'd0;
            bank           <= 3'd0;
            load_open      <= 1'b0;
            drops          <= 8'd0;
            settings_valid <= 1'b0;
            order          <= 3'd0;
            threshold      <= 32'd0;
            grid_valid     <= 1'b0;
            in_flight      <= 5'd0;
        end else begin
            // Packet state
            if (closing)
                state <= OUTSIDE;
            if (take_header) begin
                if (detection_head & ~in_last)
                    state <= DETECTION;
                if (steering_head)
                    state <= WAIT;
                if (settings_head & ~in_last)
                    state <= SETTINGS;
            end
            if (sample_beat & (last_sample | in_last))
                state <= OUTSIDE;
            if (settings_beat)
                state <= OUTSIDE;
            if (steering_beat & (last_word | in_last))
                state <= OUTSIDE;
            if ((state == WAIT) & drained)
                state <= load_open ? LOAD : OUTSIDE;

            // Beat counters
            if (take_header) begin
                snapshot <= 3'd0;
                channel  <= 4'd0;
                offset   <= 6'd0;
                angle    <= 8'd0;
                bank     <= 3'd0;
            end
            if (sample_beat) begin
                channel <= (channel == 4'd11) ? 4'd0 : channel + 4'd1;
                if (channel == 4'd11)
                    snapshot <= snapshot + 3'd1;
                offset <= ((channel == 4'd11) & (snapshot == 3'd3)) ? 6'd0 : offset + 6'd1;
            end
            if (steering_beat) begin
                channel <= (channel == 4'd11) ? 4'd0 : channel + 4'd1;
                if (channel == 4'd11)
                    angle <= angle + 8'd1;
                bank <= (channel == 4'd11) ? bank_skip : bank_step;
            end
            if (take_header & steering_head)
                load_open <= ~in_last;

            // Drop count, stamped and cleared by each detection header
            if (take_header & detection_head)
                drops <= 8'd0;
            else if (drop_sum[8])
                drops <= 8'd255;
            else
                drops <= drop_sum[7:0];

            // Settings
            if (settings_good) begin
                settings_valid <= 1'b1;
                order          <= pending_order;
                threshold      <= in_data;
            end

            // Grid valid: cleared once the lanes drain, set by a whole load
            if ((state == WAIT) & drained)
                grid_valid <= 1'b0;
            if (steering_beat & last_word & in_last)
                grid_valid <= 1'b1;

            // Detections between the queue and the end of the lanes
            in_flight <= in_flight + {4'd0, q_push} - {4'd0, scan_retire};
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor and write ports
    // ------------------------------------------------------------------------
    reg  [15:0] desc_tag;
    reg  [31:0] desc_threshold;
    reg  [2:0]  desc_order;
    reg  [7:0]  desc_drops;
    reg         desc_grid;
    reg         desc_settings;
    reg         desc_frame;
    reg  [31:0] out_data;
    wire        work_clk;

    kittery_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    always @(posedge work_clk) begin
        if (take_header & detection_head) begin
            desc_tag       <= in_data[15:0];
            desc_threshold <= threshold;
            desc_order     <= order;
            desc_drops     <= drops;
            desc_grid      <= ~grid_valid;
            desc_settings  <= ~settings_valid;
            slot           <= q_wr_slot;
        end
        if (close_detection)
            desc_frame <= frame_error;
        if (take_header & settings_head)
            pending_order <= in_data[2:0];
        if (sample_beat | steering_beat)
            out_data <= in_data;
        if (sample_beat) begin
            q_wr_sel  <= snapshot[2];
            q_wr_addr <= {slot, offset};
        end
        if (steering_beat) begin
            st_wr_bank <= bank;
            st_wr_addr <= {angle, channel >= 4'd6};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_wr_en  <= 1'b0;
            q_push   <= 1'b0;
            st_wr_en <= 1'b0;
        end else begin
            q_wr_en  <= sample_beat;
            q_push   <= close_detection;
            st_wr_en <= steering_beat;
        end
    end

    assign q_wr_data   = out_data;
    assign q_push_desc[`DESC_TAG]       = desc_tag;
    assign q_push_desc[`DESC_THRESHOLD] = desc_threshold;
    assign q_push_desc[`DESC_ORDER]     = desc_order;
    assign q_push_desc[`DESC_STATUS]    = {1'b0, desc_settings, desc_grid, desc_frame};
    assign q_push_desc[`DESC_DROPS]     = desc_drops;

    // Steering data follows its request by one cycle, because the scan unit
    // registers the request once more before it reaches the banks.
    always @(posedge clk) begin
        st_wr_data <= {out_data[27:16], out_data[11:0]};
    end

endmodule
