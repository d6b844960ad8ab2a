// ============================================================================
// kittery_scan_product.v : Booth product in carry-save form
// ============================================================================

// Each partial product has its sign bit inverted, which adds 2^MULTIPLICAND_WIDTH
// to it and keeps every row non-negative. So sum + carry equals the product
// plus OFFSET exactly, with no carry lost, and the caller removes OFFSET once
// per accumulation. WIDTH must hold the product plus OFFSET.
//
// BIAS is added for free in the gaps of the correction row, so it must have
// no bit set at an even position below 2 DIGITS. Sums modulo 2^WIDTH then
// hold the product plus OFFSET plus BIAS.
module kittery_scan_product #(
    parameter             MULTIPLICAND_WIDTH = 16,
    parameter             DIGITS             = 6,
    parameter             WIDTH              = 28,
    parameter [WIDTH-1:0] BIAS               = {WIDTH{1'b0}}
) (
    input  wire [DIGITS-1:0]             one,
    input  wire [DIGITS-1:0]             two,
    input  wire [DIGITS-1:0]             negative,
    input  wire [MULTIPLICAND_WIDTH-1:0] multiplicand,
    output wire [WIDTH-1:0]              sum,
    output wire [WIDTH-1:0]              carry
);

    localparam MW = MULTIPLICAND_WIDTH;

    // Partial product rows, up to ten digits
    wire [10*WIDTH-1:0] rows;
    wire [WIDTH-1:0]    negative_row;

    genvar j;
    generate
        for (j = 0; j < 10; j = j + 1) begin : gen_row
            if (j < DIGITS) begin : gen_digit
                wire [MW:0] magnitude;
                wire [MW:0] signed_row;
                wire [MW:0] offset_row;

                assign magnitude  = one[j] ? {multiplicand[MW-1], multiplicand} :
                                    two[j] ? {multiplicand, 1'b0} :
                                    {(MW + 1){1'b0}};
                assign signed_row = magnitude ^ {(MW + 1){negative[j]}};
                assign offset_row = {~signed_row[MW], signed_row[MW-1:0]};
                assign rows[WIDTH * j +: WIDTH] = {{(WIDTH - MW - 1){1'b0}}, offset_row} << (2 * j);
            end else begin : gen_empty
                assign rows[WIDTH * j +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

    // Two's complement corrections and bias
    generate
        for (j = 0; j < WIDTH; j = j + 1) begin : gen_negative
            if (j % 2 == 0 && j / 2 < DIGITS) begin : gen_bit
                assign negative_row[j] = negative[j / 2];
            end else begin : gen_bias
                assign negative_row[j] = BIAS[j];
            end
        end
    endgenerate

    // Up to eight digits the corrections join the third group, and four
    // levels reduce nine rows to two. More digits need a fifth level.
    wire [WIDTH-1:0] third_row;
    wire [WIDTH-1:0] first_sum;
    wire [WIDTH-1:0] first_carry;
    wire [WIDTH-1:0] second_sum;
    wire [WIDTH-1:0] second_carry;
    wire [WIDTH-1:0] third_sum;
    wire [WIDTH-1:0] third_carry;
    wire [WIDTH-1:0] low_sum;
    wire [WIDTH-1:0] low_carry;
    wire [WIDTH-1:0] high_sum;
    wire [WIDTH-1:0] high_carry;
    wire [WIDTH-1:0] merged_sum;
    wire [WIDTH-1:0] merged_carry;

    assign third_row = (DIGITS <= 8) ? negative_row : rows[8 * WIDTH +: WIDTH];

    kittery_scan_csa #(.WIDTH(WIDTH)) u_first (
        .a     (rows[0 +: WIDTH]),
        .b     (rows[WIDTH +: WIDTH]),
        .c     (rows[2 * WIDTH +: WIDTH]),
        .sum   (first_sum),
        .carry (first_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_second (
        .a     (rows[3 * WIDTH +: WIDTH]),
        .b     (rows[4 * WIDTH +: WIDTH]),
        .c     (rows[5 * WIDTH +: WIDTH]),
        .sum   (second_sum),
        .carry (second_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_third (
        .a     (rows[6 * WIDTH +: WIDTH]),
        .b     (rows[7 * WIDTH +: WIDTH]),
        .c     (third_row),
        .sum   (third_sum),
        .carry (third_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_low (
        .a     (first_sum),
        .b     (first_carry),
        .c     (second_sum),
        .sum   (low_sum),
        .carry (low_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_high (
        .a     (second_carry),
        .b     (third_sum),
        .c     (third_carry),
        .sum   (high_sum),
        .carry (high_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_merged (
        .a     (low_sum),
        .b     (low_carry),
        .c     (high_sum),
        .sum   (merged_sum),
        .carry (merged_carry)
    );

    generate
        if (DIGITS <= 8) begin : gen_four_levels
            kittery_scan_csa #(.WIDTH(WIDTH)) u_final (
                .a     (merged_sum),
                .b     (merged_carry),
                .c     (high_carry),
                .sum   (sum),
                .carry (carry)
            );
        end else begin : gen_five_levels
            wire [WIDTH-1:0] last_sum;
            wire [WIDTH-1:0] last_carry;
            wire [WIDTH-1:0] joined_sum;
            wire [WIDTH-1:0] joined_carry;

            kittery_scan_csa #(.WIDTH(WIDTH)) u_last (
                .a     (high_carry),
                .b     (rows[9 * WIDTH +: WIDTH]),
                .c     (negative_row),
                .sum   (last_sum),
                .carry (last_carry)
            );

            kittery_scan_csa #(.WIDTH(WIDTH)) u_joined (
                .a     (merged_sum),
                .b     (merged_carry),
                .c     (last_sum),
                .sum   (joined_sum),
                .carry (joined_carry)
            );

            kittery_scan_csa #(.WIDTH(WIDTH)) u_final (
                .a     (joined_sum),
                .b     (joined_carry),
                .c     (last_carry),
                .sum   (sum),
                .carry (carry)
            );
        end
    endgenerate

endmodule
