// ============================================================================
// kittery_scan.v : angle scheduler, steering bank requests and lanes
// ============================================================================

`include "kittery_defs.vh"

module kittery_scan #(
    parameter LANES = 3
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               bs_valid,
    input  wire [`DESC_W-1:0] bs_desc,
    input  wire               bs_buf,
    output wire               bs_take,
    output reg  [1:0]         bs_release,
    output reg  [3:0]         bs_row,
    input  wire [127:0]       row_bus0,
    input  wire [127:0]       row_bus1,

    output reg  [5:0]         st_cs,
    output reg  [5:0]         st_we,
    output reg  [6*9-1:0]     st_addr,
    input  wire [6*32-1:0]    st_rdata,
    input  wire               st_wr_en,
    input  wire [2:0]         st_wr_bank,
    input  wire [8:0]         st_wr_addr,

    output reg                scan_retire,
    input  wire [5:0]         rs_space,
    output wire               rs_take,
    output reg  [2:0]         rs_count,

    output wire               pk_start,
    output reg  [`DESC_W-1:0] pk_start_desc,
    output reg                pk_start_par,
    output wire [LANES-1:0]   pk_valid,
    output wire [LANES*32-1:0] pk_d,
    output wire [LANES*8-1:0] pk_angle,
    output wire [LANES-1:0]   pk_par
);

    localparam [8:0] LANE_STEP = LANES[8:0];
    localparam [3:0] LANE_BANK = LANES[3:0];

    // ------------------------------------------------------------------------
    // Detection entry
    // ------------------------------------------------------------------------
    reg        current_valid;
    reg        current_par;
    reg  [7:0] current_angle;
    reg  [2:0] current_bank;
    reg        next_valid;
    reg        next_par;
    reg        took;
    reg        error_taken;
    reg        error_buffer;

    wire [3:0] head_status;
    wire [2:0] head_order;
    wire       head_error;
    wire [2:0] head_count;
    wire [8:0] current_end;
    wire       needed;
    wire       allowed;
    wire       take_normal;
    wire       take_error;

    assign head_status = bs_desc[`DESC_STATUS];
    assign head_order  = bs_desc[`DESC_ORDER];
    assign head_error  = head_status[`STATUS_FRAME] | head_status[`STATUS_GRID] |
                         head_status[`STATUS_SETTINGS];
    assign head_count  = head_error ? 3'd1 : 3'd1 + head_order;

    // A computed detection is taken once the current one runs out at the
    // next deal. Takes are at least a cycle apart, so that bs_valid and
    // rs_space show the previous take.
    assign current_end = {1'b0, current_angle} + LANE_STEP;
    assign needed      = ~next_valid & (~current_valid | current_end[8]);
    assign allowed     = bs_valid & (rs_space >= {3'd0, head_count}) & ~took;
    assign take_normal = allowed & ~head_error & needed;
    assign take_error  = allowed & head_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            took         <= 1'b0;
            rs_count     <= 3'd0;
            pk_start_par <= 1'b0;
            error_taken  <= 1'b0;
            error_buffer <= 1'b0;
        end else begin
            took         <= take_normal | take_error;
            error_taken  <= take_error;
            if (take_normal | take_error) begin
                rs_count     <= head_count;
                pk_start_par <= bs_buf;
                error_buffer <= bs_buf;
            end
        end
    end

    always @(posedge clk) begin
        if (take_normal | take_error) begin
            pk_start_desc <= bs_desc;
        end
    end

    assign bs_take  = took;
    assign rs_take  = took;
    assign pk_start = took;

    // ------------------------------------------------------------------------
    // Deal: pair r*L + l of the stream goes to lane l in round r
    // ------------------------------------------------------------------------
    reg  [3:0]         element;
    reg                round_active;
    reg  [LANES-1:0]   lane_valid;
    reg  [LANES-1:0]   lane_par;
    reg  [LANES*8-1:0] lane_angle;
    reg  [LANES*6-1:0] lane_bank;
    reg  [LANES-1:0]   deal_valid;
    reg  [LANES-1:0]   deal_par;
    reg  [LANES*8-1:0] deal_angle;
    reg  [LANES*6-1:0] deal_bank;
    reg  [8:0]         position;
    reg  [3:0]         bank_sum;
    reg  [2:0]         bank_index;
    reg  [3:0]         next_bank_sum;
    reg  [2:0]         next_bank;
    wire               deal;

    integer l;

    assign deal = ~round_active | (element == 4'd11);

    // Angle t goes past 255 into the next detection at t - 256, and
    // -256 = +2 modulo the six banks
    always @(*) begin
        for (l = 0; l < LANES; l = l + 1) begin
            position = {1'b0, current_angle} + l[8:0];
            bank_sum = {1'b0, current_bank} + l[3:0] + (position[8] ? 4'd2 : 4'd0);
            bank_index = (bank_sum >= 4'd6) ? bank_sum[2:0] - 3'd6 : bank_sum[2:0];
            deal_valid[l] = (current_valid & ~position[8]) | next_valid;
            deal_par[l] = (current_valid & ~position[8]) ? current_par : next_par;
            deal_angle[8 * l +: 8] = position[7:0];
            deal_bank[6 * l +: 6] = 6'd1 << bank_index;
        end
    end

    always @(*) begin
        next_bank_sum = {1'b0, current_bank} + LANE_BANK + (current_end[8] ? 4'd2 : 4'd0);
        next_bank = (next_bank_sum >= 4'd6) ? next_bank_sum[2:0] - 3'd6 : next_bank_sum[2:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_par   <= 1'b0;
            current_angle <= 8'd0;
            current_bank  <= 3'd0;
            next_valid    <= 1'b0;
            next_par      <= 1'b0;
        end else begin
            if (deal) begin
                if (current_valid & ~current_end[8]) begin
                    current_angle <= current_end[7:0];
                    current_bank  <= next_bank;
                end else if (next_valid) begin
                    current_valid <= 1'b1;
                    current_par   <= next_par;
                    current_angle <= current_end[7:0];
                    current_bank  <= next_bank;
                    next_valid    <= 1'b0;
                end else begin
                    current_valid <= 1'b0;
                    current_angle <= 8'd0;
                    current_bank  <= 3'd0;
                end
            end
            if (take_normal) begin
                next_valid <= 1'b1;
                next_par   <= bs_buf;
            end
        end
    end

    // Round counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element      <= 4'd0;
            round_active <= 1'b0;
            lane_valid   <= {LANES{1'b0}};
        end else if (deal) begin
            element      <= 4'd0;
            round_active <= |deal_valid;
            lane_valid   <= deal_valid;
        end else begin
            element <= element + 4'd1;
        end
    end

    // Bank of each lane, (t + m) mod 6, turns once a cycle
    always @(posedge clk) begin
        if (deal) begin
            lane_par   <= deal_par;
            lane_angle <= deal_angle;
            lane_bank  <= deal_bank;
        end else begin
            for (l = 0; l < LANES; l = l + 1) begin
                lane_bank[6 * l +: 6] <= {lane_bank[6 * l +: 5], lane_bank[6 * l + 5]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Steering bank requests
    // ------------------------------------------------------------------------
    // Word (t, m) is in bank (t + m) mod 6 at address 2t + (m >= 6). Lanes on
    // consecutive angles always read distinct banks, so each bank serves at
    // most one lane. Parser writes arrive only while the lanes are drained.
    // Their data goes to the banks directly and must follow the request by a
    // cycle, because the request is registered here.
    reg  [5:0]     read_cs;
    reg  [6*9-1:0] read_addr;
    reg  [5:0]     write_cs;
    wire [LANES-1:0] issue_valid;
    wire             issue_first;
    wire             issue_last;
    wire             upper_half;

    integer bank;

    assign issue_valid = lane_valid & {LANES{round_active}};
    assign issue_first = round_active & (element == 4'd0);
    assign issue_last  = round_active & (element == 4'd11);
    assign upper_half  = (element >= 4'd6);

    always @(*) begin
        for (bank = 0; bank < 6; bank = bank + 1) begin
            read_cs[bank] = 1'b0;
            read_addr[9 * bank +: 9] = 9'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (issue_valid[l] & lane_bank[6 * l + bank]) begin
                    read_cs[bank] = 1'b1;
                    read_addr[9 * bank +: 9] = read_addr[9 * bank +: 9] |
                                               {lane_angle[8 * l +: 8], upper_half};
                end
            end
            write_cs[bank] = st_wr_en & (st_wr_bank == bank[2:0]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_cs <= 6'd0;
            st_we <= 6'd0;
        end else begin
            st_cs <= read_cs | write_cs;
            st_we <= write_cs;
        end
    end

    always @(posedge clk) begin
        for (bank = 0; bank < 6; bank = bank + 1) begin
            st_addr[9 * bank +: 9] <= st_wr_en ? st_wr_addr : read_addr[9 * bank +: 9];
        end
    end

    // ------------------------------------------------------------------------
    // Lane controls, delayed to meet the steering words
    // ------------------------------------------------------------------------
    // A request issued in cycle c reaches the wrapper in c+1, its word returns
    // in c+4 and is captured here for c+5. The basis row of the same element
    // is asked for in c+4 and arrives in c+5. Stage s of each shift register
    // is slice s-1 and holds the controls of cycle c in cycle c+s.
    reg  [5*LANES-1:0]   valid_delay;
    reg  [4:0]           first_delay;
    reg  [4:0]           last_delay;
    reg  [5*LANES-1:0]   par_delay;
    reg  [5*LANES*8-1:0] angle_delay;
    reg  [5*LANES*6-1:0] bank_delay;
    reg  [11:0]          row_delay;
    reg  [143:0]         bank_words;
    wire                 pipeline_busy;
    wire                 pipeline_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= {(5 * LANES){1'b0}};
            first_delay <= 5'd0;
            last_delay  <= 5'd0;
        end else begin
            valid_delay <= {valid_delay[4*LANES-1:0], issue_valid};
            first_delay <= {first_delay[3:0], issue_first};
            last_delay  <= {last_delay[3:0], issue_last};
        end
    end

    assign pipeline_busy = round_active | (|valid_delay[4*LANES-1:0]);

    kittery_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (pipeline_busy),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    always @(posedge pipeline_clk) begin
        par_delay   <= {par_delay[4*LANES-1:0], lane_par};
        angle_delay <= {angle_delay[4*LANES*8-1:0], lane_angle};
        bank_delay  <= {bank_delay[4*LANES*6-1:0], lane_bank};
        row_delay   <= {row_delay[7:0], element};
        bs_row      <= row_delay[11:8];
    end

    // Far end of the bank buses
    always @(posedge pipeline_clk) begin
        for (bank = 0; bank < 6; bank = bank + 1) begin
            bank_words[24 * bank +: 24] <= st_rdata[32 * bank +: 24];
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            kittery_lane u_lane (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .in_valid   (valid_delay[4 * LANES + lane]),
                .in_first   (first_delay[4]),
                .in_last    (last_delay[4]),
                .in_angle   (angle_delay[4 * LANES * 8 + 8 * lane +: 8]),
                .in_par     (par_delay[4 * LANES + lane]),
                .in_bank    (bank_delay[4 * LANES * 6 + 6 * lane +: 6]),
                .bank_words (bank_words),
                .row_bus0   (row_bus0),
                .row_bus1   (row_bus1),
                .pk_valid   (pk_valid[lane]),
                .pk_d       (pk_d[32 * lane +: 32]),
                .pk_angle   (pk_angle[8 * lane +: 8]),
                .pk_par     (pk_par[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Retire and release
    // ------------------------------------------------------------------------
    // An error detection and a finished one can retire in the same cycle, so
    // retire pulses queue in a small count.
    reg        finished;
    reg        finished_par;
    reg  [1:0] retire_pending;
    wire [1:0] retire_total;

    always @(*) begin
        finished     = 1'b0;
        finished_par = 1'b0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (pk_valid[l] && pk_angle[8 * l +: 8] == 8'd255) begin
                finished     = 1'b1;
                finished_par = pk_par[l];
            end
        end
    end

    assign retire_total = retire_pending + {1'b0, error_taken} + {1'b0, finished};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bs_release     <= 2'b00;
            scan_retire    <= 1'b0;
            retire_pending <= 2'd0;
        end else begin
            bs_release[0]  <= (error_taken & ~error_buffer) | (finished & ~finished_par);
            bs_release[1]  <= (error_taken & error_buffer) | (finished & finished_par);
            scan_retire    <= (retire_total != 2'd0);
            retire_pending <= retire_total - {1'b0, (retire_total != 2'd0)};
        end
    end

endmodule
