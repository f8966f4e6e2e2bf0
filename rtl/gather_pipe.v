// Per-voxel gather pipeline from voxel coordinates to request address and contribution.
module gather_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        stall,            // registered, holds every stage
    input  wire [19:0] p13,
    input  wire [19:0] p23,
    input  wire [19:0] p33,
    input  wire [1:0]  view_base_low,    // view base mod 4
    input  wire        vox_valid,
    input  wire [7:0]  vox_x,
    input  wire [7:0]  vox_y,
    input  wire [7:0]  vox_z,
    input  wire [7:0]  vox_pass,
    input  wire [29:0] vox_base_u,       // p_j1*x + p_j2*y + p_j4 of the voxel
    input  wire [29:0] vox_base_v,
    input  wire [29:0] vox_base_w,
    output wire [3:0]  band_ren,
    output wire [8:0]  band_raddr,
    input  wire [31:0] band0_dout,
    input  wire [31:0] band1_dout,
    input  wire [31:0] band2_dout,
    input  wire [31:0] band3_dout,
    output wire        front_valid,      // a voxel at or before the band capture stage
    output wire [7:0]  front_pass,       // pass of the oldest such voxel
    output wire        active,
    output wire        out_valid,
    output wire [23:0] out_addr,
    output wire [19:0] out_cont
);

    localparam STAGES = 15;
    localparam READ   = 8;               // band read issued from this stage
    localparam CATCH  = 10;              // band data taken from the wrappers here

    // STAGE CONTROL
    wire advance = ~stall;

    reg  [STAGES-1:0] valid;
    reg               advance_q;
    wire              on_detector;

    wire [STAGES-1:0] valid_in = {valid[STAGES-2:READ], valid[READ-1] & on_detector, valid[READ-2:0], vox_valid};
    wire [STAGES-1:0] load     = {valid[STAGES-2:0], vox_valid} & {STAGES{advance}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid     <= {STAGES{1'b0}};
            advance_q <= 1'b0;
        end else begin
            if (advance) begin
                valid <= valid_in;
            end
            advance_q <= advance;
        end
    end

    assign active    = |valid;
    assign out_valid = valid[STAGES-1];

    // STAGE CLOCKS
    wire [STAGES-1:0] stage_clk;

    genvar k;
    generate
        for (k = 0; k < STAGES; k = k + 1) begin : g_gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      (load[k]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[k])
            );
        end
    endgenerate

    // CARRIED FIELDS
    wire [23:0] coord_0;
    wire [23:0] coord_3;
    wire [1:0]  sram_read;
    wire [8*(CATCH+1)-1:0] pass;        // pass of stage k at bits 8*k

    gather_pipe_delay #(
        .WIDTH (24),
        .DEPTH (1)
    ) u_coord_0 (
        .stage_clk (stage_clk[0]),
        .data_in   ({vox_z, vox_y, vox_x}),
        .data_out  (coord_0)
    );

    gather_pipe_delay #(
        .WIDTH (24),
        .DEPTH (3)
    ) u_coord_3 (
        .stage_clk (stage_clk[3:1]),
        .data_in   (coord_0),
        .data_out  (coord_3)
    );

    gather_pipe_delay #(
        .WIDTH (24),
        .DEPTH (STAGES - 4)
    ) u_coord_out (
        .stage_clk (stage_clk[STAGES-1:4]),
        .data_in   (coord_3),
        .data_out  (out_addr)
    );

    gather_pipe_delay #(
        .WIDTH (2),
        .DEPTH (READ + 1)
    ) u_sram_read (
        .stage_clk (stage_clk[READ:0]),
        .data_in   (view_base_low + vox_pass[1:0]),
        .data_out  (sram_read)
    );

    generate
        for (k = 0; k <= CATCH; k = k + 1) begin : g_pass
            if (k == 0) begin : g_first
                gather_pipe_delay #(
                    .WIDTH (8),
                    .DEPTH (1)
                ) u_pass (
                    .stage_clk (stage_clk[k]),
                    .data_in   (vox_pass),
                    .data_out  (pass[7:0])
                );
            end else begin : g_next
                gather_pipe_delay #(
                    .WIDTH (8),
                    .DEPTH (1)
                ) u_pass (
                    .stage_clk (stage_clk[k]),
                    .data_in   (pass[8*(k-1) +: 8]),
                    .data_out  (pass[8*k +: 8])
                );
            end
        end
    endgenerate

    // COORDINATES
    // U, V and W are summed as the voxel enters, so that only the fields
    // that later stages read travel on. The sums are limited in stage 1,
    // where U saturates to 27 bits and V is clamped to [0, 2^25). Beyond
    // those limits u is off the detector and fv is clamped to 0 or 255 for
    // every W in [1, 2), so the result is unchanged.
    reg signed [30:0] col_sum_0;
    reg signed [30:0] row_sum_0;
    reg signed [30:0] depth_0;

    always @(posedge stage_clk[0]) begin
        col_sum_0 <= $signed(vox_base_u) + $signed(p13) * $signed({1'b0, vox_z});
        row_sum_0 <= $signed(vox_base_v) + $signed(p23) * $signed({1'b0, vox_z});
        depth_0   <= $signed(vox_base_w) + $signed(p33) * $signed({1'b0, vox_z});
    end

    wire col_fits = (col_sum_0[30:26] == 5'h00) | (col_sum_0[30:26] == 5'h1f);
    wire row_fits = (row_sum_0[30:25] == 6'h00);

    reg [26:0] col_1;
    reg [24:0] row_1;
    reg        on_range_1;
    reg [15:0] fraction_1;

    always @(posedge stage_clk[1]) begin
        col_1      <= col_fits ? col_sum_0[26:0] : {col_sum_0[30], {26{~col_sum_0[30]}}};
        row_1      <= row_fits ? row_sum_0[24:0] : {25{~row_sum_0[30]}};
        on_range_1 <= (depth_0[30:16] == 15'd1);
        fraction_1 <= depth_0[15:0];
    end

    // DEPTH
    reg        on_range_2;
    reg [15:0] fraction_2;

    always @(posedge stage_clk[2]) begin
        on_range_2 <= on_range_1;
        fraction_2 <= fraction_1;
    end

    // RECIPROCAL
    wire [14:0] recip_5;                 // rW - 2^15
    wire [14:0] recip_copy_5;

    gather_recip u_recip (
        .seed_clk   (stage_clk[3]),
        .step_clk   (stage_clk[4]),
        .result_clk (stage_clk[5]),
        .fraction   (fraction_2),
        .recip      (recip_5),
        .recip_copy (recip_copy_5)
    );

    reg on_range_3;
    reg on_range_4;
    reg on_range_5;

    always @(posedge stage_clk[3]) begin
        on_range_3 <= on_range_2;
    end

    always @(posedge stage_clk[4]) begin
        on_range_4 <= on_range_3;
    end

    always @(posedge stage_clk[5]) begin
        on_range_5 <= on_range_4;
    end

    // DETECTOR COORDINATES U AND V
    wire [51:0] detector_4;

    gather_pipe_delay #(
        .WIDTH (52),
        .DEPTH (3)
    ) u_detector_4 (
        .stage_clk (stage_clk[4:2]),
        .data_in   ({row_1, col_1}),
        .data_out  (detector_4)
    );

    reg [26:0] col_5;
    reg [24:0] row_5;

    always @(posedge stage_clk[5]) begin
        col_5 <= detector_4[26:0];
        row_5 <= detector_4[51:27];
    end

    // RECIPROCAL PRODUCTS
    // U*rW and V*rW are registered as products with the low and high bytes
    // of rW and summed in the next stage. V takes the copy of rW.
    wire [7:0] recip_high = {1'b1, recip_5[14:8]};
    wire [7:0] recip_low  = recip_5[7:0];
    wire [7:0] copy_high  = {1'b1, recip_copy_5[14:8]};
    wire [7:0] copy_low   = recip_copy_5[7:0];

    reg signed [34:0] col_high_6;
    reg signed [34:0] col_low_6;
    reg        [32:0] row_high_6;
    reg        [32:0] row_low_6;
    reg               on_range_6;
    reg        [14:0] recip_6;

    always @(posedge stage_clk[6]) begin
        col_high_6 <= $signed(col_5) * $signed({1'b0, recip_high});
        col_low_6  <= $signed(col_5) * $signed({1'b0, recip_low});
        row_high_6 <= row_5 * copy_high;
        row_low_6  <= row_5 * copy_low;
        on_range_6 <= on_range_5;
        recip_6    <= recip_5;
    end

    // DETECTOR COORDINATES
    // u = rnd(U*rW, 24) and t = v - 256*r each come from one sum with the
    // rounding constant, and fv is clamped from t at once because it is the
    // only reader of v. The high product is negative exactly when U is,
    // because the high byte of rW is at least 128. The low product takes
    // its own sign bit, because it is zero, not negative, for a negative U
    // when the low byte of rW is zero.
    wire [7:0] pass_6       = pass[8*6 +: 8];
    wire       col_negative = col_high_6[34];

    wire [43:0] u_round = {20'd0, ~col_negative, {23{col_negative}}};
    wire [43:0] t_round = {20'd0, 24'h800000} - {4'd0, pass_6, 32'd0};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [43:0] u_sum = {col_high_6[34], col_high_6, 8'd0} + {{9{col_low_6[34]}}, col_low_6} + u_round;
    wire [43:0] t_sum = {3'd0, row_high_6, 8'd0} + {11'd0, row_low_6} + t_round;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [7:0] frac_v = t_sum[43] ? 8'd0 : (|t_sum[42:32]) ? 8'd255 : t_sum[31:24];

    reg [8:0]  column_7;
    reg [7:0]  frac_u_7;
    reg [7:0]  frac_v_7;
    reg        on_detector_7;
    reg [14:0] recip_7;

    always @(posedge stage_clk[7]) begin
        column_7      <= u_sum[40:32];
        frac_u_7      <= u_sum[31:24];
        frac_v_7      <= frac_v;
        on_detector_7 <= on_range_6 & (u_sum[43:41] == 3'd0);
        recip_7       <= recip_6;
    end

    assign on_detector = on_detector_7;

    reg [8:0]  column_8;
    reg [7:0]  frac_u_8;
    reg [7:0]  frac_v_8;
    reg [14:0] recip_8;

    always @(posedge stage_clk[8]) begin
        column_8 <= column_7;
        frac_u_8 <= frac_u_7;
        frac_v_8 <= frac_v_7;
        recip_8  <= recip_7;
    end

    // BAND READ
    wire [1:0] read_sram = sram_read;
    wire [1:0] read_next = read_sram + 2'd1;
    wire       read_go   = valid[READ] & advance;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_read
            assign band_ren[b] = read_go & ((read_sram == b) | (read_next == b));
        end
    endgenerate

    assign band_raddr = column_8;

    // WEIGHT
    // w2 = rnd(rW*rW, 16) is formed here, where the voxel waits for its band
    // data, and travels on in place of rW.
    wire [15:0] recip_full = {1'b1, recip_8};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] square     = recip_full * recip_full + 32'd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [7:0]  frac_u_9;
    reg [7:0]  frac_v_9;
    reg [15:0] weight_9;
    reg [1:0]  sram_9;

    always @(posedge stage_clk[9]) begin
        frac_u_9 <= frac_u_8;
        frac_v_9 <= frac_v_8;
        weight_9 <= square[31:16];
        sram_9   <= sram_read;
    end

    // BAND CAPTURE
    // The wrapper registers reload from the macros every cycle and a later read
    // can replace the data while the voxel waits here. The data is therefore
    // taken straight from the wrappers in the first cycle after an advance and
    // from a hold register in later cycles. The choice between the four
    // wrappers and the hold register is made by one-hot selects that are
    // registered every cycle from the advance, each select kept once for each
    // half of each word to limit its load.
    reg [7:0]  frac_u_10;
    reg [7:0]  frac_v_10;
    reg [15:0] weight_10;

    always @(posedge stage_clk[10]) begin
        frac_u_10 <= frac_u_9;
        frac_v_10 <= frac_v_9;
        weight_10 <= weight_9;
    end

    reg [7:0] row_select;                // two copies of {band3 .. band0}
    reg [7:0] next_select;
    reg [3:0] hold_select;               // row low, row high, next low, next high

    always @(posedge clk) begin
        row_select  <= advance ? {2{4'b0001 << sram_9}} : 8'd0;
        next_select <= advance ? {2{4'b0001 << (sram_9 + 2'd1)}} : 8'd0;
        hold_select <= {4{~advance}};
    end

    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (advance_q & valid[CATCH]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    reg [31:0] row_hold;
    reg [31:0] next_hold;
    reg [31:0] row_word;
    reg [31:0] next_row_word;

    always @(posedge hold_clk) begin
        row_hold  <= row_word;
        next_hold <= next_row_word;
    end

    integer half;

    always @(*) begin
        for (half = 0; half < 2; half = half + 1) begin
            row_word[16*half +: 16]      = ({16{row_select[4*half]}} & band0_dout[16*half +: 16])
                                         | ({16{row_select[4*half+1]}} & band1_dout[16*half +: 16])
                                         | ({16{row_select[4*half+2]}} & band2_dout[16*half +: 16])
                                         | ({16{row_select[4*half+3]}} & band3_dout[16*half +: 16])
                                         | ({16{hold_select[half]}} & row_hold[16*half +: 16]);
            next_row_word[16*half +: 16] = ({16{next_select[4*half]}} & band0_dout[16*half +: 16])
                                         | ({16{next_select[4*half+1]}} & band1_dout[16*half +: 16])
                                         | ({16{next_select[4*half+2]}} & band2_dout[16*half +: 16])
                                         | ({16{next_select[4*half+3]}} & band3_dout[16*half +: 16])
                                         | ({16{hold_select[2+half]}} & next_hold[16*half +: 16]);
        end
    end

    // INTERPOLATION AND WEIGHT
    gather_interp u_interp (
        .stage_clk     (stage_clk[STAGES-1:CATCH+1]),
        .row_word      (row_word),
        .next_row_word (next_row_word),
        .frac_u        (frac_u_10),
        .frac_v        (frac_v_10),
        .weight        (weight_10),
        .contribution  (out_cont)
    );

    // OLDEST VOXEL BEFORE CAPTURE
    reg       oldest_valid;
    reg [7:0] oldest_pass;

    integer s;

    always @(*) begin
        oldest_valid = 1'b0;
        oldest_pass  = 8'd0;
        for (s = 0; s <= CATCH; s = s + 1) begin
            if (valid[s]) begin
                oldest_valid = 1'b1;
                oldest_pass  = pass[8*s +: 8];
            end
        end
    end

    assign front_valid = oldest_valid;
    assign front_pass  = oldest_pass;

endmodule
