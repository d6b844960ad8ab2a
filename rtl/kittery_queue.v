// ============================================================================
// kittery_queue.v : snapshot queue descriptors and SRAM port muxes
// ============================================================================

`include "kittery_defs.vh"

module kittery_queue (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                q_wr_en,
    input  wire                q_wr_sel,
    input  wire [8:0]          q_wr_addr,
    input  wire [31:0]         q_wr_data,
    input  wire                q_push,
    input  wire [`DESC_W-1:0]  q_push_desc,
    output wire                q_full,
    output wire [2:0]          q_wr_slot,

    output wire                q_valid,
    output wire [`DESC_W-1:0]  q_head_desc,
    output wire [2:0]          q_head_slot,
    input  wire                q_pop,

    input  wire                acc_rd_en,
    input  wire [8:0]          acc_rd_addr,
    output wire                acc_rd_grant,

    output wire                sq0_cs,
    output wire                sq0_we,
    output wire [8:0]          sq0_addr,
    output wire [31:0]         sq0_wdata,
    output wire                sq1_cs,
    output wire                sq1_we,
    output wire [8:0]          sq1_addr,
    output wire [31:0]         sq1_wdata
);

    // ------------------------------------------------------------------------
    // Descriptor FIFO
    // ------------------------------------------------------------------------
    reg [`DESC_W-1:0] desc [0:7];
    reg [2:0]         head;
    reg [2:0]         tail;
    reg [3:0]         count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= 3'd0;
            tail  <= 3'd0;
            count <= 4'd0;
        end else begin
            if (q_push)
                tail <= tail + 3'd1;
            if (q_pop)
                head <= head + 3'd1;
            count <= count + {3'd0, q_push} - {3'd0, q_pop};
        end
    end

    always @(posedge clk) begin
        if (q_push)
            desc[tail] <= q_push_desc;
    end

    assign q_full      = count[3];
    assign q_wr_slot   = tail;
    assign q_valid     = (count != 4'd0);
    assign q_head_desc = desc[head];
    assign q_head_slot = head;

    // ------------------------------------------------------------------------
    // SRAM port 0: parser writes win
    // ------------------------------------------------------------------------
    assign acc_rd_grant = ~q_wr_en;

    assign sq0_cs    = q_wr_en ? ~q_wr_sel : acc_rd_en;
    assign sq0_we    = q_wr_en & ~q_wr_sel;
    assign sq0_addr  = q_wr_en ? q_wr_addr : acc_rd_addr;
    assign sq0_wdata = q_wr_data;

    assign sq1_cs    = q_wr_en ? q_wr_sel : acc_rd_en;
    assign sq1_we    = q_wr_en & q_wr_sel;
    assign sq1_addr  = q_wr_en ? q_wr_addr : acc_rd_addr;
    assign sq1_wdata = q_wr_data;

endmodule
