// ============================================================================
// kittery_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module kittery_scan_tb;

    localparam int CHAINS     = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int CHECKED    = 512;
    localparam int BITS       = MAX_LENGTH + CHECKED;

    // Both clocks in phase at the 25 MHz shift clock
    logic        shift_clock;
    logic        rst_n;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;

    int          length [CHAINS];
    int          invert [CHAINS];
    int          mismatches [CHAINS];
    int          compared [CHAINS];
    logic        pattern [CHAINS][BITS];
    int          cycles;
    int          failures;

    kittery_doa dut (
        .clk           (shift_clock),
        .trk_clk       (shift_clock),
        .rst_n         (rst_n),
        .s_axis_tdata  (32'h0),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Chain lengths and polarities from the netlist trace
    task automatic read_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain])) begin
                $display("SCAN FAIL no length or polarity given for chain %0d", chain);
                $finish;
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
                $finish;
            end
        end
    endtask

    // One 32-bit Galois LFSR a chain, each from its own seed
    task automatic make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state;
            state = 32'h1234_5679 + 32'h0101_0101 * chain;
            for (int bit_index = 0; bit_index < BITS; bit_index++) begin
                pattern[chain][bit_index] = state[0];
                state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
            end
        end
    endtask

    initial begin
        shift_clock = 1'b0;
        rst_n       = 1'b1;
        scan_in     = 8'h00;
        failures    = 0;
        read_chains();
        make_patterns();

        // Shift until every chain has passed CHECKED bits of its own pattern
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            compared[chain]   = 0;
            if (length[chain] + CHECKED > cycles)
                cycles = length[chain] + CHECKED;
        end

        // After n rising edges, scan_out holds the bit driven before edge
        // n - length + 1, that is pattern[n - length].
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #10;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain][0])) begin
                        if (mismatches[chain] < 4)
                            $display("SCAN mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], pattern[chain][cycle - length[chain]] ^ invert[chain][0]);
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
            #10 shift_clock = 1'b1;
            #20 shift_clock = 1'b0;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && compared[chain] >= CHECKED) begin
                $display("SCAN PASS chain %0d: length %0d, %0d bits compared", chain, length[chain], compared[chain]);
            end else begin
                $display("SCAN FAIL chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain],
                         mismatches[chain], compared[chain]);
                failures++;
            end
        end
        if (failures == 0)
            $display("SCAN PASS all %0d chains shifted %0d cycles", CHAINS, cycles);
        else
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
