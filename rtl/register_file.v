// Register file: control, shadow and active configuration sets, status and sticky errors.
module register_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,
    output wire        reg_refused,

    output reg         run,
    output reg  [4:0]  gain,
    output reg         kwr_valid,
    output reg  [8:0]  kwr_addr,
    output reg  [15:0] kwr_data,

    input  wire        intake_busy,
    input  wire        row_full,
    input  wire        filter_busy,
    input  wire        gather_busy,

    output reg         row_committed,
    input  wire        row_take,
    output reg  [15:0] threshold,
    output reg  [15:0] mu,
    output reg  [14:0] distance,
    output reg  [12:0] u0,
    output reg  [11:0] v0,

    output reg         gather_committed,
    input  wire        gather_take,
    output reg  [19:0] p11,
    output reg  [19:0] p12,
    output reg  [19:0] p13,
    output reg  [27:0] p14,
    output reg  [19:0] p21,
    output reg  [19:0] p22,
    output reg  [19:0] p23,
    output reg  [27:0] p24,
    output reg  [19:0] p31,
    output reg  [19:0] p32,
    output reg  [19:0] p33,
    output reg  [27:0] p34,
    output reg  [23:0] vol_lo,
    output reg  [23:0] vol_hi,

    input  wire        err_det_frame,
    input  wire        err_view,
    input  wire        err_band_frame,
    input  wire        err_geometry,
    input  wire        err_vox_unexpected,

    input  wire        filter_saturated,
    input  wire        voxel_saturated
);

    localparam ADDR_CTRL          = 16'h0000;
    localparam ADDR_CONFIG        = 16'h0001;
    localparam ADDR_STATUS        = 16'h0002;
    localparam ADDR_ERROR         = 16'h0003;
    localparam ADDR_FILTER_SAT    = 16'h0004;
    localparam ADDR_VOXEL_SAT     = 16'h0005;
    localparam ADDR_ROW_COMMIT    = 16'h0010;
    localparam ADDR_THRESHOLD     = 16'h0011;
    localparam ADDR_MU            = 16'h0012;
    localparam ADDR_DIST          = 16'h0013;
    localparam ADDR_U0            = 16'h0014;
    localparam ADDR_V0            = 16'h0015;
    localparam ADDR_GATHER_COMMIT = 16'h0020;
    localparam ADDR_P11           = 16'h0021;
    localparam ADDR_P12           = 16'h0022;
    localparam ADDR_P13           = 16'h0023;
    localparam ADDR_P14           = 16'h0024;
    localparam ADDR_P21           = 16'h0025;
    localparam ADDR_P22           = 16'h0026;
    localparam ADDR_P23           = 16'h0027;
    localparam ADDR_P24           = 16'h0028;
    localparam ADDR_P31           = 16'h0029;
    localparam ADDR_P32           = 16'h002A;
    localparam ADDR_P33           = 16'h002B;
    localparam ADDR_P34           = 16'h002C;
    localparam ADDR_VOL_LO        = 16'h002D;
    localparam ADDR_VOL_HI        = 16'h002E;

    localparam VOL_WHOLE = 24'hFFFFFF;

    // REQUEST
    reg req_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            req_taken <= 1'b0;
        else
            req_taken <= reg_req;
    end

    assign reg_ack = req_taken;

    // DECODE
    wire hit_ctrl;
    wire hit_config;
    wire hit_error;
    wire hit_row_commit;
    wire hit_row_set;
    wire hit_gather_commit;
    wire hit_gather_set;
    wire hit_kernel;

    assign hit_ctrl          = reg_addr == ADDR_CTRL;
    assign hit_config        = reg_addr == ADDR_CONFIG;
    assign hit_error         = reg_addr == ADDR_ERROR;
    assign hit_row_commit    = reg_addr == ADDR_ROW_COMMIT;
    assign hit_row_set       = (reg_addr >= ADDR_THRESHOLD) & (reg_addr <= ADDR_V0);
    assign hit_gather_commit = reg_addr == ADDR_GATHER_COMMIT;
    assign hit_gather_set    = (reg_addr >= ADDR_P11) & (reg_addr <= ADDR_VOL_HI);
    assign hit_kernel        = reg_addr[15:9] == 7'b0001000;

    // REFUSAL
    wire stopped;
    wire refuse_busy;
    wire refuse_set;
    wire write_cycle;
    wire accept;

    assign stopped     = ~run & ~intake_busy & ~row_full & ~filter_busy;
    assign refuse_busy = (hit_config | hit_kernel) & ~stopped;
    assign refuse_set  = ((hit_row_commit | hit_row_set) & row_committed) |
                         ((hit_gather_commit | hit_gather_set) & gather_committed);
    assign reg_refused = reg_write & (refuse_busy | refuse_set);
    assign write_cycle = req_taken & reg_write;
    assign accept      = write_cycle & ~refuse_busy & ~refuse_set;

    // CONTROL
    reg [6:0] error;

    wire [6:0] error_set;
    wire [6:0] error_clear;

    assign error_set = {err_view,
                        err_vox_unexpected,
                        err_band_frame,
                        err_det_frame,
                        err_geometry,
                        write_cycle & refuse_set,
                        write_cycle & refuse_busy};

    assign error_clear = (accept & hit_error) ? reg_wdata[6:0] : 7'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run              <= 1'b0;
            gain             <= 5'd0;
            error            <= 7'd0;
            row_committed    <= 1'b0;
            gather_committed <= 1'b0;
        end else begin
            if (accept & hit_ctrl)
                run <= reg_wdata[0];

            if (accept & hit_config)
                gain <= reg_wdata[4:0];

            error <= error_set | (error & ~error_clear);

            if (accept & hit_row_commit & reg_wdata[0])
                row_committed <= 1'b1;
            else if (row_take)
                row_committed <= 1'b0;

            if (accept & hit_gather_commit & reg_wdata[0])
                gather_committed <= 1'b1;
            else if (gather_take)
                gather_committed <= 1'b0;
        end
    end

    // SATURATION COUNTS
    // A read clears a count as a write does, and either keeps an event of its
    // own cycle (ECO 2). The counts have no clock gate, which leaves the clock
    // tree as it was.
    reg [15:0] filter_saturated_count;
    reg [15:0] voxel_saturated_count;

    wire clear_filter_saturated;
    wire clear_voxel_saturated;

    assign clear_filter_saturated = req_taken & (reg_addr == ADDR_FILTER_SAT);
    assign clear_voxel_saturated  = req_taken & (reg_addr == ADDR_VOXEL_SAT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_saturated_count <= 16'd0;
        end else if (clear_filter_saturated) begin
            filter_saturated_count <= {15'd0, filter_saturated};
        end else if (filter_saturated & ~(&filter_saturated_count)) begin
            filter_saturated_count <= filter_saturated_count + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            voxel_saturated_count <= 16'd0;
        end else if (clear_voxel_saturated) begin
            voxel_saturated_count <= {15'd0, voxel_saturated};
        end else if (voxel_saturated & ~(&voxel_saturated_count)) begin
            voxel_saturated_count <= voxel_saturated_count + 16'd1;
        end
    end

    // KERNEL WRITES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            kwr_valid <= 1'b0;
        else
            kwr_valid <= accept & hit_kernel;
    end

    always @(posedge clk) begin
        if (accept & hit_kernel) begin
            kwr_addr <= reg_addr[8:0];
            kwr_data <= reg_wdata[15:0];
        end
    end

    // SET BANK RESET
    // The set bank gates are held open while rst_n is low, so every bank takes
    // its reset on a clock edge even if rst_n has been low since power-up and
    // never fell. The edge that releases rst_n still passes the gates, and
    // reset_done keeps the shadow registers from loading a stale request there.
    reg reset_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_done <= 1'b0;
        else
            reset_done <= 1'b1;
    end

    // ROW SET
    // The four set banks load only on edges that their clock gates let
    // through.
    reg [15:0] threshold_shadow;
    reg [15:0] mu_shadow;
    reg [14:0] dist_shadow;
    reg [12:0] u0_shadow;
    reg [11:0] v0_shadow;

    wire row_write;
    wire row_copy;
    wire row_shadow_clk;
    wire row_active_clk;

    assign row_write = write_cycle & hit_row_set & ~row_committed;
    assign row_copy  = row_take & row_committed;

    clock_gate u_row_shadow_gate (
        .clk         (clk),
        .enable      (row_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_shadow_clk)
    );

    clock_gate u_row_active_gate (
        .clk         (clk),
        .enable      (row_copy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_active_clk)
    );

    always @(posedge row_shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_shadow <= 16'd0;
            mu_shadow        <= 16'd0;
            dist_shadow      <= 15'd0;
            u0_shadow        <= 13'd0;
            v0_shadow        <= 12'd0;
        end else begin
            if (reset_done & (reg_addr == ADDR_THRESHOLD))
                threshold_shadow <= reg_wdata[15:0];
            if (reset_done & (reg_addr == ADDR_MU))
                mu_shadow <= reg_wdata[15:0];
            if (reset_done & (reg_addr == ADDR_DIST))
                dist_shadow <= reg_wdata[14:0];
            if (reset_done & (reg_addr == ADDR_U0))
                u0_shadow <= reg_wdata[12:0];
            if (reset_done & (reg_addr == ADDR_V0))
                v0_shadow <= reg_wdata[11:0];
        end
    end

    always @(posedge row_active_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 16'd0;
            mu        <= 16'd0;
            distance <= 15'd0;
            u0        <= 13'd0;
            v0        <= 12'd0;
        end else begin
            threshold <= threshold_shadow;
            mu        <= mu_shadow;
            distance <= dist_shadow;
            u0        <= u0_shadow;
            v0        <= v0_shadow;
        end
    end

    // GATHER SET
    reg [19:0] p11_shadow;
    reg [19:0] p12_shadow;
    reg [19:0] p13_shadow;
    reg [27:0] p14_shadow;
    reg [19:0] p21_shadow;
    reg [19:0] p22_shadow;
    reg [19:0] p23_shadow;
    reg [27:0] p24_shadow;
    reg [19:0] p31_shadow;
    reg [19:0] p32_shadow;
    reg [19:0] p33_shadow;
    reg [27:0] p34_shadow;
    reg [23:0] vol_lo_shadow;
    reg [23:0] vol_hi_shadow;

    wire gather_write;
    wire gather_copy;
    wire gather_shadow_clk;
    wire gather_active_clk;

    assign gather_write = write_cycle & hit_gather_set & ~gather_committed;
    assign gather_copy  = gather_take & gather_committed;

    clock_gate u_gather_shadow_gate (
        .clk         (clk),
        .enable      (gather_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gather_shadow_clk)
    );

    clock_gate u_gather_active_gate (
        .clk         (clk),
        .enable      (gather_copy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gather_active_clk)
    );

    always @(posedge gather_shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            p11_shadow    <= 20'd0;
            p12_shadow    <= 20'd0;
            p13_shadow    <= 20'd0;
            p14_shadow    <= 28'd0;
            p21_shadow    <= 20'd0;
            p22_shadow    <= 20'd0;
            p23_shadow    <= 20'd0;
            p24_shadow    <= 28'd0;
            p31_shadow    <= 20'd0;
            p32_shadow    <= 20'd0;
            p33_shadow    <= 20'd0;
            p34_shadow    <= 28'd0;
            vol_lo_shadow <= 24'd0;
            vol_hi_shadow <= VOL_WHOLE;
        end else begin
            if (reset_done & (reg_addr == ADDR_P11))
                p11_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P12))
                p12_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P13))
                p13_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P14))
                p14_shadow <= reg_wdata[27:0];
            if (reset_done & (reg_addr == ADDR_P21))
                p21_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P22))
                p22_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P23))
                p23_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P24))
                p24_shadow <= reg_wdata[27:0];
            if (reset_done & (reg_addr == ADDR_P31))
                p31_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P32))
                p32_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P33))
                p33_shadow <= reg_wdata[19:0];
            if (reset_done & (reg_addr == ADDR_P34))
                p34_shadow <= reg_wdata[27:0];
            if (reset_done & (reg_addr == ADDR_VOL_LO))
                vol_lo_shadow <= reg_wdata[23:0];
            if (reset_done & (reg_addr == ADDR_VOL_HI))
                vol_hi_shadow <= reg_wdata[23:0];
        end
    end

    always @(posedge gather_active_clk or negedge rst_n) begin
        if (!rst_n) begin
            p11    <= 20'd0;
            p12    <= 20'd0;
            p13    <= 20'd0;
            p14    <= 28'd0;
            p21    <= 20'd0;
            p22    <= 20'd0;
            p23    <= 20'd0;
            p24    <= 28'd0;
            p31    <= 20'd0;
            p32    <= 20'd0;
            p33    <= 20'd0;
            p34    <= 28'd0;
            vol_lo <= 24'd0;
            vol_hi <= VOL_WHOLE;
        end else begin
            p11    <= p11_shadow;
            p12    <= p12_shadow;
            p13    <= p13_shadow;
            p14    <= p14_shadow;
            p21    <= p21_shadow;
            p22    <= p22_shadow;
            p23    <= p23_shadow;
            p24    <= p24_shadow;
            p31    <= p31_shadow;
            p32    <= p32_shadow;
            p33    <= p33_shadow;
            p34    <= p34_shadow;
            vol_lo <= vol_lo_shadow;
            vol_hi <= vol_hi_shadow;
        end
    end

    // READ
    wire [5:0] status;

    assign status = {gather_busy,
                     filter_busy,
                     intake_busy,
                     gather_committed,
                     row_committed,
                     stopped};

    always @(*) begin
        case (reg_addr)
            ADDR_CTRL:          reg_rdata = {31'd0, run};
            ADDR_CONFIG:        reg_rdata = {27'd0, gain};
            ADDR_STATUS:        reg_rdata = {26'd0, status};
            ADDR_ERROR:         reg_rdata = {25'd0, error};
            ADDR_FILTER_SAT:    reg_rdata = {16'd0, filter_saturated_count};
            ADDR_VOXEL_SAT:     reg_rdata = {16'd0, voxel_saturated_count};
            ADDR_ROW_COMMIT:    reg_rdata = {31'd0, row_committed};
            ADDR_THRESHOLD:     reg_rdata = {16'd0, threshold_shadow};
            ADDR_MU:            reg_rdata = {16'd0, mu_shadow};
            ADDR_DIST:          reg_rdata = {17'd0, dist_shadow};
            ADDR_U0:            reg_rdata = {19'd0, u0_shadow};
            ADDR_V0:            reg_rdata = {20'd0, v0_shadow};
            ADDR_GATHER_COMMIT: reg_rdata = {31'd0, gather_committed};
            ADDR_P11:           reg_rdata = {{12{p11_shadow[19]}}, p11_shadow};
            ADDR_P12:           reg_rdata = {{12{p12_shadow[19]}}, p12_shadow};
            ADDR_P13:           reg_rdata = {{12{p13_shadow[19]}}, p13_shadow};
            ADDR_P14:           reg_rdata = {{4{p14_shadow[27]}}, p14_shadow};
            ADDR_P21:           reg_rdata = {{12{p21_shadow[19]}}, p21_shadow};
            ADDR_P22:           reg_rdata = {{12{p22_shadow[19]}}, p22_shadow};
            ADDR_P23:           reg_rdata = {{12{p23_shadow[19]}}, p23_shadow};
            ADDR_P24:           reg_rdata = {{4{p24_shadow[27]}}, p24_shadow};
            ADDR_P31:           reg_rdata = {{12{p31_shadow[19]}}, p31_shadow};
            ADDR_P32:           reg_rdata = {{12{p32_shadow[19]}}, p32_shadow};
            ADDR_P33:           reg_rdata = {{12{p33_shadow[19]}}, p33_shadow};
            ADDR_P34:           reg_rdata = {{4{p34_shadow[27]}}, p34_shadow};
            ADDR_VOL_LO:        reg_rdata = {8'd0, vol_lo_shadow};
            ADDR_VOL_HI:        reg_rdata = {8'd0, vol_hi_shadow};
            default:            reg_rdata = 32'd0;
        endcase
    end

endmodule
