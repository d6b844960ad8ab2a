// ============================================================================
// kittery_xcheck_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module kittery_xcheck_tb;

    logic        clk;
    logic        trk_clk;
    logic        rst_n;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tuser;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    logic        m_axis_tready;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    int          errors;

    kittery_doa dut (
        .clk           (clk),
        .trk_clk       (trk_clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks
    initial clk = 1'b0;
    always #4.8075 clk = ~clk;

    initial trk_clk = 1'b0;
    always #6.6665 trk_clk = ~trk_clk;

    // Control outputs, checked on every core edge after reset
    task automatic check_controls(input string when);
        if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) ||
            $isunknown(scan_out)) begin
            errors = errors + 1;
            $display("XCHECK unknown control output %s at %0t: tready %b tvalid %b tlast %b scan_out %b",
                     when, $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
        end
    endtask

    initial begin
        errors        = 0;
        rst_n         = 1'b0;
        s_axis_tdata  = 32'h0;
        s_axis_tuser  = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        scan_in       = 8'h00;

        // Reset asserted from time zero, released after both clocks ran
        repeat (10) @(posedge clk);
        check_controls("in reset");
        rst_n = 1'b1;

        // Idle block: controls known on every edge
        repeat (400) begin
            @(posedge clk);
            #1;
            check_controls("after reset");
        end

        if (errors == 0)
            $display("XCHECK PASS");
        else
            $error("XCHECK FAIL %0d unknown control outputs", errors);
        $finish;
    end

endmodule
