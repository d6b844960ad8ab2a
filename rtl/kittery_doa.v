// ============================================================================
// kittery_doa.v : direction-of-arrival estimator, top level
// ============================================================================

`include "kittery_defs.vh"

module kittery_doa (
    input  wire        clk,
    input  wire        trk_clk,
    input  wire        rst_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam LANES = `KITTERY_LANES;

    // Chains are stitched in the layout
    assign scan_out = 8'h00;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire rst_core_n;
    wire rst_trk_n;

    kittery_reset_sync u_rst_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_n)
    );

    // The tracker's synchronizer follows the core's, so the reset crossing
    // starts at a core register rather than at the port, whose budget counts
    // from the core clock's arrival.
    kittery_reset_sync u_rst_trk (
        .clk       (trk_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_trk_n)
    );

    // The synchronizer stays by the reset pin, where rst_n meets its input
    // budget, and its release is carried to the middle of the die by one
    // more register, which resets every unit. Each hop then spans half the
    // die in a cycle.
    wire rst_relay_n;

    kittery_reset_stage u_rst_relay (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_relay_n)
    );

    // ------------------------------------------------------------------------
    // Parser and snapshot queue
    // ------------------------------------------------------------------------
    wire              q_wr_en;
    wire              q_wr_sel;
    wire [8:0]        q_wr_addr;
    wire [31:0]       q_wr_data;
    wire              q_push;
    wire [`DESC_W-1:0] q_push_desc;
    wire              q_full;
    wire [2:0]        q_wr_slot;
    wire              st_wr_en;
    wire [2:0]        st_wr_bank;
    wire [8:0]        st_wr_addr;
    wire [23:0]       st_wr_data;
    wire              scan_retire;

    kittery_parser u_parser (
        .clk           (clk),
        .rst_n         (rst_relay_n),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .q_wr_en       (q_wr_en),
        .q_wr_sel      (q_wr_sel),
        .q_wr_addr     (q_wr_addr),
        .q_wr_data     (q_wr_data),
        .q_push        (q_push),
        .q_push_desc   (q_push_desc),
        .q_full        (q_full),
        .q_wr_slot     (q_wr_slot),
        .st_wr_en      (parsed_st_en),
        .st_wr_bank    (parsed_st_bank),
        .st_wr_addr    (parsed_st_addr),
        .st_wr_data    (parsed_st_data),
        .scan_retire   (scan_retire)
    );

    // Steering writes cross the die from the parser, by the input pins, to
    // the scan unit's bank ports and the six banks, through one register
    // slice that the placer puts between them.
    wire              parsed_st_en;
    wire [2:0]        parsed_st_bank;
    wire [8:0]        parsed_st_addr;
    wire [23:0]       parsed_st_data;

    kittery_write_slice u_st_slice (
        .clk      (clk),
        .rst_n    (rst_relay_n),
        .in_en    (parsed_st_en),
        .in_bank  (parsed_st_bank),
        .in_addr  (parsed_st_addr),
        .in_data  (parsed_st_data),
        .out_en   (st_wr_en),
        .out_bank (st_wr_bank),
        .out_addr (st_wr_addr),
        .out_data (st_wr_data)
    );

    wire              q_valid;
    wire [`DESC_W-1:0] q_head_desc;
    wire [2:0]        q_head_slot;
    wire              q_pop;
    wire              acc_rd_en;
    wire [8:0]        acc_rd_addr;
    wire              acc_rd_grant;
    wire              sq0_cs, sq0_we, sq1_cs, sq1_we;
    wire [8:0]        sq0_addr, sq1_addr;
    wire [31:0]       sq0_wdata, sq1_wdata, sq0_rdata, sq1_rdata;

    kittery_queue u_queue (
        .clk          (clk),
        .rst_n        (rst_relay_n),
        .q_wr_en      (q_wr_en),
        .q_wr_sel     (q_wr_sel),
        .q_wr_addr    (q_wr_addr),
        .q_wr_data    (q_wr_data),
        .q_push       (q_push),
        .q_push_desc  (q_push_desc),
        .q_full       (q_full),
        .q_wr_slot    (q_wr_slot),
        .q_valid      (q_valid),
        .q_head_desc  (q_head_desc),
        .q_head_slot  (q_head_slot),
        .q_pop        (q_pop),
        .acc_rd_en    (acc_rd_en),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_grant (acc_rd_grant),
        .sq0_cs       (sq0_cs),
        .sq0_we       (sq0_we),
        .sq0_addr     (sq0_addr),
        .sq0_wdata    (sq0_wdata),
        .sq1_cs       (sq1_cs),
        .sq1_we       (sq1_we),
        .sq1_addr     (sq1_addr),
        .sq1_wdata    (sq1_wdata)
    );

    kittery_sram_512x32 u_sq_0 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (sq0_cs),
        .req_we    (sq0_we),
        .req_addr  (sq0_addr),
        .req_wdata (sq0_wdata),
        .rdata     (sq0_rdata)
    );

    kittery_sram_512x32 u_sq_1 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (sq1_cs),
        .req_we    (sq1_we),
        .req_addr  (sq1_addr),
        .req_wdata (sq1_wdata),
        .rdata     (sq1_rdata)
    );

    // ------------------------------------------------------------------------
    // Accumulator and covariance
    // ------------------------------------------------------------------------
    wire              cov_cs, cov_we;
    wire [7:0]        cov_addr;
    wire [31:0]       cov_wdata_re, cov_wdata_im, cov_re_rdata, cov_im_rdata;
    wire              sol_rd_en;
    wire [7:0]        sol_rd_addr;
    wire              cov_ready;
    wire              cov_half;
    wire [`DESC_W-1:0] cov_desc;
    wire [31:0]       cov_diag_max;
    wire              cov_release;

    kittery_accum u_accum (
        .clk          (clk),
        .rst_n        (rst_relay_n),
        .scan_en      (scan_en),
        .q_valid      (q_valid),
        .q_head_desc  (q_head_desc),
        .q_head_slot  (q_head_slot),
        .q_pop        (q_pop),
        .acc_rd_en    (acc_rd_en),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_grant (acc_rd_grant),
        .sq0_rdata    (sq0_rdata),
        .sq1_rdata    (sq1_rdata),
        .cov_cs       (cov_cs),
        .cov_we       (cov_we),
        .cov_addr     (cov_addr),
        .cov_wdata_re (cov_wdata_re),
        .cov_wdata_im (cov_wdata_im),
        .sol_rd_en    (sol_rd_en),
        .sol_rd_addr  (sol_rd_addr),
        .cov_ready    (cov_ready),
        .cov_half     (cov_half),
        .cov_desc     (cov_desc),
        .cov_diag_max (cov_diag_max),
        .cov_release  (cov_release)
    );

    kittery_sram_256x32 u_cov_re (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (cov_cs),
        .req_we    (cov_we),
        .req_addr  (cov_addr),
        .req_wdata (cov_wdata_re),
        .rdata     (cov_re_rdata)
    );

    kittery_sram_256x32 u_cov_im (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (cov_cs),
        .req_we    (cov_we),
        .req_addr  (cov_addr),
        .req_wdata (cov_wdata_im),
        .rdata     (cov_im_rdata)
    );

    // ------------------------------------------------------------------------
    // Solver and basis store
    // ------------------------------------------------------------------------
    wire              bs_free;
    wire              bs_wr_en;
    wire [3:0]        bs_wr_row;
    wire [3:0]        bs_wr_mask;
    wire [127:0]      bs_wr_data;
    wire              bs_commit;
    wire [`DESC_W-1:0] bs_commit_desc;

    kittery_solver u_solver (
        .clk            (clk),
        .rst_n          (rst_relay_n),
        .scan_en        (scan_en),
        .cov_ready      (cov_ready),
        .cov_half       (cov_half),
        .cov_desc       (cov_desc),
        .cov_diag_max   (cov_diag_max),
        .cov_release    (cov_release),
        .sol_rd_en      (sol_rd_en),
        .sol_rd_addr    (sol_rd_addr),
        .cov_re_rdata   (cov_re_rdata),
        .cov_im_rdata   (cov_im_rdata),
        .bs_free        (bs_free),
        .bs_wr_en       (bs_wr_en),
        .bs_wr_row      (bs_wr_row),
        .bs_wr_mask     (bs_wr_mask),
        .bs_wr_data     (bs_wr_data),
        .bs_commit      (bs_commit),
        .bs_commit_desc (bs_commit_desc)
    );

    wire              bs_valid;
    wire [`DESC_W-1:0] bs_desc;
    wire              bs_buf;
    wire              bs_take;
    wire [1:0]        bs_release;
    wire [3:0]        bs_row;
    wire [127:0]      row_bus0, row_bus1;

    kittery_basis u_basis (
        .clk            (clk),
        .rst_n          (rst_relay_n),
        .scan_en        (scan_en),
        .bs_wr_en       (bs_wr_en),
        .bs_wr_row      (bs_wr_row),
        .bs_wr_mask     (bs_wr_mask),
        .bs_wr_data     (bs_wr_data),
        .bs_commit      (bs_commit),
        .bs_commit_desc (bs_commit_desc),
        .bs_free        (bs_free),
        .bs_valid       (bs_valid),
        .bs_desc        (bs_desc),
        .bs_buf         (bs_buf),
        .bs_take        (bs_take),
        .bs_release     (bs_release),
        .bs_row         (bs_row),
        .row_bus0       (row_bus0),
        .row_bus1       (row_bus1)
    );

    // ------------------------------------------------------------------------
    // Scan lanes and steering banks
    // ------------------------------------------------------------------------
    wire [5:0]        st_cs, st_we;
    wire [6*9-1:0]    st_addr;
    wire [6*32-1:0]   st_rdata;
    wire [5:0]        rs_space;
    wire              rs_take;
    wire [2:0]        rs_count;
    wire              pk_start;
    wire [`DESC_W-1:0] pk_start_desc;
    wire              pk_start_par;
    wire [LANES-1:0]  pk_valid;
    wire [LANES*32-1:0] pk_d;
    wire [LANES*8-1:0] pk_angle;
    wire [LANES-1:0]  pk_par;

    kittery_scan #(.LANES(LANES)) u_scan (
        .clk           (clk),
        .rst_n         (rst_relay_n),
        .scan_en       (scan_en),
        .bs_valid      (bs_valid),
        .bs_desc       (bs_desc),
        .bs_buf        (bs_buf),
        .bs_take       (bs_take),
        .bs_release    (bs_release),
        .bs_row        (bs_row),
        .row_bus0      (row_bus0),
        .row_bus1      (row_bus1),
        .st_cs         (st_cs),
        .st_we         (st_we),
        .st_addr       (st_addr),
        .st_rdata      (st_rdata),
        .st_wr_en      (st_wr_en),
        .st_wr_bank    (st_wr_bank),
        .st_wr_addr    (st_wr_addr),
        .scan_retire   (scan_retire),
        .rs_space      (rs_space),
        .rs_take       (rs_take),
        .rs_count      (rs_count),
        .pk_start      (pk_start),
        .pk_start_desc (pk_start_desc),
        .pk_start_par  (pk_start_par),
        .pk_valid      (pk_valid),
        .pk_d          (pk_d),
        .pk_angle      (pk_angle),
        .pk_par        (pk_par)
    );

    kittery_sram_512x32 u_st_0 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (st_cs[0]),
        .req_we    (st_we[0]),
        .req_addr  (st_addr[8:0]),
        .req_wdata ({8'h00, st_wr_data}),
        .rdata     (st_rdata[31:0])
    );

    kittery_sram_512x32 u_st_1 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (st_cs[1]),
        .req_we    (st_we[1]),
        .req_addr  (st_addr[17:9]),
        .req_wdata ({8'h00, st_wr_data}),
        .rdata     (st_rdata[63:32])
    );

    kittery_sram_512x32 u_st_2 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (st_cs[2]),
        .req_we    (st_we[2]),
        .req_addr  (st_addr[26:18]),
        .req_wdata ({8'h00, st_wr_data}),
        .rdata     (st_rdata[95:64])
    );

    kittery_sram_512x32 u_st_3 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (st_cs[3]),
        .req_we    (st_we[3]),
        .req_addr  (st_addr[35:27]),
        .req_wdata ({8'h00, st_wr_data}),
        .rdata     (st_rdata[127:96])
    );

    kittery_sram_512x32 u_st_4 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (st_cs[4]),
        .req_we    (st_we[4]),
        .req_addr  (st_addr[44:36]),
        .req_wdata ({8'h00, st_wr_data}),
        .rdata     (st_rdata[159:128])
    );

    kittery_sram_512x32 u_st_5 (
        .clk       (clk),
        .rst_n     (rst_relay_n),
        .req_cs    (st_cs[5]),
        .req_we    (st_we[5]),
        .req_addr  (st_addr[53:45]),
        .req_wdata ({8'h00, st_wr_data}),
        .rdata     (st_rdata[191:160])
    );

    // ------------------------------------------------------------------------
    // Peak unit and report port
    // ------------------------------------------------------------------------
    wire              rf_wr_en;
    wire [63:0]       rf_wr_data;
    wire              rf_wr_last;

    kittery_peak #(.LANES(LANES)) u_peak (
        .clk           (clk),
        .rst_n         (rst_relay_n),
        .scan_en       (scan_en),
        .pk_start      (pk_start),
        .pk_start_desc (pk_start_desc),
        .pk_start_par  (pk_start_par),
        .pk_valid      (pk_valid),
        .pk_d          (pk_d),
        .pk_angle      (pk_angle),
        .pk_par        (pk_par),
        .rf_wr_en      (rf_wr_en),
        .rf_wr_data    (rf_wr_data),
        .rf_wr_last    (rf_wr_last)
    );

    kittery_report u_report (
        .clk           (clk),
        .rst_n         (rst_relay_n),
        .scan_en       (scan_en),
        .trk_clk       (trk_clk),
        .trk_rst_n     (rst_trk_n),
        .rf_wr_en      (rf_wr_en),
        .rf_wr_data    (rf_wr_data),
        .rf_wr_last    (rf_wr_last),
        .rs_space      (rs_space),
        .rs_take       (rs_take),
        .rs_count      (rs_count),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

endmodule
