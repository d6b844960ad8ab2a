// ============================================================================
// kittery_peak.v : peak unit, keeps and refines the best minima
// ============================================================================

`include "kittery_defs.vh"

module kittery_peak #(
    parameter LANES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire                  pk_start,
    input  wire [`DESC_W-1:0]    pk_start_desc,
    input  wire                  pk_start_par,
    input  wire [LANES-1:0]      pk_valid,
    input  wire [LANES*32-1:0]   pk_d,
    input  wire [LANES*8-1:0]    pk_angle,
    input  wire [LANES-1:0]      pk_par,

    output reg                   rf_wr_en,
    output reg  [63:0]           rf_wr_data,
    output reg                   rf_wr_last
);

    // Every announced detection holds at least one reserved report beat
    // until its report is written, so the report FIFO's depth bounds the
    // number of reports waiting here.
    localparam ORDER_DEPTH = 16;
    localparam SLOTS       = 4;

    localparam IDLE     = 2'd0;
    localparam LOAD     = 2'd1;
    localparam FRACTION = 2'd2;
    localparam SPECTRUM = 2'd3;

    // ------------------------------------------------------------------------
    // Detection order
    // ------------------------------------------------------------------------
    wire [3:0] start_status = pk_start_desc[`DESC_STATUS];
    wire       start_error  = start_status[`STATUS_FRAME] || start_status[`STATUS_GRID]
                           || start_status[`STATUS_SETTINGS];

    reg [4:0]  order_tail;
    reg [4:0]  order_head;

    wire [30:0]               order_new = {pk_start_desc[`DESC_DROPS], pk_start_desc[`DESC_TAG],
                                           pk_start_desc[`DESC_ORDER], start_status};
    wire [ORDER_DEPTH*31-1:0] order_rows;

    wire order_pending = order_head != order_tail;
    wire order_full    = order_head[3:0] == order_tail[3:0] && order_pending;

    genvar g;
    generate
        for (g = 0; g < ORDER_DEPTH; g = g + 1) begin : order_row
            wire       row_clk;
            reg [30:0] row;

            kittery_clock_gate u_gate (
                .clk         (clk),
                .enable      (pk_start && order_tail[3:0] == g),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                row <= order_new;
            end

            assign order_rows[g*31 +: 31] = row;
        end
    endgenerate

    wire [30:0] head        = order_rows[order_head[3:0]*31 +: 31];
    wire [7:0]  head_drops  = head[30:23];
    wire [15:0] head_tag    = head[22:7];
    wire [2:0]  head_order  = head[6:4];
    wire [3:0]  head_status = head[3:0];
    wire        head_error  = |head_status[2:0];

    // ------------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------------
    reg  [31:0] set_threshold [0:1];
    reg  [2:0]  set_capacity  [0:1];

    wire        candidate_valid;
    wire        candidate_first;
    wire        candidate_end;
    wire        candidate_set;
    wire [7:0]  candidate_angle;
    wire [31:0] candidate_d;
    wire [31:0] candidate_fall;
    wire [31:0] candidate_rise;

    kittery_peak_search #(.LANES(LANES)) u_search (
        .clk             (clk),
        .rst_n           (rst_n),
        .pk_valid        (pk_valid),
        .pk_d            (pk_d),
        .pk_angle        (pk_angle),
        .threshold_pair  ({set_threshold[1], set_threshold[0]}),
        .candidate_valid (candidate_valid),
        .candidate_first (candidate_first),
        .candidate_end   (candidate_end),
        .candidate_set   (candidate_set),
        .candidate_angle (candidate_angle),
        .candidate_d     (candidate_d),
        .candidate_fall  (candidate_fall),
        .candidate_rise  (candidate_rise)
    );

    // ------------------------------------------------------------------------
    // Candidate sets
    // ------------------------------------------------------------------------
    // The set of a computed detection is chosen by the parity of this unit's
    // own count of computed detections. The buffer parity on pk_start_par
    // and pk_par also counts error detections, which deliver no values, so
    // two computed detections in a row can share it. Neither is used.
    reg        assign_set;
    reg        refine_set;
    reg  [1:0] set_busy;
    reg  [1:0] set_done;
    reg  [2:0] set_count [0:1];

    // Slot fields: angle, d, fall d(t - 1) - d(t), rise d(t + 1) - d(t)
    localparam FIELDS = 104;

    wire [2*SLOTS*FIELDS-1:0] slot_rows;
    wire [FIELDS-1:0]         candidate_row = {candidate_angle, candidate_d, candidate_fall, candidate_rise};

    wire take_slot;

    // Threshold and K of the next computed detection
    wire [2:0] start_order    = pk_start_desc[`DESC_ORDER];
    wire [2:0] start_capacity = start_order > 3'd4 ? 3'd4 : start_order;

    always @(posedge clk) begin
        if (pk_start && !start_error) begin
            set_threshold[assign_set] <= pk_start_desc[`DESC_THRESHOLD];
            set_capacity[assign_set]  <= start_capacity;
        end
    end

    // Insert position: slots that hold a value no greater than the new one.
    // Candidates arrive in ascending angle, so equal values stay in angle
    // order.
    wire [2:0]       insert_count = set_count[candidate_set];
    wire [SLOTS-1:0] keep_slot;

    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : compare
            wire [31:0] kept_d = slot_rows[({candidate_set, 2'd0} + g) * FIELDS + 64 +: 32];

            assign keep_slot[g] = g < insert_count && kept_d <= candidate_d;
        end
    endgenerate

    // The kept slots form a prefix, so a full set refuses the new value
    // exactly when its last slot is kept
    wire [2:0] insert_capacity = set_capacity[candidate_set];
    reg        insert_refused;

    always @(*) begin
        case (insert_capacity)
            3'd1:    insert_refused = keep_slot[0];
            3'd2:    insert_refused = keep_slot[1];
            3'd3:    insert_refused = keep_slot[2];
            3'd4:    insert_refused = keep_slot[3];
            default: insert_refused = 1'b1;
        endcase
    end

    wire       insert      = candidate_valid && !insert_refused;
    wire [2:0] grown_count = insert_count == insert_capacity ? insert_count : insert_count + 3'd1;

    generate
        for (g = 0; g < 2 * SLOTS; g = g + 1) begin : slot
            localparam [0:0] SET   = g / SLOTS;
            localparam       SLOT  = g % SLOTS;
            localparam       PRIOR = SLOT == 0 ? g : g - 1;
            localparam       NEXT  = SLOT == SLOTS - 1 ? g : g + 1;

            wire              slot_clk;
            reg  [FIELDS-1:0] row;

            wire write_new  = SLOT == 0 || keep_slot[PRIOR % SLOTS];
            wire insert_set = insert && candidate_set == SET && !keep_slot[SLOT];
            wire take_set   = take_slot && refine_set == SET;

            kittery_clock_gate u_gate (
                .clk         (clk),
                .enable      (insert_set || take_set),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            // Insert shifts the tail down a slot, take shifts the set up
            always @(posedge slot_clk) begin
                if (insert_set && write_new) begin
                    row <= candidate_row;
                end else if (insert_set) begin
                    row <= slot_rows[PRIOR*FIELDS +: FIELDS];
                end else begin
                    row <= slot_rows[NEXT*FIELDS +: FIELDS];
                end
            end

            assign slot_rows[g*FIELDS +: FIELDS] = row;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Set control
    // ------------------------------------------------------------------------
    // A set is busy from its pk_start until its report is written, and done
    // once its last angle has been searched.
    wire release_set;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assign_set   <= 1'b0;
            refine_set   <= 1'b0;
            set_busy     <= 2'b00;
            set_done     <= 2'b00;
            set_count[0] <= 3'd0;
            set_count[1] <= 3'd0;
        end else begin
            if (pk_start && !start_error) begin
                assign_set           <= !assign_set;
                set_busy[assign_set] <= 1'b1;
            end

            if (candidate_first) begin
                set_count[candidate_set] <= 3'd0;
            end else if (insert) begin
                set_count[candidate_set] <= grown_count;
            end

            if (candidate_end) begin
                set_done[candidate_set] <= 1'b1;
            end

            if (take_slot) begin
                set_count[refine_set] <= set_count[refine_set] - 3'd1;
            end

            if (release_set) begin
                set_busy[refine_set] <= 1'b0;
                set_done[refine_set] <= 1'b0;
                refine_set           <= !refine_set;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Refinement
    // ------------------------------------------------------------------------
    reg  [1:0]  state;
    reg  [7:0]  work_angle;
    reg  [31:0] work_d;
    reg         work_negative;
    reg  [15:0] work_position;

    wire        divider_start;
    wire [5:0]  divider_steps;
    wire [32:0] divider_remainder;
    wire [31:0] divider_dividend;
    wire [32:0] divider_divisor;
    wire        divider_busy;
    wire [31:0] divider_quotient;

    kittery_peak_divider u_divider (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (divider_start),
        .start_steps     (divider_steps),
        .start_remainder (divider_remainder),
        .start_dividend  (divider_dividend),
        .start_divisor   (divider_divisor),
        .busy            (divider_busy),
        .quotient        (divider_quotient)
    );

    // Head slot of the set under refinement
    wire [FIELDS-1:0] head_row = refine_set ? slot_rows[SLOTS*FIELDS +: FIELDS] : slot_rows[0 +: FIELDS];

    wire [7:0]  head_angle = head_row[103:96];
    wire [31:0] head_d     = head_row[95:64];
    wire [31:0] head_fall  = head_row[63:32];
    wire [31:0] head_rise  = head_row[31:0];
    wire [2:0]  head_count = set_count[refine_set];

    // Parabola terms
    wire [32:0] slope_sum   = {1'b0, head_fall} + {1'b0, head_rise};
    wire [32:0] slope_left  = {1'b0, head_fall} - {1'b0, head_rise};
    wire [31:0] slope_right = head_rise - head_fall;
    wire        negative    = slope_left[32];
    wire [31:0] magnitude   = negative ? slope_right : slope_left[31:0];

    // Offset in 1/256 step, rounded to nearest with ties away from zero
    wire [8:0]  fraction_twice = divider_quotient[8:0];
    wire [8:0]  fraction_sum   = fraction_twice + 9'd1;
    wire [7:0]  fraction       = fraction_sum[8:1];
    wire [15:0] position_base  = {work_angle, 8'd0};
    wire [15:0] position       = work_negative ? position_base - {8'd0, fraction}
                                               : position_base + {8'd0, fraction};

    wire head_ready   = state == IDLE && order_pending && !head_error && set_done[refine_set];
    wire head_alone   = state == IDLE && order_pending && head_error;
    wire spectrum_go  = state == FRACTION && !divider_busy;
    wire peak_written = state == SPECTRUM && !divider_busy;

    assign take_slot   = state == LOAD;
    assign release_set = (head_ready && head_count == 3'd0) || (peak_written && head_count == 3'd0);

    // Offset: 9 quotient bits of 256 |a - b| over a + b. Spectrum: 32
    // quotient bits of 2^32 over d. At d = 1 every step fits, which gives
    // the saturated value 2^32 - 1.
    assign divider_start = take_slot || spectrum_go;
    assign divider_steps = take_slot ? 6'd9 : 6'd32;
    assign divider_remainder = take_slot ? {2'd0, magnitude[31:1]} : 33'd1;
    assign divider_dividend  = take_slot ? {magnitude[0], 31'd0} : 32'd0;
    assign divider_divisor   = take_slot ? slope_sum : {1'b0, work_d};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:     state <= head_ready && head_count != 3'd0 ? LOAD : IDLE;
                LOAD:     state <= FRACTION;
                FRACTION: state <= spectrum_go ? SPECTRUM : FRACTION;
                SPECTRUM: state <= peak_written ? (head_count == 3'd0 ? IDLE : LOAD) : SPECTRUM;
            endcase
        end
    end

    always @(posedge clk) begin
        if (take_slot) begin
            work_angle    <= head_angle;
            work_d        <= head_d;
            work_negative <= negative;
        end
        if (spectrum_go) begin
            work_position <= position;
        end
    end

    // ------------------------------------------------------------------------
    // Report beats
    // ------------------------------------------------------------------------
    wire [63:0] header_beat = {head_tag, head_drops, 5'd0, head_order, 1'b0,
                               head_error ? 3'd0 : head_count, 24'd0, head_status};
    wire [63:0] peak_beat   = {work_position, 16'd0, divider_quotient};

    wire write_header = head_alone || head_ready;
    wire order_pop    = head_alone || release_set;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rf_wr_en   <= 1'b0;
            order_head <= 5'd0;
            order_tail <= 5'd0;
        end else begin
            rf_wr_en <= write_header || peak_written;
            if (order_pop) begin
                order_head <= order_head + 5'd1;
            end
            if (pk_start) begin
                order_tail <= order_tail + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (write_header) begin
            rf_wr_data <= header_beat;
            rf_wr_last <= head_error || head_count == 3'd0;
        end else if (peak_written) begin
            rf_wr_data <= peak_beat;
            rf_wr_last <= head_count == 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------------
    order_room: assert property (@(posedge clk) disable iff (!rst_n)
        !(pk_start && order_full));
    set_free: assert property (@(posedge clk) disable iff (!rst_n)
        !(pk_start && !start_error && set_busy[assign_set]));
    set_announced: assert property (@(posedge clk) disable iff (!rst_n)
        !(candidate_first && (!set_busy[candidate_set] || set_done[candidate_set])));
    sets_apart: assert property (@(posedge clk) disable iff (!rst_n)
        !(insert && take_slot && candidate_set == refine_set));

endmodule
