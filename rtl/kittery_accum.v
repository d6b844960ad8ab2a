// ============================================================================
// kittery_accum.v : covariance accumulator and ping-pong halves
// ============================================================================

`include "kittery_defs.vh"

module kittery_accum (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                q_valid,
    input  wire [`DESC_W-1:0]  q_head_desc,
    input  wire [2:0]          q_head_slot,
    output reg                 q_pop,

    output reg                 acc_rd_en,
    output reg  [8:0]          acc_rd_addr,
    input  wire                acc_rd_grant,
    input  wire [31:0]         sq0_rdata,
    input  wire [31:0]         sq1_rdata,

    output wire                cov_cs,
    output wire                cov_we,
    output wire [7:0]          cov_addr,
    output wire [31:0]         cov_wdata_re,
    output wire [31:0]         cov_wdata_im,
    input  wire                sol_rd_en,
    input  wire [7:0]          sol_rd_addr,

    output wire                cov_ready,
    output wire                cov_half,
    output wire [`DESC_W-1:0]  cov_desc,
    output wire [31:0]         cov_diag_max,
    input  wire                cov_release
);

    localparam IDLE = 2'd0;
    localparam RUN  = 2'd1;
    localparam LAST = 2'd2;

    // Tag of a read: {half, element, diagonal, step}
    localparam TAG_WIDTH = 11;

    // ------------------------------------------------------------------------
    // Halves
    // ------------------------------------------------------------------------
    reg  [1:0]  state;
    reg         fill_half;
    reg         read_half;
    reg  [1:0]  half_busy;
    reg  [1:0]  half_full;
    reg  [`DESC_W-1:0] half_desc_0;
    reg  [`DESC_W-1:0] half_desc_1;
    reg  [31:0] half_diag_0;
    reg  [31:0] half_diag_1;

    wire [3:0] head_status = q_head_desc[`DESC_STATUS];
    wire       head_error  = head_status[`STATUS_FRAME] | head_status[`STATUS_GRID] | head_status[`STATUS_SETTINGS];
    wire       start       = (state == IDLE) & q_valid & ~q_pop & ~half_busy[fill_half];

    assign cov_ready    = half_full[read_half];
    assign cov_half     = read_half;
    assign cov_desc     = read_half ? half_desc_1 : half_desc_0;
    assign cov_diag_max = read_half ? half_diag_1 : half_diag_0;

    // ------------------------------------------------------------------------
    // Read sequence: element (i, j) in row-major order, steps k = 0..3
    // ------------------------------------------------------------------------
    reg  [2:0]  slot;
    reg         work_half;
    reg  [3:0]  row_index;
    reg  [3:0]  column_index;
    reg  [1:0]  step;
    reg  [6:0]  element;
    reg  [2:0]  reserved;
    reg  [TAG_WIDTH-1:0] request_tag;

    wire issue        = acc_rd_en & acc_rd_grant;
    wire room         = (step != 2'd0) | (reserved != 3'd4);
    wire load_request = (state == RUN) & (~acc_rd_en | acc_rd_grant) & room;
    wire row_end      = (column_index == 4'd11);
    wire sequence_end = (row_index == 4'd11) & row_end & (step == 2'd3);
    wire [5:0] offset = {step, 3'b000} + {1'b0, step, 2'b00} + {2'b00, column_index};
    wire drain;
    wire drain_last;
    wire drain_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            fill_half    <= 1'b0;
            read_half    <= 1'b0;
            half_busy    <= 2'b00;
            half_full    <= 2'b00;
            q_pop        <= 1'b0;
            acc_rd_en    <= 1'b0;
            slot         <= 3'd0;
            work_half    <= 1'b0;
            row_index    <= 4'd0;
            column_index <= 4'd0;
            step         <= 2'd0;
            element      <= 7'd0;
            reserved     <= 3'd0;
        end else begin
            q_pop <= 1'b0;

            // Start: an error detection takes a half but no reads
            if (start) begin
                half_busy[fill_half] <= 1'b1;
                fill_half            <= ~fill_half;
                work_half            <= fill_half;
                slot                 <= q_head_slot;
                row_index            <= 4'd0;
                column_index         <= 4'd0;
                step                 <= 2'd0;
                element              <= 7'd0;
                if (head_error) begin
                    half_full[fill_half] <= 1'b1;
                    q_pop                <= 1'b1;
                end else begin
                    state <= RUN;
                end
            end

            // Request register
            if (load_request) begin
                acc_rd_en   <= 1'b1;
                step        <= step + 2'd1;
                if (step == 2'd3) begin
                    element <= element + 7'd1;
                    if (row_end) begin
                        row_index    <= row_index + 4'd1;
                        column_index <= row_index + 4'd1;
                    end else begin
                        column_index <= column_index + 4'd1;
                    end
                end
                if (sequence_end)
                    state <= LAST;
            end else if (issue) begin
                acc_rd_en <= 1'b0;
            end

            // Pop when the last read is granted, though it is still in the
            // SRAM. The parser's first write to the freed slot reaches the
            // macro at least four cycles later, at word 0.
            if ((state == LAST) & issue) begin
                state <= IDLE;
                q_pop <= 1'b1;
            end

            // Buffer words reserved from an element's first read to its write
            reserved <= reserved + {2'd0, load_request & (step == 2'd0)} - {2'd0, drain};

            if (drain & drain_last)
                half_full[drain_half] <= 1'b1;

            if (cov_release) begin
                half_full[read_half] <= 1'b0;
                half_busy[read_half] <= 1'b0;
                read_half            <= ~read_half;
            end
        end
    end

    always @(posedge clk) begin
        if (load_request) begin
            acc_rd_addr <= {slot, offset};
            request_tag <= {work_half, element, row_index == column_index, step};
        end
    end

    // ------------------------------------------------------------------------
    // Tags through the SRAM and the multiply pipeline
    // ------------------------------------------------------------------------
    reg  [TAG_WIDTH-1:0] tag_sent_1;
    reg  [TAG_WIDTH-1:0] tag_sent_2;
    reg  [TAG_WIDTH-1:0] tag_read;
    reg  [TAG_WIDTH-1:0] tag_operand;
    reg  [TAG_WIDTH-1:0] tag_multiply;
    reg  [TAG_WIDTH-1:0] tag_combine;
    reg  [TAG_WIDTH-1:0] tag_sum;
    reg  [6:0]       valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 7'd0;
        else
            valid <= {valid[5:0], issue};
    end

    always @(posedge clk) begin
        tag_sent_1   <= request_tag;
        tag_sent_2   <= tag_sent_1;
        tag_read     <= tag_sent_2;
        tag_operand  <= tag_read;
        tag_multiply <= tag_operand;
        tag_combine  <= tag_multiply;
        tag_sum      <= tag_combine;
    end

    // valid[2]: read word on sq0_rdata and sq1_rdata; valid[6]: sum complete
    wire read_valid     = valid[2];
    wire operand_valid  = valid[3];
    wire multiply_valid = valid[4];
    wire combine_valid  = valid[5];
    wire sum_valid      = valid[6];

    // ------------------------------------------------------------------------
    // Operands: column x_j(k), x_j(k+4); row x_i held in four pairs
    // ------------------------------------------------------------------------
    reg  [63:0] column;
    reg  [63:0] row_0;
    reg  [63:0] row_1;
    reg  [63:0] row_2;
    reg  [63:0] row_3;
    wire        operand_clk;

    kittery_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    // A diagonal element loads the row while it streams. The pairs rotate
    // once a read, so row_0 holds step k whenever column does.
    always @(posedge operand_clk) begin
        column <= {sq1_rdata, sq0_rdata};
        row_0  <= tag_read[2] ? {sq1_rdata, sq0_rdata} : row_1;
        row_1  <= row_2;
        row_2  <= row_3;
        row_3  <= row_0;
    end

    // ------------------------------------------------------------------------
    // Two complex products a cycle
    // ------------------------------------------------------------------------
    wire multiply_clk;
    wire combine_clk;
    wire signed [32:0] low_re;
    wire signed [32:0] low_im;
    wire signed [32:0] high_re;
    wire signed [32:0] high_im;

    kittery_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    kittery_clock_gate u_combine_gate (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (scan_en),
        .gated_clk   (combine_clk)
    );

    kittery_accum_multiply u_low (
        .multiply_clk (multiply_clk),
        .combine_clk  (combine_clk),
        .row          (row_0[31:0]),
        .column       (column[31:0]),
        .product_re   (low_re),
        .product_im   (low_im)
    );

    kittery_accum_multiply u_high (
        .multiply_clk (multiply_clk),
        .combine_clk  (combine_clk),
        .row          (row_0[63:32]),
        .column       (column[63:32]),
        .product_re   (high_re),
        .product_im   (high_im)
    );

    // ------------------------------------------------------------------------
    // Sums over the four steps
    // ------------------------------------------------------------------------
    reg  signed [35:0] sum_re;
    reg  signed [35:0] sum_im;
    wire               sum_clk;
    wire               first_step = (tag_combine[1:0] == 2'd0);

    kittery_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (combine_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_re <= (first_step ? 36'sd0 : sum_re) + low_re + high_re;
        sum_im <= (first_step ? 36'sd0 : sum_im) + low_im + high_im;
    end

    // Stored word floor(R / 16)
    wire [31:0] word_re        = sum_re[35:4];
    wire [31:0] word_im        = sum_im[35:4];
    wire        element_done   = sum_valid & (tag_sum[1:0] == 2'd3);
    wire [6:0]  done_element   = tag_sum[9:3];
    wire        done_half      = tag_sum[10];
    wire        done_diagonal  = tag_sum[2];
    wire        done_last      = (done_element == 7'd77);

    // ------------------------------------------------------------------------
    // Largest diagonal word
    // ------------------------------------------------------------------------
    reg  [31:0] diag_running;
    wire [31:0] diag_next = ((done_element == 7'd0) | (word_re > diag_running)) ? word_re : diag_running;

    always @(posedge clk) begin
        if (element_done & done_diagonal)
            diag_running <= diag_next;
        if (element_done & done_last & ~done_half)
            half_diag_0 <= diag_next;
        if (element_done & done_last & done_half)
            half_diag_1 <= diag_next;
        if (start & head_error & ~fill_half)
            half_diag_0 <= 32'd0;
        if (start & head_error & fill_half)
            half_diag_1 <= 32'd0;
        if (start & ~fill_half)
            half_desc_0 <= q_head_desc;
        if (start & fill_half)
            half_desc_1 <= q_head_desc;
    end

    // ------------------------------------------------------------------------
    // Write buffer: solver reads always win the port
    // ------------------------------------------------------------------------
    reg  [7:0]  buffer_addr [0:3];
    reg  [31:0] buffer_re [0:3];
    reg  [31:0] buffer_im [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  buffer_count;
    wire        buffer_clk;

    kittery_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (element_done),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_addr[write_pointer] <= {done_half, done_element};
        buffer_re[write_pointer]   <= word_re;
        buffer_im[write_pointer]   <= word_im;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            buffer_count  <= 3'd0;
        end else begin
            if (element_done)
                write_pointer <= write_pointer + 2'd1;
            if (drain)
                read_pointer <= read_pointer + 2'd1;
            buffer_count <= buffer_count + {2'd0, element_done} - {2'd0, drain};
        end
    end

    wire buffer_ready = (buffer_count != 3'd0);

    assign drain      = buffer_ready & ~sol_rd_en;
    assign drain_last = (buffer_addr[read_pointer][6:0] == 7'd77);
    assign drain_half = buffer_addr[read_pointer][7];

    assign cov_cs       = sol_rd_en | buffer_ready;
    assign cov_we       = drain;
    assign cov_addr     = sol_rd_en ? sol_rd_addr : buffer_addr[read_pointer];
    assign cov_wdata_re = buffer_re[read_pointer];
    assign cov_wdata_im = buffer_im[read_pointer];

endmodule
