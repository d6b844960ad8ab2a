// ============================================================================
// kittery_reset_stage.v : regional reset release register
// ============================================================================

module kittery_reset_stage (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg release_q;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            release_q <= 1'b0;
        end else begin
            release_q <= 1'b1;
        end
    end

    // The tester drives reset directly in test mode
    assign rst_out_n = test_mode ? rst_in_n : release_q;

endmodule
