// ============================================================================
// scan_tb_bank.sv : steering bank with the wrapper's read latency
// ============================================================================

// Request registered beside the macro, read by the macro a cycle later and
// captured a cycle after that: data three cycles after the request.
module scan_tb_bank (
    input  wire        clk,
    input  wire        req_cs,
    input  wire        req_we,
    input  wire [8:0]  req_addr,
    input  wire [31:0] req_wdata,
    output reg  [31:0] rdata
);

    reg [31:0] memory [0:511];
    reg        cs_q = 1'b0;
    reg        we_q = 1'b0;
    reg [8:0]  addr_q;
    reg [31:0] wdata_q;
    reg [31:0] dout;

    always @(posedge clk) begin
        cs_q    <= req_cs;
        we_q    <= req_we;
        addr_q  <= req_addr;
        wdata_q <= req_wdata;
    end

    always @(posedge clk) begin
        if (cs_q && we_q) begin
            memory[addr_q] <= wdata_q;
        end
        if (cs_q && !we_q) begin
            dout <= memory[addr_q];
        end else begin
            dout <= 32'hdead_beef;
        end
    end

    always @(posedge clk) begin
        rdata <= dout;
    end

endmodule
