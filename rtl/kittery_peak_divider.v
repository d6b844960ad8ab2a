// ============================================================================
// kittery_peak_divider.v : radix-2 restoring divider, one bit a cycle
// ============================================================================

module kittery_peak_divider (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [5:0]  start_steps,
    input  wire [32:0] start_remainder,
    input  wire [31:0] start_dividend,
    input  wire [32:0] start_divisor,

    output wire        busy,
    output wire [31:0] quotient
);

    reg [5:0]  steps;
    reg [32:0] remainder;
    reg [31:0] shifter;
    reg [32:0] divisor;

    assign busy     = steps != 6'd0;
    assign quotient = shifter;

    // Shift in the next dividend bit and try the subtraction. The remainder
    // stays below the divisor, so the trial's top bit is its sign.
    wire [33:0] shifted = {remainder, shifter[31]};
    wire [33:0] trial   = shifted - {1'b0, divisor};
    wire        fits    = !trial[33];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps <= 6'd0;
        end else if (start) begin
            steps <= start_steps;
        end else if (busy) begin
            steps <= steps - 6'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            remainder <= start_remainder;
            shifter   <= start_dividend;
            divisor   <= start_divisor;
        end else if (busy) begin
            remainder <= fits ? trial[32:0] : shifted[32:0];
            shifter   <= {shifter[30:0], fits};
        end
    end

endmodule
