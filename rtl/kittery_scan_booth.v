// ============================================================================
// kittery_scan_booth.v : radix-4 Booth recoder
// ============================================================================

// Digit j is taken from bits 2j+1, 2j and 2j-1 of the signed value and is
// one of 0, +-1 and +-2. A digit of -0 sets negative with neither magnitude.
module kittery_scan_booth #(
    parameter WIDTH = 12
) (
    input  wire [WIDTH-1:0]   value,
    output wire [WIDTH/2-1:0] one,
    output wire [WIDTH/2-1:0] two,
    output wire [WIDTH/2-1:0] negative
);

    wire [WIDTH:0] bits;

    assign bits = {value, 1'b0};

    genvar j;
    generate
        for (j = 0; j < WIDTH / 2; j = j + 1) begin : gen_digit
            wire high;
            wire middle;
            wire low;

            assign high        = bits[2 * j + 2];
            assign middle      = bits[2 * j + 1];
            assign low         = bits[2 * j];
            assign one[j]      = middle ^ low;
            assign two[j]      = (high & ~middle & ~low) | (~high & middle & low);
            assign negative[j] = high;
        end
    endgenerate

endmodule
