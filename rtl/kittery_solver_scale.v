// ============================================================================
// kittery_solver_scale.v : covariance word to an 18-bit operand
// ============================================================================

// The block exponent puts the largest diagonal word in [2^16, 2^17). Words
// are floored by the shift and saturated symmetrically, so a conjugate is
// exact.
module kittery_solver_scale (
    input  wire [31:0]       word,
    input  wire signed [5:0] block_shift,
    output wire [17:0]       operand
);

    wire signed [47:0] wide    = {word, 16'd0};
    wire [5:0]         amount  = block_shift + 6'sd16;
    wire signed [47:0] shifted = wide >>> amount;

    kittery_solver_saturate #(.IN_BITS(48), .OUT_BITS(18)) u_limit (
        .value  (shifted),
        .result (operand)
    );

endmodule
