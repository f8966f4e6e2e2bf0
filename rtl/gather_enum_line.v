// Per-line x clip and line start heights for the column loop.
module gather_enum_line (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load,
    input  wire [31:0] load_a0,
    input  wire [31:0] load_b0,
    input  wire [23:0] load_s0,
    input  wire [8:0]  load_thl0,
    input  wire [8:0]  load_thr0,
    input  wire [41:0] load_zl0,
    input  wire [23:0] load_u0,
    input  wire [41:0] load_zl1,
    input  wire [23:0] load_u1,
    input  wire [31:0] a1,
    input  wire [31:0] b1,
    input  wire [23:0] s1,
    input  wire [8:0]  tll1,
    input  wire [8:0]  tlr1,
    input  wire [7:0]  x_lo,
    input  wire [7:0]  width,
    input  wire [7:0]  y_lo,
    input  wire [8:0]  lines,
    input  wire [19:0] p11,
    input  wire [19:0] p12,
    input  wire [27:0] p14,
    input  wire [19:0] p21,
    input  wire [19:0] p22,
    input  wire [27:0] p24,
    input  wire [19:0] p31,
    input  wire [19:0] p32,
    input  wire [27:0] p34,
    output wire [31:0] a0,
    input  wire        desc_take,
    output reg         desc_valid,
    output reg  [7:0]  desc_xs,
    output reg  [7:0]  desc_xe,
    output reg  [7:0]  desc_y,
    output reg  [40:0] desc_z0,
    output reg  [40:0] desc_z1,
    output wire [29:0] desc_base_u,
    output wire [29:0] desc_base_v,
    output wire [29:0] desc_base_w,
    output wire        idle
);

    // PASS CONSTANTS OF PLANE R
    reg [31:0] pa0;
    reg [31:0] pb0;
    reg [23:0] ps0;
    reg [8:0]  pthl0;
    reg [8:0]  pthr0;

    wire gclk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    always @(posedge gclk) begin
        pa0 <= load_a0;
        pb0 <= load_b0;
        ps0 <= load_s0;
        pthl0 <= load_thl0;
        pthr0 <= load_thr0;
    end

    assign a0 = pa0;

    // PIPELINE ADVANCE
    // Lines move every second cycle at most, in the second phase of the multiplier.
    reg  phase;
    wire adv;
    wire move;

    assign adv = ~desc_valid | desc_take;
    assign move = adv & phase;

    // STAGE CLOCKS
    wire move_clk;
    wire first_clk;
    wire cross_clk;
    wire height_clk;

    clock_gate u_move_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (move_clk)
    );

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (~phase),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    // LINE ISSUE
    reg        active;
    reg [8:0]  line;
    reg [23:0] u0;
    reg [23:0] u1;

    wire issue;

    assign issue = active & move;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            line <= 9'd0;
        end else if (load) begin
            active <= (lines != 9'd0);
            line <= 9'd0;
        end else if (issue) begin
            line <= line + 9'd1;
            active <= (line + 9'd1 != lines);
        end
    end

    clock_gate u_cross_gate (
        .clk         (clk),
        .enable      (load | issue),
        .test_enable (scan_en),
        .gated_clk   (cross_clk)
    );

    always @(posedge cross_clk) begin
        if (load) begin
            u0 <= load_u0;
            u1 <= load_u1;
        end else begin
            u0 <= u0 + ps0;
            u1 <= u1 + s1;
        end
    end

    // END TESTS AND CROSSINGS
    wire tl1;
    wire tr1;
    wire tl0;
    wire tr0;

    // The high tests are inverted because the clip needs Z_r <= z_hi there.
    assign tl1 = b1[31] ? (line < tll1) : (line >= tll1);
    assign tr1 = b1[31] ? (line < tlr1) : (line >= tlr1);
    assign tl0 = ~(pb0[31] ? (line < pthl0) : (line >= pthl0));
    assign tr0 = ~(pb0[31] ? (line < pthr0) : (line >= pthr0));

    wire [10:0] cross1;
    wire [10:0] cross0;
    wire [10:0] cross1_up;
    wire [10:0] cross0_up;
    wire [10:0] wide;

    assign cross1 = {u1[23], u1[23:14]};
    assign cross0 = {u0[23], u0[23:14]};
    assign cross1_up = cross1 + 11'd1;
    assign cross0_up = cross0 + 11'd1;
    assign wide = {3'd0, width};

    wire [7:0] lo1;
    wire [7:0] hi1;
    wire [7:0] lo0;
    wire [7:0] hi0;

    assign lo1 = (tl1 | cross1_up[10]) ? 8'd0 : ($signed(cross1_up) > $signed(wide)) ? width : cross1_up[7:0];
    assign hi1 = (tr1 | ($signed(cross1) > $signed(wide))) ? width : cross1[10] ? 8'd0 : cross1[7:0];
    assign lo0 = (tl0 | cross0_up[10]) ? 8'd0 : ($signed(cross0_up) > $signed(wide)) ? width : cross0_up[7:0];
    assign hi0 = (tr0 | ($signed(cross0) > $signed(wide))) ? width : cross0[10] ? 8'd0 : cross0[7:0];

    // STAGE 1
    reg       v1;
    reg       e1;
    reg [7:0] y1;
    reg [7:0] l1a;
    reg [7:0] h1a;
    reg [7:0] l1b;
    reg [7:0] h1b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1 <= 1'b0;
        end else if (load) begin
            v1 <= 1'b0;
        end else if (move) begin
            v1 <= issue;
        end
    end

    always @(posedge move_clk) begin
        e1 <= ~(tl1 | tr1) | ~(tl0 | tr0);
        y1 <= y_lo + line[7:0];
        l1a <= lo1;
        h1a <= hi1;
        l1b <= lo0;
        h1b <= hi0;
    end

    // STAGE 2
    reg       v2;
    reg       e2;
    reg [7:0] y2;
    reg [7:0] lo2;
    reg [7:0] hi2;

    wire [7:0] lo_max;
    wire [7:0] hi_min;

    assign lo_max = (l1a > l1b) ? l1a : l1b;
    assign hi_min = (h1a < h1b) ? h1a : h1b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v2 <= 1'b0;
        end else if (load) begin
            v2 <= 1'b0;
        end else if (move) begin
            v2 <= v1;
        end
    end

    always @(posedge move_clk) begin
        e2 <= e1 | (lo_max > hi_min);
        y2 <= y1;
        lo2 <= lo_max;
        hi2 <= hi_min;
    end

    // STAGE 3: LINE START HEIGHTS
    // One product serves both planes, plane r in the first cycle of a line and plane r + 1 in the second.
    reg        v3;
    reg        e3;
    reg [7:0]  y3;
    reg [7:0]  lo3;
    reg [7:0]  xs3;
    reg [7:0]  xe3;
    reg [40:0] zl0;
    reg [40:0] zl1;
    reg [40:0] first;

    wire [31:0] factor;
    wire [40:0] base;
    wire [40:0] start;

    assign factor = phase ? a1 : pa0;
    assign base = phase ? zl1 : zl0;
    assign start = $signed(base) + $signed(factor) * $signed({1'b0, lo3});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else if (load) begin
            phase <= 1'b0;
        end else if (!phase) begin
            phase <= 1'b1;
        end else if (adv) begin
            phase <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v3 <= 1'b0;
        end else if (load) begin
            v3 <= 1'b0;
        end else if (move) begin
            v3 <= v2;
        end
    end

    always @(posedge first_clk) begin
        first <= start;
    end

    always @(posedge move_clk) begin
        e3 <= e2;
        y3 <= y2;
        lo3 <= lo2;
        xs3 <= x_lo + lo2;
        xe3 <= x_lo + hi2;
    end

    // heights at x_lo of the line in stage 3
    clock_gate u_height_gate (
        .clk         (clk),
        .enable      (load | (move & v3)),
        .test_enable (scan_en),
        .gated_clk   (height_clk)
    );

    always @(posedge height_clk) begin
        if (load) begin
            zl0 <= load_zl0[40:0];
            zl1 <= load_zl1[40:0];
        end else begin
            zl0 <= zl0 + {{9{pb0[31]}}, pb0};
            zl1 <= zl1 + {{9{b1[31]}}, b1};
        end
    end

    // DESCRIPTOR
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else if (load) begin
            desc_valid <= 1'b0;
        end else if (move) begin
            desc_valid <= v3 & ~e3;
        end else if (desc_take) begin
            desc_valid <= 1'b0;
        end
    end

    always @(posedge move_clk) begin
        desc_xs <= xs3;
        desc_xe <= xe3;
        desc_y <= y3;
        desc_z0 <= first;
        desc_z1 <= start;
    end

    // COORDINATE BASES
    gather_enum_base u_base (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (load),
        .move       (move),
        .line_valid (v3),
        .line_coming (v2),
        .xs         (xs3),
        .y_lo       (y_lo),
        .p11        (p11),
        .p12        (p12),
        .p14        (p14),
        .p21        (p21),
        .p22        (p22),
        .p24        (p24),
        .p31        (p31),
        .p32        (p32),
        .p34        (p34),
        .base_u     (desc_base_u),
        .base_v     (desc_base_v),
        .base_w     (desc_base_w)
    );

    assign idle = ~active & ~v1 & ~v2 & ~v3 & ~desc_valid;

endmodule
