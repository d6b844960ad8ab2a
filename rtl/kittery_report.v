// ============================================================================
// kittery_report.v : report FIFO into trk_clk and stream master
// ============================================================================

module kittery_report (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        trk_clk,
    input  wire        trk_rst_n,

    input  wire        rf_wr_en,
    input  wire [63:0] rf_wr_data,
    input  wire        rf_wr_last,

    output wire [5:0]  rs_space,
    input  wire        rs_take,
    input  wire [2:0]  rs_count,

    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tlast,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready
);

    localparam DEPTH = 16;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    reg  [4:0]          write_address;
    reg  [4:0]          write_gray;
    wire [DEPTH*65-1:0] entries;

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : row
            wire       row_clk;
            reg [64:0] beat;

            kittery_clock_gate u_gate (
                .clk         (clk),
                .enable      (rf_wr_en && write_address[3:0] == g),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                beat <= {rf_wr_last, rf_wr_data};
            end

            assign entries[g*65 +: 65] = beat;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------
    wire [4:0] write_next = write_address + 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 5'd0;
            write_gray    <= 5'd0;
        end else if (rf_wr_en) begin
            write_address <= write_next;
            write_gray    <= write_next ^ (write_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Read pointer into the core clock
    // ------------------------------------------------------------------------
    reg  [4:0] read_gray;
    wire [4:0] read_gray_core;
    reg  [4:0] read_address_core;

    kittery_sync #(.WIDTH(5)) u_sync_read_pointer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_gray),
        .q     (read_gray_core)
    );

    wire [4:0] read_binary_core;

    assign read_binary_core[4] = read_gray_core[4];
    assign read_binary_core[3] = read_binary_core[4] ^ read_gray_core[3];
    assign read_binary_core[2] = read_binary_core[3] ^ read_gray_core[2];
    assign read_binary_core[1] = read_binary_core[2] ^ read_gray_core[1];
    assign read_binary_core[0] = read_binary_core[1] ^ read_gray_core[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address_core <= 5'd0;
        end else begin
            read_address_core <= read_binary_core;
        end
    end

    // ------------------------------------------------------------------------
    // Space reservation
    // ------------------------------------------------------------------------
    // A report may be shorter than its reservation (fewer peaks than K), so
    // the unused part is returned with the report's last beat. The count
    // queue holds each reserved report's size in order.
    reg [4:0] reserved;
    reg [2:0] report_count [0:DEPTH-1];
    reg [4:0] count_head;
    reg [4:0] count_tail;
    reg [2:0] report_written;

    wire [4:0] used       = write_address - read_address_core;
    wire [2:0] head_count = report_count[count_head[3:0]];
    wire [4:0] taken      = rs_take ? {2'd0, rs_count} : 5'd0;
    wire [2:0] returned   = rf_wr_last ? head_count - report_written : 3'd1;
    wire [4:0] consumed   = rf_wr_en ? {2'd0, returned} : 5'd0;
    wire [5:0] space      = DEPTH - {1'b0, used} - {1'b0, reserved};

    assign rs_space = space;

    always @(posedge clk) begin
        if (rs_take) begin
            report_count[count_tail[3:0]] <= rs_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved       <= 5'd0;
            count_head     <= 5'd0;
            count_tail     <= 5'd0;
            report_written <= 3'd0;
        end else begin
            reserved <= reserved + taken - consumed;
            if (rs_take) begin
                count_tail <= count_tail + 5'd1;
            end
            if (rf_wr_en && rf_wr_last) begin
                count_head     <= count_head + 5'd1;
                report_written <= 3'd0;
            end else if (rf_wr_en) begin
                report_written <= report_written + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write pointer into the tracker clock
    // ------------------------------------------------------------------------
    wire [4:0] write_gray_track;

    kittery_sync #(.WIDTH(5)) u_sync_write_pointer (
        .clk   (trk_clk),
        .rst_n (trk_rst_n),
        .d     (write_gray),
        .q     (write_gray_track)
    );

    // ------------------------------------------------------------------------
    // Stream master
    // ------------------------------------------------------------------------
    reg  [4:0] read_address;

    wire [4:0] read_next = read_address + 5'd1;
    wire       available = read_gray != write_gray_track;
    wire       load      = available && (!m_axis_tvalid || m_axis_tready);

    always @(posedge trk_clk or negedge trk_rst_n) begin
        if (!trk_rst_n) begin
            read_address  <= 5'd0;
            read_gray     <= 5'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
        end else if (load) begin
            read_address  <= read_next;
            read_gray     <= read_next ^ (read_next >> 1);
            m_axis_tvalid <= 1'b1;
            m_axis_tlast  <= entries[read_address[3:0]*65 + 64];
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    // Entries are read only after their write pointer has passed the
    // synchronizer, so they are stable here
    always @(posedge trk_clk) begin
        if (load) begin
            m_axis_tdata <= entries[read_address[3:0]*65 +: 64];
        end
    end

endmodule
