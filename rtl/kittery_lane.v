// ============================================================================
// kittery_lane.v : one scan lane, spectrum denominator per angle
// ============================================================================

module kittery_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [7:0]   in_angle,
    input  wire         in_par,
    input  wire [5:0]   in_bank,
    input  wire [143:0] bank_words,
    input  wire [127:0] row_bus0,
    input  wire [127:0] row_bus1,

    output reg          pk_valid,
    output reg  [31:0]  pk_d,
    output reg  [7:0]   pk_angle,
    output reg          pk_par
);

    // Each product row carries an offset (see kittery_scan_product), so the
    // accumulators start at minus the 24 offsets of an angle, and the squarer
    // takes minus its own offset as its bias. The 2^8 in MAC_INIT rounds s_k
    // before the shift by 9, and the 2^9 in SQUARE_BIAS rounds each square
    // before the shift by 10.
    localparam [31:0] MAC_OFFSET        = 32'd65536 * 32'd1365;
    localparam [31:0] MAC_INIT          = 32'd256 - 32'd24 * MAC_OFFSET;
    localparam [27:0] POWER_OFFSET      = 28'd4096 * 28'd1365;
    localparam [27:0] POWER_INIT        = 28'd0 - 28'd24 * POWER_OFFSET;
    localparam [39:0] SQUARE_OFFSET     = 40'd1048576 * 40'd349525;
    localparam [39:0] SQUARE_BIAS       = 40'd512 - SQUARE_OFFSET;

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------
    reg        valid_a;
    reg        first_a;
    reg        last_a;
    reg        valid_m1;
    reg        first_m1;
    reg        last_m1;
    reg        valid_m2;
    reg        last_m2;
    reg        sequence_active;
    reg  [2:0] sequence_index;
    reg        valid_q1;
    reg        first_q1;
    reg        last_q1;
    reg        valid_q2;
    reg        first_q2;
    reg        last_q2;
    reg        valid_q3;
    reg        last_q3;
    reg        done_q4;
    wire       hold_load;

    assign hold_load = valid_m2 & last_m2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a         <= 1'b0;
            first_a         <= 1'b0;
            last_a          <= 1'b0;
            valid_m1        <= 1'b0;
            first_m1        <= 1'b0;
            last_m1         <= 1'b0;
            valid_m2        <= 1'b0;
            last_m2         <= 1'b0;
            sequence_active <= 1'b0;
            sequence_index  <= 3'd0;
            valid_q1        <= 1'b0;
            first_q1        <= 1'b0;
            last_q1         <= 1'b0;
            valid_q2        <= 1'b0;
            first_q2        <= 1'b0;
            last_q2         <= 1'b0;
            valid_q3        <= 1'b0;
            last_q3         <= 1'b0;
            done_q4         <= 1'b0;
            pk_valid        <= 1'b0;
        end else begin
            valid_a  <= in_valid;
            first_a  <= in_first;
            last_a   <= in_last;
            valid_m1 <= valid_a;
            first_m1 <= first_a;
            last_m1  <= last_a;
            valid_m2 <= valid_m1;
            last_m2  <= last_m1;

            // Eight squares after each angle
            if (hold_load) begin
                sequence_active <= 1'b1;
                sequence_index  <= 3'd0;
            end else if (sequence_active) begin
                sequence_active <= (sequence_index != 3'd7);
                sequence_index  <= sequence_index + 3'd1;
            end

            valid_q1 <= sequence_active;
            first_q1 <= sequence_active & (sequence_index == 3'd0);
            last_q1  <= sequence_active & (sequence_index == 3'd7);
            valid_q2 <= valid_q1;
            first_q2 <= first_q1;
            last_q2  <= last_q1;
            valid_q3 <= valid_q2;
            last_q3  <= last_q2;
            done_q4  <= valid_q3 & last_q3;
            pk_valid <= done_q4;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    wire busy;
    wire lane_clk;

    assign busy = in_valid | valid_a | valid_m1 | valid_m2 | sequence_active |
                  valid_q1 | valid_q2 | valid_q3 | done_q4;

    kittery_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Stage A: steering word, basis row, Booth digits
    // ------------------------------------------------------------------------
    reg  [23:0]  word;
    reg  [11:0]  a_i;
    reg  [11:0]  a_q;
    reg  [127:0] basis_row;
    reg  [7:0]   angle_a;
    reg          par_a;
    wire [5:0]   i_one_next;
    wire [5:0]   i_two_next;
    wire [5:0]   i_negative_next;
    wire [5:0]   q_one_next;
    wire [5:0]   q_two_next;
    wire [5:0]   q_negative_next;

    integer b;

    always @(*) begin
        word = 24'd0;
        for (b = 0; b < 6; b = b + 1) begin
            word = word | (bank_words[24 * b +: 24] & {24{in_bank[b]}});
        end
    end

    kittery_scan_booth #(.WIDTH(12)) u_booth_i (
        .value    (word[23:12]),
        .one      (i_one_next),
        .two      (i_two_next),
        .negative (i_negative_next)
    );

    kittery_scan_booth #(.WIDTH(12)) u_booth_q (
        .value    (word[11:0]),
        .one      (q_one_next),
        .two      (q_two_next),
        .negative (q_negative_next)
    );

    always @(posedge lane_clk) begin
        a_i       <= word[23:12];
        a_q       <= word[11:0];
        basis_row <= in_par ? row_bus1 : row_bus0;
        angle_a   <= in_angle;
        par_a     <= in_par;
    end

    // ------------------------------------------------------------------------
    // Stages M1 and M2: products and accumulators per column
    // ------------------------------------------------------------------------
    // s_k = sum of conj(W) a: real part Wr ai + Wi aq, imaginary Wr aq - Wi ai.
    // The last product uses the digits of ai with their signs inverted.
    reg  [7:0]   angle_m1;
    reg          par_m1;
    reg  [7:0]   angle_m2;
    reg          par_m2;
    wire [255:0] projection;

    always @(posedge lane_clk) begin
        angle_m1 <= angle_a;
        par_m1   <= par_a;
        angle_m2 <= angle_m1;
        par_m2   <= par_m1;
    end

    // Each column keeps its own copy of the digits to cut their fan-out,
    // which sets the longest path of the lane.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_column
            reg  [5:0]  i_one;
            reg  [5:0]  i_two;
            reg  [5:0]  i_negative;
            reg  [5:0]  q_one;
            reg  [5:0]  q_two;
            reg  [5:0]  q_negative;
            wire [15:0] w_re;
            wire [15:0] w_im;
            wire [27:0] re_i_sum;
            wire [27:0] re_i_carry;
            wire [27:0] im_q_sum;
            wire [27:0] im_q_carry;
            wire [27:0] re_q_sum;
            wire [27:0] re_q_carry;
            wire [27:0] im_i_sum;
            wire [27:0] im_i_carry;
            reg  [27:0] held_re_i_sum;
            reg  [27:0] held_re_i_carry;
            reg  [27:0] held_im_q_sum;
            reg  [27:0] held_im_q_carry;
            reg  [27:0] held_re_q_sum;
            reg  [27:0] held_re_q_carry;
            reg  [27:0] held_im_i_sum;
            reg  [27:0] held_im_i_carry;

            always @(posedge lane_clk) begin
                i_one      <= i_one_next;
                i_two      <= i_two_next;
                i_negative <= i_negative_next;
                q_one      <= q_one_next;
                q_two      <= q_two_next;
                q_negative <= q_negative_next;
            end

            assign w_re = basis_row[32 * k + 16 +: 16];
            assign w_im = basis_row[32 * k +: 16];

            kittery_scan_product #(
                .MULTIPLICAND_WIDTH (16),
                .DIGITS             (6),
                .WIDTH              (28)
            ) u_re_i (
                .one          (i_one),
                .two          (i_two),
                .negative     (i_negative),
                .multiplicand (w_re),
                .sum          (re_i_sum),
                .carry        (re_i_carry)
            );

            kittery_scan_product #(
                .MULTIPLICAND_WIDTH (16),
                .DIGITS             (6),
                .WIDTH              (28)
            ) u_im_q (
                .one          (q_one),
                .two          (q_two),
                .negative     (q_negative),
                .multiplicand (w_im),
                .sum          (im_q_sum),
                .carry        (im_q_carry)
            );

            kittery_scan_product #(
                .MULTIPLICAND_WIDTH (16),
                .DIGITS             (6),
                .WIDTH              (28)
            ) u_re_q (
                .one          (q_one),
                .two          (q_two),
                .negative     (q_negative),
                .multiplicand (w_re),
                .sum          (re_q_sum),
                .carry        (re_q_carry)
            );

            kittery_scan_product #(
                .MULTIPLICAND_WIDTH (16),
                .DIGITS             (6),
                .WIDTH              (28)
            ) u_im_i (
                .one          (i_one),
                .two          (i_two),
                .negative     (~i_negative),
                .multiplicand (w_im),
                .sum          (im_i_sum),
                .carry        (im_i_carry)
            );

            always @(posedge lane_clk) begin
                held_re_i_sum   <= re_i_sum;
                held_re_i_carry <= re_i_carry;
                held_im_q_sum   <= im_q_sum;
                held_im_q_carry <= im_q_carry;
                held_re_q_sum   <= re_q_sum;
                held_re_q_carry <= re_q_carry;
                held_im_i_sum   <= im_i_sum;
                held_im_i_carry <= im_i_carry;
            end

            // Real part, then imaginary part
            kittery_scan_accumulator #(
                .WIDTH         (32),
                .PRODUCT_WIDTH (28),
                .INIT          (MAC_INIT)
            ) u_re (
                .clk     (lane_clk),
                .first   (first_m1),
                .sum_a   (held_re_i_sum),
                .carry_a (held_re_i_carry),
                .sum_b   (held_im_q_sum),
                .carry_b (held_im_q_carry),
                .total   (projection[64 * k +: 32])
            );

            kittery_scan_accumulator #(
                .WIDTH         (32),
                .PRODUCT_WIDTH (28),
                .INIT          (MAC_INIT)
            ) u_im (
                .clk     (lane_clk),
                .first   (first_m1),
                .sum_a   (held_re_q_sum),
                .carry_a (held_re_q_carry),
                .sum_b   (held_im_i_sum),
                .carry_b (held_im_i_carry),
                .total   (projection[64 * k + 32 +: 32])
            );
        end
    endgenerate

    // Steering vector power
    reg  [5:0]  power_i_one;
    reg  [5:0]  power_i_two;
    reg  [5:0]  power_i_negative;
    reg  [5:0]  power_q_one;
    reg  [5:0]  power_q_two;
    reg  [5:0]  power_q_negative;
    wire [23:0] square_i_sum;
    wire [23:0] square_i_carry;
    wire [23:0] square_q_sum;
    wire [23:0] square_q_carry;
    reg  [23:0] held_square_i_sum;
    reg  [23:0] held_square_i_carry;
    reg  [23:0] held_square_q_sum;
    reg  [23:0] held_square_q_carry;
    wire [27:0] power;

    kittery_scan_product #(
        .MULTIPLICAND_WIDTH (12),
        .DIGITS             (6),
        .WIDTH              (24)
    ) u_square_i (
        .one          (power_i_one),
        .two          (power_i_two),
        .negative     (power_i_negative),
        .multiplicand (a_i),
        .sum          (square_i_sum),
        .carry        (square_i_carry)
    );

    kittery_scan_product #(
        .MULTIPLICAND_WIDTH (12),
        .DIGITS             (6),
        .WIDTH              (24)
    ) u_square_q (
        .one          (power_q_one),
        .two          (power_q_two),
        .negative     (power_q_negative),
        .multiplicand (a_q),
        .sum          (square_q_sum),
        .carry        (square_q_carry)
    );

    always @(posedge lane_clk) begin
        power_i_one      <= i_one_next;
        power_i_two      <= i_two_next;
        power_i_negative <= i_negative_next;
        power_q_one      <= q_one_next;
        power_q_two      <= q_two_next;
        power_q_negative <= q_negative_next;
    end

    always @(posedge lane_clk) begin
        held_square_i_sum   <= square_i_sum;
        held_square_i_carry <= square_i_carry;
        held_square_q_sum   <= square_q_sum;
        held_square_q_carry <= square_q_carry;
    end

    kittery_scan_accumulator #(
        .WIDTH         (28),
        .PRODUCT_WIDTH (24),
        .INIT          (POWER_INIT)
    ) u_power (
        .clk     (lane_clk),
        .first   (first_m1),
        .sum_a   (held_square_i_sum),
        .carry_a (held_square_i_carry),
        .sum_b   (held_square_q_sum),
        .carry_b (held_square_q_carry),
        .total   (power)
    );

    // ------------------------------------------------------------------------
    // End of angle: rescale to 20 bits and hold
    // ------------------------------------------------------------------------
    reg  [159:0] hold_parts;
    reg  [26:0]  hold_power;
    reg  [7:0]   hold_angle;
    reg          hold_par;
    wire [159:0] rescaled;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_rescale
            wire [22:0] shifted;
            wire        in_range;

            assign shifted                = projection[32 * p + 9 +: 23];
            assign in_range               = (shifted[22:19] == 4'b0000) | (shifted[22:19] == 4'b1111);
            assign rescaled[20 * p +: 20] = in_range    ? shifted[19:0] :
                                            shifted[22] ? 20'h80000 : 20'h7ffff;
        end
    endgenerate

    always @(posedge lane_clk) begin
        if (hold_load) begin
            hold_parts <= rescaled;
            hold_power <= power[26:0];
            hold_angle <= angle_m2;
            hold_par   <= par_m2;
        end
    end

    // ------------------------------------------------------------------------
    // Stages Q1 to Q4: shared squarer and residual
    // ------------------------------------------------------------------------
    reg  [19:0] value_q1;
    reg  [9:0]  one_q1;
    reg  [9:0]  two_q1;
    reg  [9:0]  negative_q1;
    wire [9:0]  one_next;
    wire [9:0]  two_next;
    wire [9:0]  negative_next;
    wire [19:0] selected;

    assign selected = hold_parts[20 * sequence_index +: 20];

    kittery_scan_booth #(.WIDTH(20)) u_booth_square (
        .value    (selected),
        .one      (one_next),
        .two      (two_next),
        .negative (negative_next)
    );

    always @(posedge lane_clk) begin
        value_q1    <= selected;
        one_q1      <= one_next;
        two_q1      <= two_next;
        negative_q1 <= negative_next;
    end

    wire [39:0] square_sum;
    wire [39:0] square_carry;
    reg  [39:0] sum_q2;
    reg  [39:0] carry_q2;

    kittery_scan_product #(
        .MULTIPLICAND_WIDTH (20),
        .DIGITS             (10),
        .WIDTH              (40),
        .BIAS               (SQUARE_BIAS)
    ) u_square (
        .one          (one_q1),
        .two          (two_q1),
        .negative     (negative_q1),
        .multiplicand (value_q1),
        .sum          (square_sum),
        .carry        (square_carry)
    );

    always @(posedge lane_clk) begin
        sum_q2   <= square_sum;
        carry_q2 <= square_carry;
    end

    // The square plus 2^9 is below 2^39, so it is exact modulo 2^40
    wire [39:0] square_full;
    reg  [28:0] square_q3;

    assign square_full = sum_q2 + carry_q2;

    always @(posedge lane_clk) begin
        square_q3 <= square_full[38:10];
    end

    // d = |a|^2 - sum of squares, at least -2^31. The residual takes |a|^2
    // a cycle before the first square arrives, which keeps the load
    // multiplexer off the subtraction's path. The load comes at least three
    // cycles after the previous angle's output has been taken.
    reg  [35:0] residual;

    always @(posedge lane_clk) begin
        if (first_q2) begin
            residual <= {9'd0, hold_power};
        end else if (valid_q3) begin
            residual <= residual - {7'd0, square_q3};
        end
    end

    // ------------------------------------------------------------------------
    // Output, clamped to at least 1
    // ------------------------------------------------------------------------
    wire not_positive;

    assign not_positive = residual[35] | (residual == 36'd0);

    always @(posedge lane_clk) begin
        if (done_q4) begin
            pk_d     <= not_positive ? 32'd1 : residual[31:0];
            pk_angle <= hold_angle;
            pk_par   <= hold_par;
        end
    end

endmodule
