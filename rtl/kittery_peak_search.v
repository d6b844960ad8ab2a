// ============================================================================
// kittery_peak_search.v : serializes lane values and finds local minima
// ============================================================================

module kittery_peak_search #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire [LANES-1:0]    pk_valid,
    input  wire [LANES*32-1:0] pk_d,
    input  wire [LANES*8-1:0]  pk_angle,
    input  wire [63:0]         threshold_pair,

    output reg                 candidate_valid,
    output reg                 candidate_first,
    output reg                 candidate_end,
    output reg                 candidate_set,
    output reg  [7:0]          candidate_angle,
    output reg  [31:0]         candidate_d,
    output reg  [31:0]         candidate_fall,
    output reg  [31:0]         candidate_rise
);

    // ------------------------------------------------------------------------
    // Beat staging
    // ------------------------------------------------------------------------
    // A beat holds up to LANES values and beats come at most every 12 cycles,
    // so one staging register that shifts a lane a cycle never overflows.
    reg [LANES-1:0]    stage_valid;
    reg [LANES*32-1:0] stage_d;
    reg [LANES*8-1:0]  stage_angle;

    wire beat = |pk_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {LANES{1'b0}};
        end else if (beat) begin
            stage_valid <= pk_valid;
        end else begin
            stage_valid <= stage_valid >> 1;
        end
    end

    always @(posedge clk) begin
        if (beat) begin
            stage_d     <= pk_d;
            stage_angle <= pk_angle;
        end else if (|stage_valid) begin
            stage_d     <= stage_d >> 32;
            stage_angle <= stage_angle >> 8;
        end
    end

    wire        value_valid = stage_valid[0];
    wire [31:0] value       = stage_d[31:0];
    wire [7:0]  angle       = stage_angle[7:0];

    // ------------------------------------------------------------------------
    // Run tracking
    // ------------------------------------------------------------------------
    reg        parity;
    reg [31:0] previous;
    reg        previous_below;
    reg [7:0]  run_start;
    reg [31:0] run_fall;
    reg        run_open;
    reg        run_single;

    wire [31:0] threshold = parity ? threshold_pair[63:32] : threshold_pair[31:0];

    // Compare with the previous value
    wire [32:0] step_up   = {1'b0, value} - {1'b0, previous};
    wire [31:0] step_down = previous - value;
    wire        same      = value == previous;
    wire        lower     = step_up[32];
    wire        higher    = !lower && !same;
    wire        below     = value < threshold;

    wire first = angle == 8'd0;
    wire last  = angle == 8'd255;

    // The run ending here is a minimum when it is lower than both neighbours
    wire found = value_valid && !first && higher && run_open && previous_below;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
        end else if (value_valid && last) begin
            parity <= !parity;
        end
    end

    always @(posedge clk) begin
        if (value_valid) begin
            previous       <= value;
            previous_below <= below;
            if (first) begin
                run_start  <= 8'd0;
                run_open   <= 1'b0;
                run_single <= 1'b1;
            end else if (same) begin
                run_single <= 1'b0;
            end else begin
                run_start  <= angle;
                run_fall   <= step_down;
                run_open   <= lower;
                run_single <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidate output
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_first <= 1'b0;
            candidate_end   <= 1'b0;
        end else begin
            candidate_valid <= found;
            candidate_first <= value_valid && first;
            candidate_end   <= value_valid && last;
        end
    end

    // A plateau's second angle equals its first, so its rise is zero
    always @(posedge clk) begin
        if (value_valid) begin
            candidate_set   <= parity;
            candidate_angle <= run_start;
            candidate_d     <= previous;
            candidate_fall  <= run_fall;
            candidate_rise  <= run_single ? step_up[31:0] : 32'd0;
        end
    end

endmodule
