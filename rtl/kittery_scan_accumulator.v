// ============================================================================
// kittery_scan_accumulator.v : carry-save accumulator of two products
// ============================================================================

module kittery_scan_accumulator #(
    parameter             WIDTH         = 32,
    parameter             PRODUCT_WIDTH = 28,
    parameter [WIDTH-1:0] INIT          = {WIDTH{1'b0}}
) (
    input  wire                     clk,
    input  wire                     first,
    input  wire [PRODUCT_WIDTH-1:0] sum_a,
    input  wire [PRODUCT_WIDTH-1:0] carry_a,
    input  wire [PRODUCT_WIDTH-1:0] sum_b,
    input  wire [PRODUCT_WIDTH-1:0] carry_b,
    output wire [WIDTH-1:0]         total
);

    localparam PAD = WIDTH - PRODUCT_WIDTH;

    reg  [WIDTH-1:0] held_sum;
    reg  [WIDTH-1:0] held_carry;
    wire [WIDTH-1:0] base_sum;
    wire [WIDTH-1:0] base_carry;
    wire [WIDTH-1:0] products_sum;
    wire [WIDTH-1:0] products_carry;
    wire [WIDTH-1:0] mixed_sum;
    wire [WIDTH-1:0] mixed_carry;
    wire [WIDTH-1:0] merged_sum;
    wire [WIDTH-1:0] merged_carry;
    wire [WIDTH-1:0] next_sum;
    wire [WIDTH-1:0] next_carry;

    // Restart from INIT
    assign base_sum   = first ? INIT : held_sum;
    assign base_carry = first ? {WIDTH{1'b0}} : held_carry;

    // Six rows to two in three levels
    kittery_scan_csa #(.WIDTH(WIDTH)) u_products (
        .a     ({{PAD{1'b0}}, sum_a}),
        .b     ({{PAD{1'b0}}, carry_a}),
        .c     ({{PAD{1'b0}}, sum_b}),
        .sum   (products_sum),
        .carry (products_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_mixed (
        .a     ({{PAD{1'b0}}, carry_b}),
        .b     (base_sum),
        .c     (base_carry),
        .sum   (mixed_sum),
        .carry (mixed_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_merged (
        .a     (products_sum),
        .b     (products_carry),
        .c     (mixed_sum),
        .sum   (merged_sum),
        .carry (merged_carry)
    );

    kittery_scan_csa #(.WIDTH(WIDTH)) u_final (
        .a     (merged_sum),
        .b     (merged_carry),
        .c     (mixed_carry),
        .sum   (next_sum),
        .carry (next_carry)
    );

    always @(posedge clk) begin
        held_sum   <= next_sum;
        held_carry <= next_carry;
    end

    assign total = held_sum + held_carry;

endmodule
