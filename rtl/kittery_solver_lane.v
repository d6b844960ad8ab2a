// ============================================================================
// kittery_solver_lane.v : one complex multiply-accumulate lane of the solver
// ============================================================================

// conj(g) * r takes three multipliers: k1 = u (gx + gy), k2 = gy (v - u) and
// k3 = gx (u + v) give k1 + k2 and k3 - k1.
module kittery_solver_lane (
    input  wire               clk,

    // W: own row word and its window shift
    input  wire [47:0]        row_word,
    input  wire signed [5:0]  row_shift,
    output reg  [35:0]        window,

    // O: operand selection
    input  wire               operand_enable,
    input  wire [2:0]         g_select,
    input  wire [1:0]         r_select,
    input  wire [35:0]        ring_word,
    input  wire [35:0]        stream_word,
    input  wire [35:0]        source_word,
    input  wire [17:0]        scalar,

    // Factor and scalar registers
    input  wire               factor_load,
    input  wire [35:0]        factor_word,
    input  wire [4:0]         factor_shift,
    input  wire               hold_load,
    input  wire [35:0]        hold_word,

    // S: shift or capture
    input  wire               shift_enable,
    input  wire               shift_factor,
    output reg  signed [37:0] product_re,
    output reg  signed [37:0] product_im,

    // C: accumulate, update or output
    input  wire               result_enable,
    input  wire [1:0]         result_mode,
    input  wire               result_first,
    input  wire               result_zero,
    output reg  signed [39:0] sum_re,
    output reg  signed [39:0] sum_im,
    output wire [47:0]        write_word,
    output reg  [31:0]        basis_word
);

    localparam G_RING    = 3'd0;
    localparam G_STREAM  = 3'd1;
    localparam G_FACTOR  = 3'd2;
    localparam G_SOURCE  = 3'd3;
    localparam G_SCALAR  = 3'd4;

    localparam R_STREAM  = 2'd0;
    localparam R_SOURCE  = 2'd1;
    localparam R_OWN     = 2'd2;
    localparam R_HOLD    = 2'd3;

    localparam C_ACCUMULATE = 2'd0;
    localparam C_STORE      = 2'd1;
    localparam C_UPDATE     = 2'd2;
    localparam C_OUTPUT     = 2'd3;

    // ------------------------------------------------------------------------
    // W: window of the own row
    // ------------------------------------------------------------------------
    wire signed [40:0] row_re_wide = {row_word[47:24], 17'd0};
    wire signed [40:0] row_im_wide = {row_word[23:0], 17'd0};
    wire [5:0]         row_amount  = row_shift + 6'sd17;
    wire signed [40:0] row_re_shifted = row_re_wide >>> row_amount;
    wire signed [40:0] row_im_shifted = row_im_wide >>> row_amount;

    always @(posedge clk) begin
        window <= {row_re_shifted[17:0], row_im_shifted[17:0]};
    end

    // ------------------------------------------------------------------------
    // Factor and scalar registers
    // ------------------------------------------------------------------------
    reg [35:0] factor;
    reg [4:0]  shift_amount;
    reg [35:0] hold;

    always @(posedge clk) begin
        if (factor_load) begin
            factor       <= factor_word;
            shift_amount <= factor_shift;
        end
        if (hold_load) begin
            hold <= hold_word;
        end
    end

    // ------------------------------------------------------------------------
    // O: operands and pre-adds
    // ------------------------------------------------------------------------
    reg [35:0] g_word;
    reg [35:0] r_word;

    always @(*) begin
        case (g_select)
            G_RING:   g_word = ring_word;
            G_STREAM: g_word = stream_word;
            G_FACTOR: g_word = factor;
            G_SOURCE: g_word = source_word;
            G_SCALAR: g_word = {scalar, 18'd0};
            default:  g_word = 36'd0;
        endcase
        case (r_select)
            R_STREAM: r_word = stream_word;
            R_SOURCE: r_word = source_word;
            R_OWN:    r_word = window;
            R_HOLD:   r_word = hold;
            default:  r_word = 36'd0;
        endcase
    end

    wire signed [17:0] gx = g_word[35:18];
    wire signed [17:0] gy = g_word[17:0];
    wire signed [17:0] u  = r_word[35:18];
    wire signed [17:0] v  = r_word[17:0];

    reg signed [17:0] gx_q;
    reg signed [17:0] gy_q;
    reg signed [18:0] g_sum_q;
    reg signed [17:0] u_q;
    reg signed [18:0] u_plus_v_q;
    reg signed [18:0] v_minus_u_q;

    always @(posedge clk) begin
        if (operand_enable) begin
            gx_q        <= gx;
            gy_q        <= gy;
            g_sum_q     <= gx + gy;
            u_q         <= u;
            u_plus_v_q  <= u + v;
            v_minus_u_q <= v - u;
        end
    end

    // ------------------------------------------------------------------------
    // M: three products
    // ------------------------------------------------------------------------
    reg signed [36:0] k1;
    reg signed [36:0] k2;
    reg signed [36:0] k3;

    always @(posedge clk) begin
        k1 <= u_q * g_sum_q;
        k2 <= gy_q * v_minus_u_q;
        k3 <= gx_q * u_plus_v_q;
    end

    // ------------------------------------------------------------------------
    // A: real and imaginary parts
    // ------------------------------------------------------------------------
    reg signed [37:0] part_re;
    reg signed [37:0] part_im;

    always @(posedge clk) begin
        part_re <= k1 + k2;
        part_im <= k3 - k1;
    end

    // ------------------------------------------------------------------------
    // S: alignment shift; old word carried beside the operands
    // ------------------------------------------------------------------------
    wire [4:0] amount = shift_factor ? shift_amount : 5'd0;
    reg  [47:0] old_delay [1:5];

    always @(posedge clk) begin
        if (shift_enable) begin
            product_re <= part_re >>> amount;
            product_im <= part_im >>> amount;
        end
        old_delay[1] <= row_word;
        old_delay[2] <= old_delay[1];
        old_delay[3] <= old_delay[2];
        old_delay[4] <= old_delay[3];
        old_delay[5] <= old_delay[4];
    end

    // ------------------------------------------------------------------------
    // C: one adder for accumulate, store, update and output
    // ------------------------------------------------------------------------
    wire signed [23:0] old_re = old_delay[5][47:24];
    wire signed [23:0] old_im = old_delay[5][23:0];
    wire signed [39:0] old_re_wide = {{8{old_re[23]}}, old_re, 8'd0};
    wire signed [39:0] old_im_wide = {{8{old_im[23]}}, old_im, 8'd0};
    wire signed [39:0] product_re_wide = {{2{product_re[37]}}, product_re};
    wire signed [39:0] product_im_wide = {{2{product_im[37]}}, product_im};
    wire               updating = result_mode == C_UPDATE;
    wire               keeping  = result_mode == C_ACCUMULATE || result_mode == C_STORE;

    wire signed [39:0] base_re  = updating ? old_re_wide : ((keeping && !result_first) ? sum_re : 40'sd0);
    wire signed [39:0] base_im  = updating ? old_im_wide : ((keeping && !result_first) ? sum_im : 40'sd0);
    wire signed [39:0] term_re  = updating ? -product_re_wide : product_re_wide;
    wire signed [39:0] term_im  = updating ? -product_im_wide : product_im_wide;
    wire signed [39:0] round    = (result_mode == C_STORE) ? 40'sd32768 :
                                  (result_mode == C_ACCUMULATE) ? 40'sd0 : 40'sd128;
    wire signed [39:0] total_re = base_re + term_re + round;
    wire signed [39:0] total_im = base_im + term_im + round;

    always @(posedge clk) begin
        if (result_enable && keeping) begin
            sum_re <= total_re;
            sum_im <= total_im;
        end
    end

    // Store drops 16 bits, update and output 8
    wire signed [39:0] aligned_re = (result_mode == C_STORE) ? total_re >>> 16 : total_re >>> 8;
    wire signed [39:0] aligned_im = (result_mode == C_STORE) ? total_im >>> 16 : total_im >>> 8;
    wire [23:0] limit_re;
    wire [23:0] limit_im;

    kittery_solver_saturate #(.IN_BITS(40), .OUT_BITS(24)) u_limit_re (
        .value  (aligned_re),
        .result (limit_re)
    );

    kittery_solver_saturate #(.IN_BITS(40), .OUT_BITS(24)) u_limit_im (
        .value  (aligned_im),
        .result (limit_im)
    );

    assign write_word = result_zero ? 48'd0 : {limit_re, limit_im};

    // Basis output, conjugated
    wire [15:0] basis_re;
    wire [15:0] basis_im;
    wire [15:0] basis_im_negated = -basis_im;

    kittery_solver_saturate #(.IN_BITS(40), .OUT_BITS(16)) u_basis_re (
        .value  (aligned_re),
        .result (basis_re)
    );

    kittery_solver_saturate #(.IN_BITS(40), .OUT_BITS(16)) u_basis_im (
        .value  (aligned_im),
        .result (basis_im)
    );

    always @(posedge clk) begin
        if (result_enable && result_mode == C_OUTPUT) begin
            basis_word <= result_zero ? 32'd0 : {basis_re, basis_im_negated};
        end
    end

endmodule
