// ============================================================================
// kittery_sram_256x32.v : 256x32 SRAM with input and capture registers
// ============================================================================

// Read latency is three cycles: a request in cycle c is registered at the end
// of c, sampled by the macro at the end of c+1 and captured at the end of c+2.
// The macro drives its data after the falling edge, so the capture flop takes
// it with no logic in between.
module kittery_sram_256x32 (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          req_cs,
    input  wire          req_we,
    input  wire [7:0]    req_addr,
    input  wire [31:0]   req_wdata,
    output reg  [31:0]   rdata
);

    reg          cs_q;
    reg          we_q;
    reg  [7:0]   addr_q;
    reg  [31:0]  wdata_q;
    wire [31:0]  dout;
    wire [31:0]  dout_unused;

    // Input registers beside the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            cs_q <= req_cs;
            we_q <= req_we;
        end
    end

    always @(posedge clk) begin
        addr_q  <= req_addr;
        wdata_q <= req_wdata;
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~cs_q),
        .web0   (~we_q),
        .wmask0 (4'hf),
        .addr0  (addr_q),
        .din0   (wdata_q),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  ({8{1'b0}}),
        .dout1  (dout_unused)
    );

    // Capture register beside the macro
    always @(posedge clk) begin
        rdata <= dout;
    end

endmodule
