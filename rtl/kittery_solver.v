// ============================================================================
// kittery_solver.v : propagator solver and whitened signal basis
// ============================================================================

`include "kittery_defs.vh"

module kittery_solver (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               cov_ready,
    input  wire               cov_half,
    input  wire [`DESC_W-1:0] cov_desc,
    input  wire [31:0]        cov_diag_max,
    output reg                cov_release,
    output wire               sol_rd_en,
    output wire [7:0]         sol_rd_addr,
    input  wire [31:0]        cov_re_rdata,
    input  wire [31:0]        cov_im_rdata,

    input  wire               bs_free,
    output reg                bs_wr_en,
    output reg  [3:0]         bs_wr_row,
    output wire [3:0]         bs_wr_mask,
    output wire [127:0]       bs_wr_data,
    output reg                bs_commit,
    output wire [`DESC_W-1:0] bs_commit_desc
);

    // ------------------------------------------------------------------------
    // Sequencer states
    // ------------------------------------------------------------------------
    localparam S_IDLE         = 4'd0;
    localparam S_SKIP         = 4'd1;
    localparam S_STREAM       = 4'd2;
    localparam S_DRAIN        = 4'd3;
    localparam S_PIVOT_WRITE  = 4'd4;
    localparam S_PIVOT_WAIT   = 4'd5;
    localparam S_FACTOR       = 4'd6;
    localparam S_SWEEP        = 4'd7;
    localparam S_PASS         = 4'd8;
    localparam S_INNER        = 4'd9;
    localparam S_NORM         = 4'd10;
    localparam S_NORM_WAIT    = 4'd11;
    localparam S_SCALE        = 4'd12;
    localparam S_WAIT_FREE    = 4'd13;
    localparam S_OUTPUT       = 4'd14;
    localparam S_COMMIT       = 4'd15;

    // Phases of the factorization
    localparam P_ELIMINATE = 2'd0;
    localparam P_BACK      = 2'd1;
    localparam P_ORTHO     = 2'd2;
    localparam P_SCALE     = 2'd3;

    // Pipeline operations
    localparam K_STREAM = 3'd0;
    localparam K_INNER  = 3'd1;
    localparam K_UPDATE = 3'd2;
    localparam K_SOURCE = 3'd3;
    localparam K_OWN    = 3'd4;
    localparam K_HOLD   = 3'd5;
    localparam K_OUTPUT = 3'd6;

    // Lane operands and results
    localparam G_RING   = 3'd0;
    localparam G_STREAM = 3'd1;
    localparam G_FACTOR = 3'd2;
    localparam G_SOURCE = 3'd3;
    localparam G_SCALAR = 3'd4;
    localparam R_STREAM = 2'd0;
    localparam R_SOURCE = 2'd1;
    localparam R_OWN    = 2'd2;
    localparam R_HOLD   = 2'd3;
    localparam C_ACCUMULATE = 2'd0;
    localparam C_STORE      = 2'd1;
    localparam C_UPDATE     = 2'd2;
    localparam C_OUTPUT     = 2'd3;

    // Sweep destinations
    localparam D_ELIMINATE = 3'd0;
    localparam D_BACK      = 3'd1;
    localparam D_HOLD      = 3'd2;
    localparam D_ORTHO     = 3'd3;
    localparam D_SCALE     = 3'd4;

    // CORDIC results
    localparam T_PIVOT = 2'd0;
    localparam T_NORM  = 2'd1;
    localparam T_ROOT  = 2'd2;

    // 2^16 over the gain of the hyperbolic steps
    localparam [17:0] ROOT_CORRECTION = 18'd79135;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [1:0]  phase;
    reg  [1:0]  step;
    reg  [3:0]  count;
    reg  [3:0]  row;
    reg         active;

    // Detection
    reg               half;
    reg [`DESC_W-1:0] desc;
    reg [2:0]         order;
    reg signed [5:0]  block_shift;
    reg               rank;

    wire [3:0] status_in    = desc[`DESC_STATUS];
    wire       status_error = status_in[`STATUS_FRAME] | status_in[`STATUS_GRID] | status_in[`STATUS_SETTINGS];
    wire [3:0] order_mask = (order == 3'd1) ? 4'b0001 :
                            (order == 3'd2) ? 4'b0011 :
                            (order == 3'd3) ? 4'b0111 : 4'b1111;
    // Order 4 wraps to step 3
    wire [1:0] last_step = order[1:0] - 2'd1;

    // ------------------------------------------------------------------------
    // Datapath clock
    // ------------------------------------------------------------------------
    wire gated_clk;

    kittery_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Pipeline tags
    // ------------------------------------------------------------------------
    reg        issue_valid;
    reg [2:0]  issue_kind;
    reg [3:0]  issue_column;
    reg [3:0]  issue_lanes;
    reg [1:0]  issue_source;
    reg        issue_first;
    reg        issue_last;
    reg        issue_zero;

    reg        tag_valid  [1:6];
    reg [2:0]  tag_kind   [1:6];
    reg [3:0]  tag_column [1:6];
    reg [3:0]  tag_lanes  [1:6];
    reg [1:0]  tag_source [1:6];
    reg        tag_first  [1:6];
    reg        tag_last   [1:6];
    reg        tag_zero   [1:6];
    reg        tag_conj   [1:6];

    // Stream reads, two cycles ahead of their tags
    reg        read_valid [1:2];
    reg [3:0]  read_row   [1:2];
    reg [3:0]  read_col   [1:2];

    integer stage;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 6; stage = stage + 1) begin
                tag_valid[stage]  <= 1'b0;
                tag_kind[stage]   <= 3'd0;
                tag_column[stage] <= 4'd0;
                tag_lanes[stage]  <= 4'd0;
                tag_source[stage] <= 2'd0;
                tag_first[stage]  <= 1'b0;
                tag_last[stage]   <= 1'b0;
                tag_zero[stage]   <= 1'b0;
                tag_conj[stage]   <= 1'b0;
            end
            read_valid[1] <= 1'b0;
            read_valid[2] <= 1'b0;
            read_row[1]   <= 4'd0;
            read_row[2]   <= 4'd0;
            read_col[1]   <= 4'd0;
            read_col[2]   <= 4'd0;
        end else begin
            read_valid[1] <= sol_rd_en;
            read_row[1]   <= row;
            read_col[1]   <= count;
            read_valid[2] <= read_valid[1];
            read_row[2]   <= read_row[1];
            read_col[2]   <= read_col[1];
            if (read_valid[2]) begin
                tag_valid[1]  <= 1'b1;
                tag_kind[1]   <= K_STREAM;
                tag_column[1] <= read_col[2];
                tag_lanes[1]  <= order_mask;
                tag_source[1] <= 2'd0;
                tag_first[1]  <= read_row[2] == 4'd0;
                tag_last[1]   <= read_row[2] == 4'd11;
                tag_zero[1]   <= 1'b0;
                tag_conj[1]   <= read_row[2] > read_col[2];
            end else begin
                tag_valid[1]  <= issue_valid;
                tag_kind[1]   <= issue_kind;
                tag_column[1] <= issue_column;
                tag_lanes[1]  <= issue_lanes;
                tag_source[1] <= issue_source;
                tag_first[1]  <= issue_first;
                tag_last[1]   <= issue_last;
                tag_zero[1]   <= issue_zero;
                tag_conj[1]   <= 1'b0;
            end
            for (stage = 2; stage <= 6; stage = stage + 1) begin
                tag_valid[stage]  <= tag_valid[stage - 1];
                tag_kind[stage]   <= tag_kind[stage - 1];
                tag_column[stage] <= tag_column[stage - 1];
                tag_lanes[stage]  <= tag_lanes[stage - 1];
                tag_source[stage] <= tag_source[stage - 1];
                tag_first[stage]  <= tag_first[stage - 1];
                tag_last[stage]   <= tag_last[stage - 1];
                tag_zero[stage]   <= tag_zero[stage - 1];
                tag_conj[stage]   <= tag_conj[stage - 1];
            end
        end
    end

    wire pipe_busy = read_valid[1] | read_valid[2] | tag_valid[1] | tag_valid[2] | tag_valid[3] |
                     tag_valid[4] | tag_valid[5] | tag_valid[6];

    // ------------------------------------------------------------------------
    // Covariance reads
    // ------------------------------------------------------------------------
    wire [3:0] element_low  = (row < count) ? row : count;
    wire [3:0] element_high = (row < count) ? count : row;
    reg  [6:0] element_base;

    always @(*) begin
        case (element_low)
            4'd0:    element_base = 7'd0;
            4'd1:    element_base = 7'd12;
            4'd2:    element_base = 7'd23;
            4'd3:    element_base = 7'd33;
            4'd4:    element_base = 7'd42;
            4'd5:    element_base = 7'd50;
            4'd6:    element_base = 7'd57;
            4'd7:    element_base = 7'd63;
            4'd8:    element_base = 7'd68;
            4'd9:    element_base = 7'd72;
            4'd10:   element_base = 7'd75;
            default: element_base = 7'd77;
        endcase
    end

    assign sol_rd_en   = state == S_STREAM;
    assign sol_rd_addr = {half, element_base + {3'd0, element_high - element_low}};

    // ------------------------------------------------------------------------
    // Stream operand
    // ------------------------------------------------------------------------
    wire [17:0] scaled_re;
    wire [17:0] scaled_im;
    reg  [35:0] stream_word [0:3];

    kittery_solver_scale u_scale_re (
        .word        (cov_re_rdata),
        .block_shift (block_shift),
        .operand     (scaled_re)
    );

    kittery_solver_scale u_scale_im (
        .word        (cov_im_rdata),
        .block_shift (block_shift),
        .operand     (scaled_im)
    );

    // Each lane has its own copy, so that the word fans out within the lane.
    wire [35:0] stream_next = {scaled_re, tag_conj[1] ? -scaled_im : scaled_im};
    integer copy;

    always @(posedge gated_clk) begin
        if (tag_valid[1] && tag_kind[1] == K_STREAM) begin
            for (copy = 0; copy < 4; copy = copy + 1) begin
                stream_word[copy] <= stream_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Working rows
    // ------------------------------------------------------------------------
    wire [47:0]       row_read  [0:3];
    wire signed [5:0] row_shift [0:3];
    wire [47:0]       lane_write [0:3];
    reg  [3:0]        magnitude_clear;
    reg               pivot_write;
    reg  [23:0]       pivot_value;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : rows
            wire pivot_here = pivot_write & (step == index);
            reg  lane_writes;

            // Write enable, decoded a stage ahead
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    lane_writes <= 1'b0;
                end else begin
                    lane_writes <= tag_valid[5] & tag_lanes[5][index] &
                                   ((tag_kind[5] == K_STREAM & tag_last[5]) | tag_kind[5] == K_UPDATE);
                end
            end

            kittery_solver_row u_row (
                .clk             (gated_clk),
                .read_column     (tag_column[1]),
                .read_word       (row_read[index]),
                .write_enable    (lane_writes | pivot_here),
                .write_column    (pivot_here ? {2'd0, step} : tag_column[6]),
                .write_word      (pivot_here ? {pivot_value, 24'd0} : lane_write[index]),
                .magnitude_clear (magnitude_clear[index]),
                .window_shift    (row_shift[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire [35:0]        window      [0:3];
    wire [35:0]        ring_head   [0:3];
    wire signed [37:0] product_re  [0:3];
    wire signed [37:0] product_im  [0:3];
    wire signed [39:0] sum_re      [0:3];
    wire signed [39:0] sum_im      [0:3];
    wire [31:0]        basis_word  [0:3];
    reg  [17:0]        scalar;
    reg  [3:0]         factor_load;
    reg  [35:0]        factor_word;
    reg  [4:0]         factor_shift;
    reg  [3:0]         hold_load;
    reg  [35:0]        hold_word;

    wire [3:0]  lanes_above = 4'b1110 << tag_column[5];

    // The lanes' operand and result controls are decoded from the tags a
    // stage ahead and registered in each lane, so that both stages start
    // from flops near their loads; each lane also selects its own source
    // window.
    generate
        for (index = 0; index < 4; index = index + 1) begin : lanes
            wire       streaming = tag_kind[2] == K_STREAM;
            wire       own_col   = tag_column[2] == index;
            wire       own_next  = tag_column[1] == index;
            reg  [2:0] g_next;
            reg  [1:0] r_next;
            reg  [1:0] mode_next;
            reg        zero_next;
            reg        active_next;
            reg  [2:0] g_select;
            reg  [1:0] r_select;
            reg  [1:0] result_mode;
            reg        result_zero;
            reg        result_first;
            reg        result_enable;
            reg  [1:0] source_select;
            wire [35:0] source_word = window[source_select];

            always @(*) begin
                case (tag_kind[1])
                    K_STREAM: begin
                        g_next = own_next ? G_STREAM : G_RING;
                        r_next = R_STREAM;
                    end
                    K_INNER: begin
                        g_next = G_SOURCE;
                        r_next = R_OWN;
                    end
                    K_UPDATE: begin
                        g_next = G_FACTOR;
                        r_next = R_SOURCE;
                    end
                    K_SOURCE: begin
                        g_next = G_SCALAR;
                        r_next = R_SOURCE;
                    end
                    K_OWN: begin
                        g_next = G_SCALAR;
                        r_next = R_OWN;
                    end
                    K_HOLD: begin
                        g_next = G_SCALAR;
                        r_next = R_HOLD;
                    end
                    default: begin
                        g_next = G_FACTOR;
                        r_next = R_OWN;
                    end
                endcase
                active_next = 1'b1;
                case (tag_kind[5])
                    K_STREAM: begin
                        mode_next = tag_last[5] ? C_STORE : C_ACCUMULATE;
                        zero_next = (tag_column[5] < {1'b0, order}) & lanes_above[index];
                    end
                    K_INNER: begin
                        mode_next = C_ACCUMULATE;
                        zero_next = 1'b0;
                    end
                    K_UPDATE: begin
                        mode_next = C_UPDATE;
                        zero_next = tag_zero[5];
                    end
                    K_OUTPUT: begin
                        mode_next = C_OUTPUT;
                        zero_next = ~order_mask[index];
                    end
                    default: begin
                        active_next = 1'b0;
                        mode_next   = C_ACCUMULATE;
                        zero_next   = 1'b0;
                    end
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    g_select      <= G_RING;
                    r_select      <= R_STREAM;
                    result_mode   <= C_ACCUMULATE;
                    result_zero   <= 1'b0;
                    result_first  <= 1'b0;
                    result_enable <= 1'b0;
                    source_select <= 2'd0;
                end else begin
                    g_select      <= g_next;
                    r_select      <= r_next;
                    result_mode   <= mode_next;
                    result_zero   <= zero_next;
                    result_first  <= tag_first[5];
                    result_enable <= tag_valid[5] & tag_lanes[5][index] & active_next;
                    source_select <= tag_source[1];
                end
            end

            kittery_solver_ring u_ring (
                .clk       (gated_clk),
                .load      (tag_valid[2] & streaming & own_col),
                .rotate    (tag_valid[2] & streaming & (tag_column[2] > index)),
                .load_word (stream_word[index]),
                .head      (ring_head[index])
            );

            kittery_solver_lane u_lane (
                .clk            (gated_clk),
                .row_word       (row_read[index]),
                .row_shift      (row_shift[index]),
                .window         (window[index]),
                .operand_enable (tag_valid[2]),
                .g_select       (g_select),
                .r_select       (r_select),
                .ring_word      (ring_head[index]),
                .stream_word    (stream_word[index]),
                .source_word    (source_word),
                .scalar         (scalar),
                .factor_load    (factor_load[index]),
                .factor_word    (factor_word),
                .factor_shift   (factor_shift),
                .hold_load      (hold_load[index]),
                .hold_word      (hold_word),
                .shift_enable   (tag_valid[5] & tag_lanes[5][index]),
                .shift_factor   (tag_kind[5] == K_UPDATE | tag_kind[5] == K_OUTPUT),
                .product_re     (product_re[index]),
                .product_im     (product_im[index]),
                .result_enable  (result_enable),
                .result_mode    (result_mode),
                .result_first   (result_first),
                .result_zero    (result_zero),
                .sum_re         (sum_re[index]),
                .sum_im         (sum_im[index]),
                .write_word     (lane_write[index]),
                .basis_word     (basis_word[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Trace, loading and pivots of the elimination
    // ------------------------------------------------------------------------
    // The pivot is taken from the pass write of its diagonal word, so its
    // reciprocal runs while the pass drains. The first pivot waits for the
    // trace, which is complete with the stream's column K - 1.
    reg signed [25:0] trace;
    reg [23:0]        loading;
    reg [24:0]        floor;
    reg signed [23:0] pivot_raw;
    reg               pivot_floored;
    reg               load_now;
    reg               pivot_now;
    reg  [1:0]        pivot_index;

    wire stream_store  = tag_valid[6] & tag_kind[6] == K_STREAM & tag_last[6];
    wire trace_add     = stream_store & tag_column[6] < {1'b0, order};
    wire trace_done    = stream_store & tag_column[6] == {1'b0, order} - 4'd1;
    wire first_capture = stream_store & tag_column[6] == 4'd0;
    wire pass_capture  = tag_valid[6] & tag_kind[6] == K_UPDATE & phase == P_ELIMINATE &
                         tag_column[6] == {2'd0, step} + 4'd1;
    wire [1:0] capture_lane = first_capture ? 2'd0 : step + 2'd1;

    wire signed [25:0] trace_word = {{2{lane_write[tag_column[6][1:0]][47]}}, lane_write[tag_column[6][1:0]][47:24]};

    // Each diagonal word is registered before it is added, so the loading
    // follows the trace by one more cycle.
    reg signed [25:0] trace_term;
    reg               trace_add_q;
    reg               trace_done_q;

    always @(posedge gated_clk) begin
        if (trace_add) begin
            trace_term <= trace_word;
        end
        if (state == S_SKIP) begin
            trace <= 26'sd0;
        end else if (trace_add_q) begin
            trace <= trace + trace_term;
        end
        if (load_now) begin
            loading <= trace[25] ? 24'd0 : {8'd0, trace[25:10]};
            floor   <= (trace[25:10] == 16'd0 || trace[25]) ? 25'd1 : {8'd0, trace[25:10], 1'b0};
        end
        if (first_capture || pass_capture) begin
            pivot_raw   <= lane_write[capture_lane][47:24];
            pivot_index <= capture_lane;
        end
    end

    wire signed [24:0] pivot_sum = {pivot_raw[23], pivot_raw} + {1'b0, loading};
    wire [23:0]        pivot_limited = pivot_sum > 25'sd8388607 ? 24'd8388607 :
                                       (pivot_sum < -25'sd8388607 ? -24'sd8388607 : pivot_sum[23:0]);
    wire signed [24:0] pivot_wide = {pivot_limited[23], pivot_limited};
    wire signed [24:0] floor_wide = floor;
    wire               pivot_low  = pivot_wide < floor_wide;

    always @(posedge gated_clk) begin
        if (pivot_now) begin
            pivot_value   <= pivot_low ? floor[23:0] : pivot_limited;
            pivot_floored <= pivot_low;
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC
    // ------------------------------------------------------------------------
    reg         cordic_start;
    reg         cordic_root;
    reg         cordic_odd;
    reg  [40:0] cordic_operand;
    reg  [1:0]  cordic_target;
    wire [40:0] cordic_input = (cordic_target == T_PIVOT) ? {17'd0, pivot_value} : cordic_operand;
    reg  [1:0]  cordic_index;
    reg         cordic_busy;
    wire        cordic_done;
    wire [17:0] cordic_result;
    wire [5:0]  cordic_exponent;

    kittery_cordic u_cordic (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .start     (cordic_start),
        .root_mode (cordic_root),
        .root_odd  (cordic_odd),
        .operand   (cordic_input),
        .done      (cordic_done),
        .result    (cordic_result),
        .exponent  (cordic_exponent)
    );

    reg [17:0] reciprocal_mantissa [0:3];
    reg [5:0]  reciprocal_exponent [0:3];
    reg [17:0] norm_mantissa;
    reg [5:0]  norm_exponent [0:3];

    always @(posedge gated_clk) begin
        if (cordic_done && cordic_target == T_PIVOT) begin
            reciprocal_mantissa[cordic_index] <= cordic_result;
            reciprocal_exponent[cordic_index] <= cordic_exponent;
        end
        if (cordic_done && cordic_target == T_NORM) begin
            norm_mantissa               <= cordic_result;
            norm_exponent[cordic_index] <= cordic_exponent;
        end
    end

    // ------------------------------------------------------------------------
    // Normalizer sweep
    // ------------------------------------------------------------------------
    reg         sweep_valid [0:2];
    reg  [1:0]  sweep_lane  [0:2];
    reg  [2:0]  sweep_kind;
    reg         sweep_sums;
    reg  [3:0]  sweep_mask;
    reg signed [7:0] sweep_base;
    reg  [4:0]  first_shift [0:3];

    wire [1:0] sweep_next = sweep_mask[0] ? 2'd0 : (sweep_mask[1] ? 2'd1 : (sweep_mask[2] ? 2'd2 : 2'd3));

    wire signed [40:0] sweep_re = sweep_sums ? {sum_re[sweep_lane[0]][39], sum_re[sweep_lane[0]]} :
                                               {{3{product_re[sweep_lane[0]][37]}}, product_re[sweep_lane[0]]};
    wire signed [40:0] sweep_im = sweep_sums ? {sum_im[sweep_lane[0]][39], sum_im[sweep_lane[0]]} :
                                               {{3{product_im[sweep_lane[0]][37]}}, product_im[sweep_lane[0]]};
    wire [35:0] sweep_mantissa;
    wire [4:0]  sweep_shift;

    kittery_solver_normalize u_normalize (
        .clk      (gated_clk),
        .value_re (sweep_re),
        .value_im (sweep_im),
        .mantissa (sweep_mantissa),
        .shift    (sweep_shift)
    );

    wire [1:0]         out_lane  = sweep_lane[2];
    wire signed [17:0] out_im    = sweep_mantissa[17:0];
    wire [35:0]        out_conj  = {sweep_mantissa[35:18], -out_im};
    wire signed [8:0]  out_base  = {sweep_base[7], sweep_base};
    wire signed [8:0]  out_shift = {4'd0, sweep_shift};
    wire signed [8:0]  out_first = {4'd0, first_shift[out_lane]};
    wire signed [8:0]  out_row   = {{3{row_shift[out_lane][5]}}, row_shift[out_lane]};
    wire signed [8:0]  out_half  = {4'd0, norm_exponent[out_lane][5:1]};
    reg  signed [8:0]  out_amount;

    always @(*) begin
        case (sweep_kind)
            D_ELIMINATE: out_amount = out_base - out_shift;
            D_BACK:      out_amount = out_base - out_row - out_shift;
            D_ORTHO:     out_amount = out_base - out_row - out_first - out_shift;
            default:     out_amount = out_base + out_half - out_shift;
        endcase
    end

    wire [4:0] out_clamped = out_amount < 9'sd0 ? 5'd0 : (out_amount > 9'sd31 ? 5'd31 : out_amount[4:0]);
    wire       out_write   = sweep_valid[2];

    always @(*) begin
        factor_load  = 4'd0;
        hold_load    = 4'd0;
        factor_word  = (sweep_kind == D_BACK || sweep_kind == D_ORTHO) ? out_conj : sweep_mantissa;
        factor_shift = out_clamped;
        hold_word    = sweep_mantissa;
        if (out_write) begin
            if (sweep_kind == D_HOLD) begin
                hold_load[out_lane] = 1'b1;
            end else begin
                factor_load[out_lane] = 1'b1;
            end
        end
        if (cordic_done && cordic_target == T_ROOT) begin
            hold_load[cordic_index] = 1'b1;
            hold_word               = {cordic_result, 18'd0};
        end
    end

    always @(posedge gated_clk) begin
        if (out_write && sweep_kind == D_HOLD) begin
            first_shift[out_lane] <= sweep_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Basis words
    // ------------------------------------------------------------------------
    assign bs_wr_mask = 4'b1111;
    assign bs_wr_data = {basis_word[3], basis_word[2], basis_word[1], basis_word[0]};
    wire [3:0] status_out = status_in | ({3'd0, rank} << `STATUS_RANK);

    assign bs_commit_desc = {desc[`DESC_DROPS], status_out, desc[`DESC_ORDER], desc[`DESC_THRESHOLD], desc[`DESC_TAG]};

    // ------------------------------------------------------------------------
    // Issue of the current state
    // ------------------------------------------------------------------------
    wire [3:0] step_lanes_after  = order_mask & ~((4'd2 << step) - 4'd1);
    wire [3:0] step_lanes_from   = order_mask & ~((4'd1 << step) - 4'd1);
    wire [3:0] step_lanes_before = (4'd1 << step) - 4'd1;
    wire signed [39:0] norm_value = sum_re[step];
    wire [4:0]         pass_sum   = {1'b0, count} + {3'd0, step} + 5'd1;
    wire [3:0]         pass_column = (pass_sum > 5'd11) ? pass_sum[3:0] - 4'd12 : pass_sum[3:0];
    wire               norm_last  = tag_valid[6] & tag_kind[6] == K_INNER & tag_last[6];
    reg                norm_now;
    reg                norm_ready;
    wire        sweep_active = sweep_valid[0] | sweep_valid[1] | sweep_valid[2];

    always @(*) begin
        issue_valid  = 1'b0;
        issue_kind   = K_UPDATE;
        issue_column = count;
        issue_lanes  = 4'd0;
        issue_source = step;
        issue_first  = count == 4'd0;
        issue_last   = count == 4'd11;
        issue_zero   = 1'b0;
        case (state)
            S_FACTOR: begin
                issue_valid = 1'b1;
                case (phase)
                    P_ELIMINATE: begin
                        issue_kind  = K_SOURCE;
                        issue_lanes = 4'd1 << count[1:0];
                    end
                    P_BACK: begin
                        issue_kind   = K_OWN;
                        issue_column = {2'd0, step};
                        issue_lanes  = step_lanes_before;
                    end
                    P_ORTHO: begin
                        issue_kind  = K_HOLD;
                        issue_lanes = step_lanes_after;
                    end
                    default: begin
                        issue_kind  = K_HOLD;
                        issue_lanes = order_mask;
                    end
                endcase
            end
            S_PASS: begin
                issue_valid = 1'b1;
                issue_kind  = K_UPDATE;
                case (phase)
                    P_ELIMINATE: begin
                        issue_column = pass_column;
                        issue_lanes  = step_lanes_after;
                        issue_zero   = pass_column == {2'd0, step};
                    end
                    P_BACK: begin
                        issue_lanes = step_lanes_before;
                        issue_zero  = count == {2'd0, step};
                    end
                    default: begin
                        issue_lanes = step_lanes_after;
                    end
                endcase
            end
            S_INNER: begin
                issue_valid = 1'b1;
                issue_kind  = K_INNER;
                issue_lanes = step_lanes_from;
            end
            S_OUTPUT: begin
                issue_valid = 1'b1;
                issue_kind  = K_OUTPUT;
                issue_lanes = 4'b1111;
            end
            default: begin
                issue_valid = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= S_IDLE;
            next_state      <= S_IDLE;
            phase           <= P_ELIMINATE;
            step            <= 2'd0;
            count           <= 4'd0;
            row             <= 4'd0;
            active          <= 1'b0;
            rank            <= 1'b0;
            cov_release     <= 1'b0;
            bs_wr_en        <= 1'b0;
            bs_wr_row       <= 4'd0;
            bs_commit       <= 1'b0;
            magnitude_clear <= 4'd0;
            pivot_write     <= 1'b0;
            trace_add_q     <= 1'b0;
            trace_done_q    <= 1'b0;
            load_now        <= 1'b0;
            pivot_now       <= 1'b0;
            norm_now        <= 1'b0;
            norm_ready      <= 1'b0;
            cordic_start    <= 1'b0;
            cordic_root     <= 1'b0;
            cordic_odd      <= 1'b0;
            cordic_operand  <= 41'd0;
            cordic_target   <= T_PIVOT;
            cordic_index    <= 2'd0;
            cordic_busy     <= 1'b0;
            sweep_valid[0]  <= 1'b0;
            sweep_valid[1]  <= 1'b0;
            sweep_valid[2]  <= 1'b0;
            sweep_lane[0]   <= 2'd0;
            sweep_lane[1]   <= 2'd0;
            sweep_lane[2]   <= 2'd0;
            sweep_kind      <= D_ELIMINATE;
            sweep_sums      <= 1'b0;
            sweep_mask      <= 4'd0;
            sweep_base      <= 8'sd0;
            scalar          <= 18'd0;
        end else begin
            cov_release     <= 1'b0;
            bs_commit       <= 1'b0;
            magnitude_clear <= 4'd0;
            pivot_write     <= 1'b0;
            cordic_start    <= 1'b0;
            bs_wr_en        <= tag_valid[6] & tag_kind[6] == K_OUTPUT;
            bs_wr_row       <= tag_column[6];

            // Normalizer pipeline
            sweep_valid[1] <= sweep_valid[0];
            sweep_lane[1]  <= sweep_lane[0];
            sweep_valid[2] <= sweep_valid[1];
            sweep_lane[2]  <= sweep_lane[1];

            // Pivot reciprocals started from the pipeline
            trace_add_q  <= trace_add;
            trace_done_q <= trace_done;
            load_now     <= trace_done_q;
            pivot_now    <= load_now | pass_capture;
            if (pivot_now) begin
                cordic_start   <= 1'b1;
                cordic_root    <= 1'b0;
                cordic_target  <= T_PIVOT;
                cordic_index   <= pivot_index;
                cordic_busy    <= 1'b1;
            end
            norm_now <= norm_last;
            if (norm_now) begin
                cordic_start   <= 1'b1;
                cordic_root    <= 1'b0;
                cordic_operand <= (norm_value < 40'sd1) ? 41'd1 : {1'b0, norm_value};
                cordic_target  <= T_NORM;
                cordic_index   <= step;
                cordic_busy    <= 1'b1;
                norm_ready     <= 1'b0;
                rank           <= rank | (norm_value < 40'sd1);
            end
            if (cordic_done) begin
                cordic_busy <= 1'b0;
                if (cordic_target == T_NORM) begin
                    norm_ready <= 1'b1;
                end
            end

            case (state)
                S_IDLE: begin
                    if (cov_ready) begin
                        active <= 1'b1;
                        rank   <= 1'b0;
                        state  <= S_SKIP;
                    end
                end

                // Error detections are released and committed unchanged
                S_SKIP: begin
                    if (status_error) begin
                        cov_release <= 1'b1;
                        state       <= S_WAIT_FREE;
                        next_state  <= S_COMMIT;
                    end else begin
                        count           <= 4'd0;
                        row             <= 4'd0;
                        step            <= 2'd0;
                        phase           <= P_ELIMINATE;
                        magnitude_clear <= 4'b1111;
                        state           <= S_STREAM;
                    end
                end

                S_STREAM: begin
                    if (row == 4'd11) begin
                        row   <= 4'd0;
                        count <= count + 4'd1;
                        if (count == 4'd11) begin
                            count       <= 4'd0;
                            cov_release <= 1'b1;
                            state       <= S_DRAIN;
                            next_state  <= S_PIVOT_WRITE;
                        end
                    end else begin
                        row <= row + 4'd1;
                    end
                end

                S_DRAIN: begin
                    if (!pipe_busy && !sweep_active) begin
                        state <= next_state;
                    end
                end

                // Pivot written back, loaded and floored
                S_PIVOT_WRITE: begin
                    if (!pivot_now && !cordic_start && !load_now && !trace_done_q) begin
                        pivot_write <= 1'b1;
                        rank        <= rank | pivot_floored;
                        state       <= S_PIVOT_WAIT;
                    end
                end

                S_PIVOT_WAIT: begin
                    if (!cordic_busy && !cordic_start) begin
                        if (step == last_step) begin
                            if (order == 3'd1) begin
                                phase <= P_ORTHO;
                                state <= S_INNER;
                            end else begin
                                phase <= P_BACK;
                                state <= S_FACTOR;
                            end
                        end else begin
                            count <= {2'd0, step} + 4'd1;
                            state <= S_FACTOR;
                        end
                    end
                end

                // Factor products
                S_FACTOR: begin
                    state      <= S_DRAIN;
                    next_state <= S_SWEEP;
                    sweep_sums <= 1'b0;
                    case (phase)
                        P_ELIMINATE: begin
                            scalar     <= reciprocal_mantissa[step];
                            sweep_kind <= D_ELIMINATE;
                            sweep_mask <= step_lanes_after;
                            sweep_base <= 8'sd9 + {2'd0, reciprocal_exponent[step]} -
                                          {row_shift[step][5], row_shift[step], 1'b0};
                            if (count[1:0] != last_step) begin
                                count <= count + 4'd1;
                                state <= S_FACTOR;
                            end
                        end
                        P_BACK: begin
                            scalar     <= reciprocal_mantissa[step];
                            sweep_kind <= D_BACK;
                            sweep_mask <= step_lanes_before;
                            sweep_base <= 8'sd9 + {2'd0, reciprocal_exponent[step]} -
                                          {{2{row_shift[step][5]}}, row_shift[step]};
                        end
                        P_ORTHO: begin
                            scalar     <= norm_mantissa;
                            sweep_kind <= D_ORTHO;
                            sweep_mask <= step_lanes_after;
                            sweep_base <= 8'sd9 + {2'd0, norm_exponent[step]};
                        end
                        default: begin
                            scalar     <= ROOT_CORRECTION;
                            sweep_kind <= D_SCALE;
                            sweep_mask <= order_mask;
                            sweep_base <= 8'sd11;
                        end
                    endcase
                end

                // Lanes of the mask through the normalizer, one a cycle
                S_SWEEP: begin
                    if (sweep_mask != 4'd0) begin
                        sweep_valid[0]         <= 1'b1;
                        sweep_lane[0]          <= sweep_next;
                        sweep_mask[sweep_next] <= 1'b0;
                    end else begin
                        sweep_valid[0] <= 1'b0;
                        count          <= 4'd0;
                        if (sweep_kind == D_HOLD) begin
                            state <= S_NORM_WAIT;
                        end else if (sweep_kind == D_SCALE) begin
                            state      <= S_WAIT_FREE;
                            next_state <= S_OUTPUT;
                        end else begin
                            state <= S_PASS;
                        end
                    end
                end

                // Update pass over all twelve columns
                S_PASS: begin
                    if (count == 4'd0) begin
                        magnitude_clear <= (phase == P_BACK) ? step_lanes_before : step_lanes_after;
                    end
                    count <= count + 4'd1;
                    if (count == 4'd11) begin
                        count <= 4'd0;
                        state <= S_DRAIN;
                        case (phase)
                            P_ELIMINATE: begin
                                step       <= step + 2'd1;
                                next_state <= S_PIVOT_WRITE;
                            end
                            P_BACK: begin
                                if (step == 2'd1) begin
                                    phase      <= P_ORTHO;
                                    step       <= 2'd0;
                                    next_state <= S_INNER;
                                end else begin
                                    step       <= step - 2'd1;
                                    next_state <= S_FACTOR;
                                end
                            end
                            default: begin
                                step       <= step + 2'd1;
                                next_state <= S_INNER;
                            end
                        endcase
                    end
                end

                // Inner products of the rows with row step
                S_INNER: begin
                    count <= count + 4'd1;
                    if (count == 4'd11) begin
                        count      <= 4'd0;
                        state      <= S_DRAIN;
                        next_state <= S_NORM;
                    end
                end

                // Norm of row step: floor, reciprocal; other rows to the hold registers
                S_NORM: begin
                    sweep_kind <= D_HOLD;
                    sweep_sums <= 1'b1;
                    sweep_mask <= step_lanes_after;
                    state      <= S_SWEEP;
                end

                // Reciprocal done: start the root, then factors or the scale
                S_NORM_WAIT: begin
                    if (norm_ready) begin
                        norm_ready     <= 1'b0;
                        cordic_start   <= 1'b1;
                        cordic_root    <= 1'b1;
                        cordic_odd     <= norm_exponent[step][0];
                        cordic_operand <= {23'd0, norm_mantissa};
                        cordic_target  <= T_ROOT;
                        cordic_index   <= step;
                        cordic_busy    <= 1'b1;
                        if (step == last_step) begin
                            phase <= P_SCALE;
                            state <= S_SCALE;
                        end else begin
                            state <= S_FACTOR;
                        end
                    end
                end

                S_SCALE: begin
                    if (!cordic_busy && !cordic_start) begin
                        state <= S_FACTOR;
                    end
                end

                S_WAIT_FREE: begin
                    if (bs_free) begin
                        count <= 4'd0;
                        state <= next_state;
                    end
                end

                S_OUTPUT: begin
                    count <= count + 4'd1;
                    if (count == 4'd11) begin
                        count      <= 4'd0;
                        state      <= S_DRAIN;
                        next_state <= S_COMMIT;
                    end
                end

                S_COMMIT: begin
                    if (!bs_wr_en) begin
                        bs_commit <= 1'b1;
                        active    <= 1'b0;
                        state     <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Detection registers
    always @(posedge clk) begin
        if (state == S_IDLE && cov_ready) begin
            half        <= cov_half;
            desc        <= cov_desc;
            order       <= (cov_desc[`DESC_ORDER] == 3'd0) ? 3'd1 :
                           (cov_desc[`DESC_ORDER] > 3'd4) ? 3'd4 : cov_desc[`DESC_ORDER];
            block_shift <= block_exponent(cov_diag_max);
        end
    end

    function signed [5:0] block_exponent;
        input [31:0] value;
        integer bit_index;
        reg [5:0] length;
        begin
            length = 6'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    length = bit_index[5:0] + 6'd1;
                end
            end
            block_exponent = (length == 6'd0) ? -6'sd16 : length - 6'd17;
        end
    endfunction

endmodule
