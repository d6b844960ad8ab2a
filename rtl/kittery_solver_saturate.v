// ============================================================================
// kittery_solver_saturate.v : symmetric saturation to a narrower word
// ============================================================================

// The word is in range when the bits above the result's sign all equal the
// sign. The most negative result code is never given, so a negation of the
// result is exact.
module kittery_solver_saturate #(
    parameter IN_BITS  = 40,
    parameter OUT_BITS = 24
) (
    input  wire [IN_BITS-1:0]  value,
    output wire [OUT_BITS-1:0] result
);

    wire                sign  = value[IN_BITS-1];
    wire [IN_BITS-OUT_BITS:0] upper = value[IN_BITS-1:OUT_BITS-1];
    wire                fits  = sign ? &upper : ~|upper;
    wire                least = sign & ~|value[OUT_BITS-2:0];

    assign result = ~fits ? {sign, {(OUT_BITS - 1){~sign}}} | {{(OUT_BITS - 1){1'b0}}, sign} :
                    (least ? {1'b1, {(OUT_BITS - 2){1'b0}}, 1'b1} : value[OUT_BITS-1:0]);

endmodule
