// ============================================================================
// kittery_accum_multiply.v : two-stage complex product x_i conj(x_j)
// ============================================================================

module kittery_accum_multiply (
    input  wire               multiply_clk,
    input  wire               combine_clk,
    input  wire [31:0]        row,
    input  wire [31:0]        column,
    output reg  signed [32:0] product_re,
    output reg  signed [32:0] product_im
);

    // Row sample a + jb, column sample c + jd
    wire signed [15:0] a = row[31:16];
    wire signed [15:0] b = row[15:0];

    // Column parts split at bit 8, so every product is 16 x 9 bits
    wire signed [7:0] c_high = column[31:24];
    wire signed [8:0] c_low  = {1'b0, column[23:16]};
    wire signed [7:0] d_high = column[15:8];
    wire signed [8:0] d_low  = {1'b0, column[7:0]};

    // Partial products
    reg signed [23:0] ac_high;
    reg signed [23:0] ac_low;
    reg signed [23:0] bd_high;
    reg signed [23:0] bd_low;
    reg signed [23:0] bc_high;
    reg signed [23:0] bc_low;
    reg signed [23:0] ad_high;
    reg signed [23:0] ad_low;

    always @(posedge multiply_clk) begin
        ac_high <= a * c_high;
        ac_low  <= a * c_low;
        bd_high <= b * d_high;
        bd_low  <= b * d_low;
        bc_high <= b * c_high;
        bc_low  <= b * c_low;
        ad_high <= a * d_high;
        ad_low  <= a * d_low;
    end

    // Real ac + bd, imaginary bc - ad
    always @(posedge combine_clk) begin
        product_re <= (ac_high <<< 8) + ac_low + (bd_high <<< 8) + bd_low;
        product_im <= (bc_high <<< 8) + bc_low - (ad_high <<< 8) - ad_low;
    end

endmodule
