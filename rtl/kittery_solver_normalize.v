// ============================================================================
// kittery_solver_normalize.v : complex word to an 18-bit mantissa
// ============================================================================

module kittery_solver_normalize (
    input  wire               clk,
    input  wire signed [40:0] value_re,
    input  wire signed [40:0] value_im,
    output reg  [35:0]        mantissa,
    output reg  [4:0]         shift
);

    // Stage 1: shift
    wire [39:0] magnitude = value_re[39:0] ^ {40{value_re[40]}} | value_im[39:0] ^ {40{value_im[40]}};

    integer bit_index;
    reg [5:0] length;
    always @(*) begin
        length = 6'd0;
        for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin
            if (magnitude[bit_index]) begin
                length = bit_index[5:0] + 6'd1;
            end
        end
    end

    reg signed [40:0] held_re;
    reg signed [40:0] held_im;
    reg [4:0]         held_shift;

    always @(posedge clk) begin
        held_re    <= value_re;
        held_im    <= value_im;
        held_shift <= (length > 6'd17) ? length[4:0] - 5'd17 : 5'd0;
    end

    // Stage 2: mantissa
    wire signed [40:0] shifted_re = held_re >>> held_shift;
    wire signed [40:0] shifted_im = held_im >>> held_shift;
    wire [17:0] limit_re;
    wire [17:0] limit_im;

    kittery_solver_saturate #(.IN_BITS(41), .OUT_BITS(18)) u_limit_re (
        .value  (shifted_re),
        .result (limit_re)
    );

    kittery_solver_saturate #(.IN_BITS(41), .OUT_BITS(18)) u_limit_im (
        .value  (shifted_im),
        .result (limit_im)
    );

    always @(posedge clk) begin
        mantissa <= {limit_re, limit_im};
        shift    <= held_shift;
    end

endmodule
