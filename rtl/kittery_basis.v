// ============================================================================
// kittery_basis.v : double-buffered basis store with row buses
// ============================================================================

`include "kittery_defs.vh"

module kittery_basis (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               bs_wr_en,
    input  wire [3:0]         bs_wr_row,
    input  wire [3:0]         bs_wr_mask,
    input  wire [127:0]       bs_wr_data,
    input  wire               bs_commit,
    input  wire [`DESC_W-1:0] bs_commit_desc,
    output wire               bs_free,

    output wire               bs_valid,
    output wire [`DESC_W-1:0] bs_desc,
    output wire               bs_buf,
    input  wire               bs_take,
    input  wire [1:0]         bs_release,

    input  wire [3:0]         bs_row,
    output reg  [127:0]       row_bus0,
    output reg  [127:0]       row_bus1
);

    localparam FREE      = 2'd0;
    localparam COMMITTED = 2'd1;
    localparam SCANNING  = 2'd2;

    // ------------------------------------------------------------------------
    // Write port registers
    // ------------------------------------------------------------------------
    reg               write_en;
    reg  [3:0]        write_row;
    reg  [3:0]        write_mask;
    reg  [127:0]      write_data;
    reg               commit;
    reg  [`DESC_W-1:0] commit_desc;
    wire              input_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en <= 1'b0;
            commit   <= 1'b0;
        end else begin
            write_en <= bs_wr_en;
            commit   <= bs_commit;
        end
    end

    kittery_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (bs_wr_en | bs_commit),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        write_row   <= bs_wr_row;
        write_mask  <= bs_wr_mask;
        write_data  <= bs_wr_data;
        commit_desc <= bs_commit_desc;
    end

    // ------------------------------------------------------------------------
    // Buffer states
    // ------------------------------------------------------------------------
    reg  [1:0]         state0;
    reg  [1:0]         state1;
    reg                write_buffer;
    reg                read_buffer;
    reg  [`DESC_W-1:0] desc0;
    reg  [`DESC_W-1:0] desc1;
    wire [1:0]         write_state;
    wire [1:0]         other_write_state;
    wire [1:0]         read_state;
    wire               take;

    assign write_state       = write_buffer ? state1 : state0;
    assign other_write_state = write_buffer ? state0 : state1;
    assign read_state        = read_buffer  ? state1 : state0;
    assign take              = bs_take & (read_state == COMMITTED);

    // A registered commit is not yet in the state, so it blocks bs_free
    assign bs_free  = (write_state == FREE) & ~commit;
    assign bs_valid = (read_state == COMMITTED);
    assign bs_desc  = read_buffer ? desc1 : desc0;
    assign bs_buf   = read_buffer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state0 <= FREE;
        end else if (bs_release[0]) begin
            state0 <= FREE;
        end else if (commit & ~write_buffer) begin
            state0 <= COMMITTED;
        end else if (take & ~read_buffer) begin
            state0 <= SCANNING;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state1 <= FREE;
        end else if (bs_release[1]) begin
            state1 <= FREE;
        end else if (commit & write_buffer) begin
            state1 <= COMMITTED;
        end else if (take & read_buffer) begin
            state1 <= SCANNING;
        end
    end

    // Writes go to a free buffer, and the pointer moves only between
    // detections: a buffer is never free while the solver writes it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buffer <= 1'b0;
        end else if (commit) begin
            write_buffer <= ~write_buffer;
        end else if (write_state != FREE && other_write_state == FREE) begin
            write_buffer <= ~write_buffer;
        end
    end

    // The lanes take buffers in commit order. With both committed, the
    // pointer stays on the older one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_buffer <= 1'b0;
        end else if (commit) begin
            if (other_write_state == COMMITTED && !take) begin
                read_buffer <= ~write_buffer;
            end else begin
                read_buffer <= write_buffer;
            end
        end else if (take) begin
            read_buffer <= ~read_buffer;
        end
    end

    always @(posedge clk) begin
        if (commit & ~write_buffer) begin
            desc0 <= commit_desc;
        end
        if (commit & write_buffer) begin
            desc1 <= commit_desc;
        end
    end

    // ------------------------------------------------------------------------
    // Storage, one clock gate per buffer, row and column
    // ------------------------------------------------------------------------
    wire [12*128-1:0] words0;
    wire [12*128-1:0] words1;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 12; row = row + 1) begin : gen_row
            for (column = 0; column < 4; column = column + 1) begin : gen_column
                wire       select;
                wire       word0_clk;
                wire       word1_clk;
                reg [31:0] word0;
                reg [31:0] word1;

                assign select = write_en & (write_row == row) & write_mask[column];

                kittery_clock_gate u_gate0 (
                    .clk         (clk),
                    .enable      (select & ~write_buffer),
                    .test_enable (scan_en),
                    .gated_clk   (word0_clk)
                );

                kittery_clock_gate u_gate1 (
                    .clk         (clk),
                    .enable      (select & write_buffer),
                    .test_enable (scan_en),
                    .gated_clk   (word1_clk)
                );

                always @(posedge word0_clk) begin
                    word0 <= write_data[32 * column +: 32];
                end

                always @(posedge word1_clk) begin
                    word1 <= write_data[32 * column +: 32];
                end

                assign words0[128 * row + 32 * column +: 32] = word0;
                assign words1[128 * row + 32 * column +: 32] = word1;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Row buses
    // ------------------------------------------------------------------------
    wire read_clk;

    kittery_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (state0 == SCANNING || state1 == SCANNING),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        row_bus0 <= words0[128 * bs_row +: 128];
        row_bus1 <= words1[128 * bs_row +: 128];
    end

endmodule
