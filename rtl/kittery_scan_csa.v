// ============================================================================
// kittery_scan_csa.v : carry-save adder, three rows to two
// ============================================================================

// Rows are taken modulo 2^WIDTH, so the carry out of the top bit is dropped.
module kittery_scan_csa #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority;

    assign sum      = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);
    assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
