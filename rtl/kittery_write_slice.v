// ============================================================================
// kittery_write_slice.v : register slice for steering bank writes
// ============================================================================

module kittery_write_slice (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_en,
    input  wire [2:0]  in_bank,
    input  wire [8:0]  in_addr,
    input  wire [23:0] in_data,

    output reg         out_en,
    output reg  [2:0]  out_bank,
    output reg  [8:0]  out_addr,
    output reg  [23:0] out_data
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_en <= 1'b0;
        end else begin
            out_en <= in_en;
        end
    end

    always @(posedge clk) begin
        out_bank <= in_bank;
        out_addr <= in_addr;
        out_data <= in_data;
    end

endmodule
