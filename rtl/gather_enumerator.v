// Gather enumerator: view start, pass sequencing, plane records and voxel order.
module gather_enumerator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [19:0] p11,
    input  wire [19:0] p12,
    input  wire [27:0] p14,
    input  wire [19:0] p21,
    input  wire [19:0] p22,
    input  wire [19:0] p23,
    input  wire [27:0] p24,
    input  wire [19:0] p31,
    input  wire [19:0] p32,
    input  wire [19:0] p33,
    input  wire [27:0] p34,
    input  wire [23:0] vol_lo,          // z_lo y_lo x_lo
    input  wire [23:0] vol_hi,          // z_hi y_hi x_hi, inclusive
    input  wire        gather_committed,
    output wire        gather_take,
    input  wire        pipe_empty,
    input  wire [17:0] filled_seq,
    input  wire        band_cut,
    output wire [17:0] view_base,
    output wire [17:0] cur_seq,
    output wire        vox_valid,
    output wire [7:0]  vox_x,
    output wire [7:0]  vox_y,
    output wire [7:0]  vox_z,
    output wire [7:0]  vox_pass,
    output wire [29:0] vox_base_u,
    output wire [29:0] vox_base_v,
    output wire [29:0] vox_base_w,
    input  wire        vox_stall,
    output wire        err_geometry,
    output wire        busy
);

    localparam V_IDLE   = 4'd0;
    localparam V_TAKE   = 4'd1;
    localparam V_INIT   = 4'd2;
    localparam V_START0 = 4'd3;
    localparam V_WAIT0  = 4'd4;
    localparam V_START1 = 4'd5;
    localparam V_WAIT1  = 4'd6;
    localparam V_READY  = 4'd7;
    localparam V_RUN    = 4'd8;
    localparam V_END    = 4'd9;
    localparam V_STOP   = 4'd10;

    // WINDOW
    wire [7:0] x_lo;
    wire [7:0] y_lo;
    wire [7:0] z_lo;
    wire [7:0] x_hi;
    wire [7:0] y_hi;
    wire [7:0] z_hi;
    wire       window_empty;
    wire [7:0] width;
    wire [8:0] lines;
    wire [8:0] z_cap;

    assign x_lo = vol_lo[7:0];
    assign y_lo = vol_lo[15:8];
    assign z_lo = vol_lo[23:16];
    assign x_hi = vol_hi[7:0];
    assign y_hi = vol_hi[15:8];
    assign z_hi = vol_hi[23:16];
    assign window_empty = (x_lo > x_hi) | (y_lo > y_hi) | (z_lo > z_hi);
    assign width = x_hi - x_lo;
    assign lines = window_empty ? 9'd0 : ({1'b0, y_hi} - {1'b0, y_lo} + 9'd1);
    assign z_cap = {1'b0, z_hi} + 9'd1;

    // SEQUENCE STATE
    reg [3:0]  state;
    reg [7:0]  pass;
    reg [17:0] base;
    reg [17:0] seq;
    reg        take;
    reg        in_view;
    reg        geometry;
    reg        cut_taken;       // the band's cut has ended or skipped its view

    wire       engine_busy;
    wire       line_idle;
    wire       column_idle;
    wire signed [17:0] lead;
    wire       rows_in;
    wire       rows_lost;

    // rows r and r + 1 of the pass to start are complete
    assign lead = filled_seq - {base[17:8], pass} - 18'd2;
    assign rows_in = (lead >= 18'sd0);

    // A cut leaves filled_seq in the cut view, so rows that are not in by then
    // never come. The view ends there, or is skipped before rows 0 and 1.
    assign rows_lost = band_cut & ~cut_taken & ~rows_in;

    // PLANE ENGINE
    wire        engine_init;
    wire        engine_start;
    wire        plane_valid;
    wire [31:0] plane_a;
    wire [31:0] plane_b;
    wire [23:0] plane_s;
    wire [40:0] plane_zl;
    wire [23:0] plane_ul;
    wire [23:0] plane_uh;
    wire [8:0]  plane_tll;
    wire [8:0]  plane_tlr;
    wire [8:0]  plane_thl;
    wire [8:0]  plane_thr;

    wire pass_start;
    wire pass_ok;

    assign engine_init = (state == V_INIT);
    assign engine_start = (state == V_START0) | (state == V_START1) | (pass_start & (pass != 8'd254));

    gather_enum_plane u_plane (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .init        (engine_init),
        .start       (engine_start),
        .p21         (p21),
        .p22         (p22),
        .p23         (p23),
        .p24         (p24),
        .p31         (p31),
        .p32         (p32),
        .p33         (p33),
        .p34         (p34),
        .x_lo        (x_lo),
        .x_hi        (x_hi),
        .y_lo        (y_lo),
        .z_lo        (z_lo),
        .z_hi        (z_hi),
        .busy        (engine_busy),
        .plane_valid (plane_valid),
        .plane_a     (plane_a),
        .plane_b     (plane_b),
        .plane_s     (plane_s),
        .plane_zl    (plane_zl),
        .plane_ul    (plane_ul),
        .plane_uh    (plane_uh),
        .plane_tll   (plane_tll),
        .plane_tlr   (plane_tlr),
        .plane_thl   (plane_thl),
        .plane_thr   (plane_thr)
    );

    // NEXT PLANE RECORD
    reg        next_valid;
    reg [31:0] next_a;
    reg [31:0] next_b;
    reg [23:0] next_s;
    reg [40:0] next_zl;
    reg [23:0] next_uh;
    reg [8:0]  next_tll;
    reg [8:0]  next_tlr;
    reg [8:0]  next_thl;
    reg [8:0]  next_thr;

    wire record_load;
    wire record_clk;

    assign pass_start = (state == V_READY) & ~engine_busy & rows_in;
    assign pass_ok = next_valid & plane_valid;
    assign record_load = (state == V_START1) | pass_start;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        next_valid <= plane_valid;
        next_a <= plane_a;
        next_b <= plane_b;
        next_s <= plane_s;
        next_zl <= plane_zl;
        next_uh <= plane_uh;
        next_tll <= plane_tll;
        next_tlr <= plane_tlr;
        next_thl <= plane_thl;
        next_thr <= plane_thr;
    end

    // LINE GENERATOR
    wire [31:0] a0;
    wire        desc_take;
    wire        desc_valid;
    wire [7:0]  desc_xs;
    wire [7:0]  desc_xe;
    wire [7:0]  desc_y;
    wire [40:0] desc_z0;
    wire [40:0] desc_z1;
    wire [29:0] desc_base_u;
    wire [29:0] desc_base_v;
    wire [29:0] desc_base_w;

    gather_enum_line u_line (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (pass_start & pass_ok),
        .load_a0    (next_a),
        .load_b0    (next_b),
        .load_s0    (next_s),
        .load_thl0  (next_thl),
        .load_thr0  (next_thr),
        .load_zl0   ({next_zl[40], next_zl}),
        .load_u0    (next_uh),
        .load_zl1   ({plane_zl[40], plane_zl}),
        .load_u1    (plane_ul),
        .a1         (next_a),
        .b1         (next_b),
        .s1         (next_s),
        .tll1       (next_tll),
        .tlr1       (next_tlr),
        .x_lo       (x_lo),
        .width      (width),
        .y_lo       (y_lo),
        .lines      (lines),
        .p11        (p11),
        .p12        (p12),
        .p14        (p14),
        .p21        (p21),
        .p22        (p22),
        .p24        (p24),
        .p31        (p31),
        .p32        (p32),
        .p34        (p34),
        .a0         (a0),
        .desc_take  (desc_take),
        .desc_valid (desc_valid),
        .desc_xs    (desc_xs),
        .desc_xe    (desc_xe),
        .desc_y     (desc_y),
        .desc_z0    (desc_z0),
        .desc_z1    (desc_z1),
        .desc_base_u (desc_base_u),
        .desc_base_v (desc_base_v),
        .desc_base_w (desc_base_w),
        .idle       (line_idle)
    );

    // COLUMN LOOP
    // The column loop drains a pass while the line generator starts the next one.
    wire [7:0] oldest_pass;

    gather_enum_column u_column (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .desc_valid (desc_valid),
        .desc_xs    (desc_xs),
        .desc_xe    (desc_xe),
        .desc_y     (desc_y),
        .desc_z0    (desc_z0),
        .desc_z1    (desc_z1),
        .desc_pass  (pass),
        .desc_base_u (desc_base_u),
        .desc_base_v (desc_base_v),
        .desc_base_w (desc_base_w),
        .desc_take  (desc_take),
        .a0         (a0),
        .a1         (next_a),
        .z_lo       (z_lo),
        .z_hi       (z_hi),
        .z_cap      (z_cap),
        .p11        (p11),
        .p21        (p21),
        .p31        (p31),
        .vox_stall  (vox_stall),
        .vox_valid  (vox_valid),
        .vox_x      (vox_x),
        .vox_y      (vox_y),
        .vox_z      (vox_z),
        .vox_pass   (vox_pass),
        .vox_base_u (vox_base_u),
        .vox_base_v (vox_base_v),
        .vox_base_w (vox_base_w),
        .oldest_pass (oldest_pass),
        .idle       (column_idle)
    );

    // OLDEST PASS HELD
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq <= 18'd0;
        end else begin
            seq <= {base[17:8], column_idle ? pass : oldest_pass};
        end
    end

    // VIEW AND PASS SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= V_IDLE;
            pass <= 8'd0;
            base <= 18'd0;
            take <= 1'b0;
            in_view <= 1'b0;
            geometry <= 1'b0;
            cut_taken <= 1'b0;
        end else begin
            take <= 1'b0;
            geometry <= 1'b0;
            cut_taken <= band_cut & cut_taken;
            case (state)
                V_IDLE: begin
                    if (gather_committed && pipe_empty && rows_in) begin
                        take <= 1'b1;
                        in_view <= 1'b1;
                        state <= V_TAKE;
                    end else if (rows_lost) begin
                        base <= {base[17:8] + 10'd1, 8'd0};
                        cut_taken <= 1'b1;
                    end
                end
                V_TAKE: begin
                    state <= V_INIT;
                end
                V_INIT: begin
                    state <= V_START0;
                end
                V_START0: begin
                    state <= V_WAIT0;
                end
                V_WAIT0: begin
                    if (!engine_busy) begin
                        state <= V_START1;
                    end
                end
                V_START1: begin
                    state <= V_WAIT1;
                end
                V_WAIT1: begin
                    if (!engine_busy) begin
                        state <= V_READY;
                    end
                end
                V_READY: begin
                    if (pass_start) begin
                        geometry <= ~pass_ok;
                        state <= pass_ok ? V_RUN : V_END;
                    end else if (rows_lost) begin
                        state <= V_STOP;
                    end
                end
                V_RUN: begin
                    if (line_idle) begin
                        state <= V_END;
                    end
                end
                V_END: begin
                    if (pass != 8'd254) begin
                        pass <= pass + 8'd1;
                        state <= V_READY;
                    end else if (column_idle) begin
                        pass <= 8'd0;
                        base <= {base[17:8] + 10'd1, 8'd0};
                        in_view <= 1'b0;
                        state <= V_IDLE;
                    end
                end
                // The engine may still compute the plane after the last pass, and
                // a view start must not load its q while it steps them.
                V_STOP: begin
                    if (column_idle && !engine_busy) begin
                        pass <= 8'd0;
                        base <= {base[17:8] + 10'd1, 8'd0};
                        in_view <= 1'b0;
                        cut_taken <= 1'b1;
                        state <= V_IDLE;
                    end
                end
                default: begin
                    state <= V_IDLE;
                end
            endcase
        end
    end

    assign gather_take = take;
    assign view_base = base;
    assign cur_seq = seq;
    assign err_geometry = geometry;
    assign busy = in_view;

endmodule
