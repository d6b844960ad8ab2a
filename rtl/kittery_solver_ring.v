// ============================================================================
// kittery_solver_ring.v : circulating column of G for one lane
// ============================================================================

module kittery_solver_ring (
    input  wire        clk,
    input  wire        load,
    input  wire        rotate,
    input  wire [35:0] load_word,
    output wire [35:0] head
);

    reg [35:0] words [0:11];
    integer index;

    assign head = words[0];

    always @(posedge clk) begin
        if (load || rotate) begin
            for (index = 0; index < 11; index = index + 1) begin
                words[index] <= words[index + 1];
            end
            words[11] <= load ? load_word : words[0];
        end
    end

endmodule
