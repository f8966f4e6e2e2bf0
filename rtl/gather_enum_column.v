// Column loop of the enumerator: height stepping, z bounds and voxel emission.
module gather_enum_column (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        desc_valid,
    input  wire [7:0]  desc_xs,
    input  wire [7:0]  desc_xe,
    input  wire [7:0]  desc_y,
    input  wire [40:0] desc_z0,
    input  wire [40:0] desc_z1,
    input  wire [7:0]  desc_pass,
    input  wire [29:0] desc_base_u,
    input  wire [29:0] desc_base_v,
    input  wire [29:0] desc_base_w,
    output wire        desc_take,
    input  wire [31:0] a0,           // slopes of the descriptor's pass
    input  wire [31:0] a1,
    input  wire [7:0]  z_lo,
    input  wire [7:0]  z_hi,
    input  wire [8:0]  z_cap,
    input  wire [19:0] p11,          // coordinate steps per column
    input  wire [19:0] p21,
    input  wire [19:0] p31,
    input  wire        vox_stall,
    output wire        vox_valid,
    output wire [7:0]  vox_x,
    output wire [7:0]  vox_y,
    output wire [7:0]  vox_z,
    output wire [7:0]  vox_pass,
    output wire [29:0] vox_base_u,
    output wire [29:0] vox_base_v,
    output wire [29:0] vox_base_w,
    output wire [7:0]  oldest_pass,  // pass of the oldest column held, when not idle
    output wire        idle
);

    // STAGE A: HEIGHTS
    reg        a_v;
    reg [7:0]  a_x;
    reg [7:0]  a_xe;
    reg [7:0]  a_y;
    reg [7:0]  a_pass;
    reg [31:0] a_a0;
    reg [31:0] a_a1;
    reg [40:0] a_z0;
    reg [40:0] a_z1;

    // STAGE B: Z BOUNDS
    reg        b_v;
    reg [7:0]  b_x;
    reg [7:0]  b_y;
    reg [7:0]  b_pass;
    reg [8:0]  b_zs;
    reg [8:0]  b_ze;

    // STAGE C: EMISSION
    reg        c_v;
    reg        c_vv;
    reg        c_last;
    reg [7:0]  c_x;
    reg [7:0]  c_y;
    reg [7:0]  c_pass;
    reg [7:0]  c_z;
    reg [8:0]  c_ze;

    // HANDSHAKE
    wire c_done;
    wire b_adv;
    wire a_adv;
    wire a_more;

    assign c_done = ~c_vv | (~vox_stall & c_last);
    assign b_adv = ~b_v | c_done;
    assign a_adv = ~a_v | b_adv;
    assign a_more = a_v & (a_x != a_xe);
    assign desc_take = a_adv & ~a_more & desc_valid;

    // STAGE CLOCKS
    wire a_clk;
    wire a_desc_clk;
    wire b_clk;
    wire c_clk;
    wire c_z_clk;

    clock_gate u_a_gate (
        .clk         (clk),
        .enable      (a_adv),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    clock_gate u_a_desc_gate (
        .clk         (clk),
        .enable      (a_adv & ~a_more),
        .test_enable (scan_en),
        .gated_clk   (a_desc_clk)
    );

    clock_gate u_b_gate (
        .clk         (clk),
        .enable      (b_adv),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    clock_gate u_c_gate (
        .clk         (clk),
        .enable      (c_done),
        .test_enable (scan_en),
        .gated_clk   (c_clk)
    );

    clock_gate u_c_z_gate (
        .clk         (clk),
        .enable      (c_done | ~vox_stall),
        .test_enable (scan_en),
        .gated_clk   (c_z_clk)
    );

    // HEIGHT STEP
    // The slope is a sign-extended 32-bit word, so the upper 9 bits of the sum
    // are the height's own, one more or one less. The sum is built of parts,
    // each formed for every carry into it, so that the column cycle waits for
    // a 10-bit carry and three selects in place of a 41-bit carry. The parts
    // are kept, or synthesis joins them into one slow adder.
    wire [81:0] heights = {a_z1, a_z0};
    wire [63:0] slopes  = {a_a1, a_a0};
    wire [81:0] stepped_heights;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_height
            wire [40:0] height = heights[41 * h +: 41];
            wire [31:0] slope  = slopes[32 * h +: 32];

            wire            [10:0] low       = {1'b0, height[9:0]} + {1'b0, slope[9:0]};
            (* keep *) wire [11:0] middle    = {1'b0, height[20:10]} + {1'b0, slope[20:10]};
            (* keep *) wire [11:0] middle_up = {1'b0, height[20:10]} + {1'b0, slope[20:10]} + 12'd1;
            (* keep *) wire [11:0] upper     = {1'b0, height[31:21]} + {1'b0, slope[31:21]};
            (* keep *) wire [11:0] upper_up  = {1'b0, height[31:21]} + {1'b0, slope[31:21]} + 12'd1;
            (* keep *) wire [8:0]  top_up    = height[40:32] + 9'd1;
            (* keep *) wire [8:0]  top_down  = height[40:32] - 9'd1;

            wire [11:0] middle_sum = low[10] ? middle_up : middle;
            wire [11:0] upper_sum  = middle_sum[11] ? upper_up : upper;
            wire [8:0]  top = (slope[31] == upper_sum[11]) ? height[40:32] :
                              slope[31] ? top_down : top_up;

            assign stepped_heights[41 * h +: 41] = {top, upper_sum[10:0], middle_sum[10:0], low[9:0]};
        end
    endgenerate

    wire [40:0] step0 = stepped_heights[40:0];
    wire [40:0] step1 = stepped_heights[81:41];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_v <= 1'b0;
        end else if (a_adv) begin
            a_v <= a_more | desc_valid;
        end
    end

    always @(posedge a_clk) begin
        if (a_more) begin
            a_x <= a_x + 8'd1;
            a_z0 <= step0;
            a_z1 <= step1;
        end else begin
            a_x <= desc_xs;
            a_z0 <= desc_z0;
            a_z1 <= desc_z1;
        end
    end

    always @(posedge a_desc_clk) begin
        a_xe <= desc_xe;
        a_y <= desc_y;
        a_pass <= desc_pass;
        a_a0 <= a0;
        a_a1 <= a1;
    end

    // BOUNDS
    wire [8:0] zs;
    wire [8:0] ze;

    gather_enum_zbound u_bound0 (
        .whole     (a_z0[40:16]),
        .z_lo      (z_lo),
        .z_hi      (z_hi),
        .z_cap     (z_cap),
        .bound     (zs)
    );

    gather_enum_zbound u_bound1 (
        .whole     (a_z1[40:16]),
        .z_lo      (z_lo),
        .z_hi      (z_hi),
        .z_cap     (z_cap),
        .bound     (ze)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_v <= 1'b0;
        end else if (b_adv) begin
            b_v <= a_v;
        end
    end

    always @(posedge b_clk) begin
        b_x <= a_x;
        b_y <= a_y;
        b_pass <= a_pass;
        b_zs <= zs;
        b_ze <= ze;
    end

    // EMISSION
    wire [8:0] zs_next;
    wire [8:0] z_next2;

    assign zs_next = b_zs + 9'd1;
    assign z_next2 = {1'b0, c_z} + 9'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_v <= 1'b0;
            c_vv <= 1'b0;
            c_last <= 1'b0;
        end else if (c_done) begin
            c_v <= b_v;
            c_vv <= b_v & (b_zs < b_ze);
            c_last <= (zs_next == b_ze);
        end else if (!vox_stall) begin
            c_last <= (z_next2 == c_ze);
        end
    end

    always @(posedge c_clk) begin
        c_x <= b_x;
        c_y <= b_y;
        c_pass <= b_pass;
        c_ze <= b_ze;
    end

    always @(posedge c_z_clk) begin
        c_z <= c_done ? b_zs[7:0] : c_z + 8'd1;
    end

    // COORDINATE BASES
    // The bases step with a_x and move with the column, so each holds
    // p_j1*x + p_j2*y + p_j4 of its stage's column.
    reg [29:0] a_base_u;
    reg [29:0] a_base_v;
    reg [29:0] a_base_w;
    reg [29:0] b_base_u;
    reg [29:0] b_base_v;
    reg [29:0] b_base_w;
    reg [29:0] c_base_u;
    reg [29:0] c_base_v;
    reg [29:0] c_base_w;

    // COLUMN STEP
    // The bases step in parts as the heights do. The step is a sign-extended
    // 20-bit word, so the upper 10 bits of the sum are the base's own, one
    // more or one less.
    wire [89:0] a_bases = {a_base_w, a_base_v, a_base_u};
    wire [59:0] x_steps = {p31, p21, p11};
    wire [89:0] stepped_bases;

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : g_step
            wire [29:0] base = a_bases[30 * j +: 30];
            wire [19:0] step = x_steps[20 * j +: 20];

            wire            [10:0] low       = {1'b0, base[9:0]} + {1'b0, step[9:0]};
            (* keep *) wire [10:0] middle    = {1'b0, base[19:10]} + {1'b0, step[19:10]};
            (* keep *) wire [10:0] middle_up = {1'b0, base[19:10]} + {1'b0, step[19:10]} + 11'd1;
            (* keep *) wire [9:0]  top_up    = base[29:20] + 10'd1;
            (* keep *) wire [9:0]  top_down  = base[29:20] - 10'd1;

            wire [10:0] middle_sum = low[10] ? middle_up : middle;
            wire [9:0]  top = (step[19] == middle_sum[10]) ? base[29:20] :
                              step[19] ? top_down : top_up;

            assign stepped_bases[30 * j +: 30] = {top, middle_sum[9:0], low[9:0]};
        end
    endgenerate

    always @(posedge a_clk) begin
        if (a_more) begin
            a_base_u <= stepped_bases[29:0];
            a_base_v <= stepped_bases[59:30];
            a_base_w <= stepped_bases[89:60];
        end else begin
            a_base_u <= desc_base_u;
            a_base_v <= desc_base_v;
            a_base_w <= desc_base_w;
        end
    end

    always @(posedge b_clk) begin
        b_base_u <= a_base_u;
        b_base_v <= a_base_v;
        b_base_w <= a_base_w;
    end

    always @(posedge c_clk) begin
        c_base_u <= b_base_u;
        c_base_v <= b_base_v;
        c_base_w <= b_base_w;
    end

    assign vox_base_u = c_base_u;
    assign vox_base_v = c_base_v;
    assign vox_base_w = c_base_w;

    assign vox_valid = c_vv;
    assign vox_x = c_x;
    assign vox_y = c_y;
    assign vox_z = c_z;
    assign vox_pass = c_pass;
    assign oldest_pass = c_v ? c_pass : b_v ? b_pass : a_pass;
    assign idle = ~a_v & ~b_v & ~c_v;

endmodule
