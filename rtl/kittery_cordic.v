// ============================================================================
// kittery_cordic.v : word-serial CORDIC for reciprocals and square roots
// ============================================================================

// Reciprocal: linear vectoring of y = 1 against the normalized divisor, one
// quotient digit a cycle. Square root: hyperbolic vectoring of (v + 1/4,
// v - 1/4), which leaves gain * sqrt(v) in x; steps 4 and 13 are repeated for
// convergence. The caller removes the gain.
module kittery_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        root_mode,
    input  wire        root_odd,
    input  wire [40:0] operand,
    output reg         done,
    output reg  [17:0] result,
    output reg  [5:0]  exponent
);

    localparam STEPS_RECIPROCAL = 18;
    localparam STEPS_ROOT       = 20;

    reg         busy;
    reg         mode;
    reg  [1:0]  phase;
    reg  [4:0]  step;
    reg  [5:0]  lead;
    reg  [40:0] value;
    reg  signed [23:0] x;
    reg  signed [23:0] y;
    reg  [17:0] digits;

    // Leading one
    integer bit_index;
    reg [5:0] lead_next;
    always @(*) begin
        lead_next = 6'd0;
        for (bit_index = 0; bit_index < 41; bit_index = bit_index + 1) begin
            if (value[bit_index]) begin
                lead_next = bit_index[5:0];
            end
        end
    end

    // Divisor aligned to [2^19, 2^20)
    wire [40:0] aligned = value << (6'd40 - lead);

    // Shift of this step
    reg [4:0] shift;
    always @(*) begin
        if (!mode) begin
            shift = step;
        end else begin
            if (step < 5'd4) begin
                shift = step + 5'd1;
            end else if (step < 5'd14) begin
                shift = (step == 5'd4) ? 5'd4 : step;
            end else begin
                shift = step - 5'd1;
            end
        end
    end

    wire signed [23:0] x_shifted = x >>> shift;
    wire signed [23:0] y_shifted = y >>> shift;
    wire               y_positive = ~y[23];

    // Root operand in units of 2^-20
    wire signed [23:0] root_value = root_odd ? {4'd0, value[17:0], 2'd0} : {3'd0, value[17:0], 3'd0};
    wire signed [23:0] quarter    = 24'sd262144;

    // Quotient from the digit string
    wire signed [19:0] quotient = {1'b0, digits, 1'b0} - 20'sd262143;

    // Control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            phase <= 2'd0;
            step  <= 5'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy  <= 1'b1;
                phase <= 2'd0;
                step  <= 5'd0;
            end else if (busy) begin
                case (phase)
                    2'd0: phase <= mode ? 2'd2 : 2'd1;
                    2'd1: phase <= 2'd2;
                    2'd2: begin
                        if (step == (mode ? STEPS_ROOT - 1 : STEPS_RECIPROCAL - 1)) begin
                            phase <= 2'd3;
                        end
                        step <= step + 5'd1;
                    end
                    default: begin
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                endcase
            end
        end
    end

    // Datapath
    always @(posedge clk) begin
        if (start) begin
            mode  <= root_mode;
            value <= operand;
        end else if (busy) begin
            case (phase)
                2'd0: begin
                    lead <= lead_next;
                    x    <= root_value + quarter;
                    y    <= root_value - quarter;
                end
                2'd1: begin
                    x        <= {4'd0, aligned[40:21]};
                    y        <= 24'sd524288;
                    exponent <= lead;
                end
                2'd2: begin
                    if (mode) begin
                        x <= y_positive ? x - y_shifted : x + y_shifted;
                        y <= y_positive ? y - x_shifted : y + x_shifted;
                    end else begin
                        y      <= y_positive ? y - x_shifted : y + x_shifted;
                        digits <= {digits[16:0], y_positive};
                    end
                end
                default: begin
                    if (mode) begin
                        result <= x[20:3];
                    end else if (quotient > 20'sd131071) begin
                        result <= 18'd131071;
                    end else begin
                        result <= quotient[17:0];
                    end
                end
            endcase
        end
    end

endmodule
