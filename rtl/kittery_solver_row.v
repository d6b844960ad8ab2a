// ============================================================================
// kittery_solver_row.v : one row of the solver's working matrix
// ============================================================================

// Twelve complex 24-bit words with one read port and one write port. The
// magnitude register ORs the one's-complement magnitude of every word
// written since it was cleared, which gives the row's window shift.
module kittery_solver_row (
    input  wire              clk,
    input  wire [3:0]        read_column,
    output wire [47:0]       read_word,
    input  wire              write_enable,
    input  wire [3:0]        write_column,
    input  wire [47:0]       write_word,
    input  wire              magnitude_clear,
    output reg  signed [5:0] window_shift
);

    reg [47:0] words [0:11];
    reg [22:0] magnitude;

    assign read_word = words[read_column];

    // Words
    always @(posedge clk) begin
        if (write_enable) begin
            words[write_column] <= write_word;
        end
    end

    // Magnitude of the row
    wire [22:0] magnitude_re = write_word[46:24] ^ {23{write_word[47]}};
    wire [22:0] magnitude_im = write_word[22:0] ^ {23{write_word[23]}};

    always @(posedge clk) begin
        if (magnitude_clear) begin
            magnitude <= 23'd0;
        end else if (write_enable) begin
            magnitude <= magnitude | magnitude_re | magnitude_im;
        end
    end

    // Window shift: bit length less 17
    integer bit_index;
    reg [4:0] length;
    always @(*) begin
        length = 5'd0;
        for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1) begin
            if (magnitude[bit_index]) begin
                length = bit_index[4:0] + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        window_shift <= {1'b0, length} - 6'sd17;
    end

endmodule
