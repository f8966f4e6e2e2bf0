// Serial computation of one plane's coefficients, line thresholds and crossing terms.
module gather_enum_plane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        init,
    input  wire        start,
    input  wire [19:0] p21,
    input  wire [19:0] p22,
    input  wire [19:0] p23,
    input  wire [27:0] p24,
    input  wire [19:0] p31,
    input  wire [19:0] p32,
    input  wire [19:0] p33,
    input  wire [27:0] p34,
    input  wire [7:0]  x_lo,
    input  wire [7:0]  x_hi,
    input  wire [7:0]  y_lo,
    input  wire [7:0]  z_lo,
    input  wire [7:0]  z_hi,
    output reg         busy,
    output reg         plane_valid,
    output reg  [31:0] plane_a,
    output reg  [31:0] plane_b,
    output reg  [23:0] plane_s,      // -b/a, Q10.14 modulo 2^24
    output reg  [40:0] plane_zl,     // c + a*x_lo + b*y_lo - 1
    output reg  [23:0] plane_ul,     // crossing of z_lo at y_lo, Q10.14
    output reg  [23:0] plane_uh,     // crossing of z_hi at y_lo, Q10.14
    output reg  [8:0]  plane_tll,
    output reg  [8:0]  plane_tlr,
    output reg  [8:0]  plane_thl,
    output reg  [8:0]  plane_thr
);

    localparam S_IDLE  = 5'd0;
    localparam S_CHECK = 5'd1;
    localparam S_ABSQ  = 5'd2;
    localparam S_DIVQ  = 5'd3;
    localparam S_WAITQ = 5'd4;
    localparam S_INCQ  = 5'd5;
    localparam S_SIGNQ = 5'd6;
    localparam S_MACC  = 5'd7;
    localparam S_ABSB  = 5'd8;
    localparam S_NTHR  = 5'd9;
    localparam S_THR   = 5'd10;
    localparam S_WAITT = 5'd11;
    localparam S_ABSA  = 5'd12;
    localparam S_NU    = 5'd13;
    localparam S_ABSN  = 5'd14;
    localparam S_DIVU  = 5'd15;
    localparam S_WAITU = 5'd16;
    localparam S_FINU  = 5'd17;
    localparam S_SB    = 5'd18;
    localparam S_DIVS  = 5'd19;
    localparam S_WAITS = 5'd20;
    localparam S_FINS  = 5'd21;
    localparam S_STEP  = 5'd22;

    // The crossing terms are widened by 2^-5 column toward the side that keeps the clip conservative.
    localparam [40:0] MARGIN = 41'd512;

    reg [4:0]  state;
    reg [1:0]  sel;
    reg [1:0]  mphase;
    reg [2:0]  cnt;
    reg        neg;
    reg [27:0] q1;
    reg [27:0] q2;
    reg [27:0] q3;
    reg [35:0] q4;
    reg [40:0] acc;
    reg [40:0] right_zl;             // c + a*x_hi + b*y_lo - 1
    reg [31:0] den;
    reg [39:0] mcand;
    reg [7:0]  mplier;

    // CLOCK GATE
    wire engine_on;
    wire gclk;

    assign engine_on = busy | start | init;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (engine_on),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // DIVIDER
    reg         div_start;
    reg  [31:0] div_hi;
    reg  [40:0] div_lo;
    reg  [5:0]  div_count;
    wire        div_busy;
    wire        div_load;
    wire        div_clk;
    wire [32:0] quotient;
    wire        overflow;

    // The divider's data registers take a gate of their own from clk, not a
    // second one below gclk, so its enable includes the engine's.
    clock_gate u_div_gate (
        .clk         (clk),
        .enable      (engine_on & div_load),
        .test_enable (scan_en),
        .gated_clk   (div_clk)
    );

    gather_divider u_div (
        .clk      (gclk),
        .data_clk (div_clk),
        .rst_n    (rst_n),
        .start    (div_start),
        .num_hi   (div_hi),
        .num_lo   (div_lo),
        .count    (div_count),
        .den      (den),
        .busy     (div_busy),
        .data_load (div_load),
        .quotient (quotient),
        .overflow (overflow)
    );

    // CONSTANTS
    wire [40:0] lo_m1;
    wire [40:0] hi_m1;
    wire [7:0]  z_lo_m1;
    wire [7:0]  z_hi_m1;

    assign z_lo_m1 = z_lo - 8'd1;
    assign z_hi_m1 = z_hi - 8'd1;
    assign lo_m1 = {{17{z_lo == 8'd0}}, z_lo_m1, 16'hffff};
    assign hi_m1 = {{17{z_hi == 8'd0}}, z_hi_m1, 16'hffff};

    // OPERANDS
    wire [40:0] a_ext;
    wire [40:0] b_ext;
    wire [40:0] q_abc;
    wire [40:0] q_step;
    wire [40:0] p_step;
    wire [40:0] margin;
    wire        b_zero;
    wire        a_zero;

    assign a_ext = {{9{plane_a[31]}}, plane_a};
    assign b_ext = {{9{plane_b[31]}}, plane_b};
    assign b_zero = (plane_b == 32'd0);
    assign a_zero = (plane_a == 32'd0);

    assign q_abc = (sel == 2'd0) ? {{13{q1[27]}}, q1} :
                   (sel == 2'd1) ? {{13{q2[27]}}, q2} :
                                   {{5{q4[35]}}, q4};

    assign q_step = (sel == 2'd0) ? {{13{q1[27]}}, q1} :
                    (sel == 2'd1) ? {{13{q2[27]}}, q2} :
                    (sel == 2'd2) ? {{13{q3[27]}}, q3} :
                                    {{5{q4[35]}}, q4};

    assign p_step = (sel == 2'd0) ? {{21{p31[19]}}, p31} :
                    (sel == 2'd1) ? {{21{p32[19]}}, p32} :
                    (sel == 2'd2) ? {{21{p33[19]}}, p33} :
                                    {{13{p34[27]}}, p34};

    assign margin = (sel[0] ? plane_a[31] : ~plane_a[31]) ? (~MARGIN + 41'd1) : MARGIN;

    // ALU
    reg  [40:0] alu_x;
    reg  [40:0] alu_y;
    reg         alu_sub;
    wire [40:0] alu_sum;

    assign alu_sum = alu_x + (alu_y ^ {41{alu_sub}}) + {40'd0, alu_sub};

    always @(*) begin
        alu_x = 41'd0;
        alu_y = acc;
        alu_sub = 1'b0;
        case (state)
            S_ABSQ: begin
                alu_y = q_abc;
                alu_sub = q_abc[40];
            end
            S_INCQ: begin
                alu_x = {9'd0, quotient[32:1]};
                alu_y = {40'd0, quotient[0]};
            end
            S_SIGNQ: begin
                alu_x = (sel == 2'd2) ? {41{1'b1}} : 41'd0;
                alu_sub = neg;
            end
            S_MACC: begin
                alu_x = acc;
                alu_y = mplier[0] ? {mcand[39], mcand} : 41'd0;
            end
            S_ABSB, S_SB: begin
                alu_y = b_ext;
                alu_sub = plane_b[31];
            end
            S_NTHR: begin
                alu_x = sel[1] ? hi_m1 : lo_m1;
                alu_y = sel[0] ? right_zl : plane_zl;
                alu_sub = 1'b1;
            end
            S_ABSA: begin
                alu_y = a_ext;
                alu_sub = plane_a[31];
            end
            S_NU: begin
                alu_x = sel[0] ? hi_m1 : lo_m1;
                alu_y = plane_zl;
                alu_sub = 1'b1;
            end
            S_ABSN: begin
                alu_sub = acc[40];
            end
            S_FINU: begin
                alu_x = margin;
                alu_y = {17'd0, quotient[23:0]};
                alu_sub = neg;
            end
            S_FINS: begin
                alu_y = {17'd0, quotient[23:0]};
                alu_sub = neg;
            end
            S_STEP: begin
                alu_x = q_step;
                alu_y = p_step;
                alu_sub = 1'b1;
            end
            default: ;
        endcase
    end

    // DIVISION REQUESTS
    wire        thr_trivial;
    wire [39:0] thr_mag;
    wire [8:0]  thr_direct;

    assign thr_trivial = plane_b[31] ? ~acc[40] : acc[40];
    assign thr_mag = plane_b[31] ? ~acc[39:0] : acc[39:0];
    assign thr_direct = thr_trivial ? 9'd0 : 9'd256;

    always @(*) begin
        div_start = 1'b0;
        div_hi = 32'd0;
        div_lo = 41'd0;
        div_count = 6'd33;
        case (state)
            S_DIVQ: begin
                div_start = 1'b1;
                div_hi = {7'd0, acc[40:16]};
                div_lo = {acc[15:0], 25'd0};
            end
            S_THR: begin
                div_start = ~thr_trivial & ~b_zero;
                div_hi = thr_mag[39:8];
                div_lo = {thr_mag[7:0], 33'd0};
                div_count = 6'd8;
            end
            S_DIVU: begin
                div_start = 1'b1;
                div_lo = acc;
                div_count = 6'd55;
            end
            S_DIVS: begin
                div_start = 1'b1;
                div_lo = {acc[31:0], 9'd0};
                div_count = 6'd46;
            end
            default: ;
        endcase
    end

    // PLANE RANGE
    // A plane steeper than 2^23 in q3 (more than 128 detector rows a voxel where W >= 1) is invalid, since the
    // rounded bounds of two such planes can cross at a voxel on the detector.
    wire q3_ok = ~q3[27] & (q3 != 28'd0) & (q3[26:23] == 4'd0);

    // COEFFICIENT RANGE
    // A coefficient outside signed 32 bits makes the plane invalid, and the engine
    // goes straight to stepping q as for q3 <= 0.
    wire        mag_over;

    assign mag_over = overflow | acc[32] | (acc[31] & (~neg | (acc[30:0] != 31'd0)));

    // THRESHOLD RESULT
    reg        thr_write;
    reg  [8:0] thr_value;

    always @(*) begin
        thr_write = 1'b0;
        thr_value = thr_direct;
        if (state == S_THR && (thr_trivial || b_zero)) begin
            thr_write = 1'b1;
        end
        if (state == S_WAITT && !div_busy) begin
            thr_write = 1'b1;
            thr_value = overflow ? 9'd256 : ({1'b0, quotient[7:0]} + 9'd1);
        end
    end

    // SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            busy <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (start) begin
                        state <= S_CHECK;
                        busy <= 1'b1;
                    end
                end
                S_CHECK: begin
                    state <= q3_ok ? S_ABSQ : S_STEP;
                end
                S_ABSQ: begin
                    state <= S_DIVQ;
                end
                S_DIVQ: begin
                    state <= S_WAITQ;
                end
                S_WAITQ: begin
                    if (!div_busy) begin
                        state <= S_INCQ;
                    end
                end
                S_INCQ: begin
                    state <= S_SIGNQ;
                end
                S_SIGNQ: begin
                    state <= mag_over ? S_STEP : (sel == 2'd2) ? S_MACC : S_ABSQ;
                end
                S_MACC: begin
                    if (cnt == 3'd0 && mphase == 2'd2) begin
                        state <= S_ABSB;
                    end
                end
                S_ABSB: begin
                    state <= S_NTHR;
                end
                S_NTHR: begin
                    state <= S_THR;
                end
                S_THR: begin
                    if (thr_write) begin
                        state <= (sel == 2'd3) ? S_ABSA : S_NTHR;
                    end else begin
                        state <= S_WAITT;
                    end
                end
                S_WAITT: begin
                    if (thr_write) begin
                        state <= (sel == 2'd3) ? S_ABSA : S_NTHR;
                    end
                end
                S_ABSA: begin
                    state <= a_zero ? S_STEP : S_NU;
                end
                S_NU: begin
                    state <= S_ABSN;
                end
                S_ABSN: begin
                    state <= S_DIVU;
                end
                S_DIVU: begin
                    state <= S_WAITU;
                end
                S_WAITU: begin
                    if (!div_busy) begin
                        state <= S_FINU;
                    end
                end
                S_FINU: begin
                    state <= sel[0] ? S_SB : S_NU;
                end
                S_SB: begin
                    state <= S_DIVS;
                end
                S_DIVS: begin
                    state <= S_WAITS;
                end
                S_WAITS: begin
                    if (!div_busy) begin
                        state <= S_FINS;
                    end
                end
                S_FINS: begin
                    state <= S_STEP;
                end
                S_STEP: begin
                    if (sel == 2'd3) begin
                        state <= S_IDLE;
                        busy <= 1'b0;
                    end
                end
                default: begin
                    state <= S_IDLE;
                    busy <= 1'b0;
                end
            endcase
        end
    end

    // REGISTER CLOCKS
    // Every group below loads on a gate of its own, fed from clk with the
    // engine's enable and the group's load condition.
    wire       multiply;
    wire       product_end;
    wire       clear_u;
    wire [3:0] q_load;
    wire [3:0] thr_load;
    wire       acc_load;
    wire       mul_load;
    wire       zl_load;
    wire       right_load;
    wire       den_load;
    wire       a_load;
    wire       b_load;
    wire       ul_load;
    wire       uh_load;
    wire       s_load;

    assign multiply = (state == S_SIGNQ) & (sel == 2'd2);
    assign product_end = (state == S_MACC) & (cnt == 3'd0);
    assign clear_u = (state == S_ABSA) & a_zero;

    assign q_load[0] = init | ((state == S_STEP) & (sel == 2'd0));
    assign q_load[1] = init | ((state == S_STEP) & (sel == 2'd1));
    assign q_load[2] = init | ((state == S_STEP) & (sel == 2'd2));
    assign q_load[3] = init | ((state == S_STEP) & (sel == 2'd3));
    assign thr_load[0] = thr_write & (sel == 2'd0);
    assign thr_load[1] = thr_write & (sel == 2'd1);
    assign thr_load[2] = thr_write & (sel == 2'd2);
    assign thr_load[3] = thr_write & (sel == 2'd3);
    assign acc_load = (state == S_ABSQ) | (state == S_INCQ) | multiply | (state == S_MACC) |
                      (state == S_NTHR) | (state == S_NU) | (state == S_ABSN) | (state == S_SB);
    assign mul_load = multiply | (state == S_MACC);
    assign zl_load = product_end & (mphase == 2'd1);
    assign right_load = product_end & (mphase == 2'd2);
    assign den_load = (state == S_CHECK) | (state == S_ABSB) | (state == S_ABSA);
    assign a_load = (state == S_SIGNQ) & (sel == 2'd0);
    assign b_load = (state == S_SIGNQ) & (sel == 2'd1);
    assign ul_load = clear_u | ((state == S_FINU) & ~sel[0]);
    assign uh_load = clear_u | ((state == S_FINU) & sel[0]);
    assign s_load = clear_u | (state == S_FINS);

    wire [17:0] group_load;
    wire [17:0] group_clk;

    assign group_load = {thr_load, q_load, s_load, uh_load, ul_load, b_load, a_load,
                         den_load, right_load, zl_load, mul_load, acc_load};

    genvar g;
    generate
        for (g = 0; g < 18; g = g + 1) begin : g_group
            clock_gate u_gate (
                .clk         (clk),
                .enable      (engine_on & group_load[g]),
                .test_enable (scan_en),
                .gated_clk   (group_clk[g])
            );
        end
    endgenerate

    wire       acc_clk   = group_clk[0];
    wire       mul_clk   = group_clk[1];
    wire       zl_clk    = group_clk[2];
    wire       right_clk = group_clk[3];
    wire       den_clk   = group_clk[4];
    wire       a_clk     = group_clk[5];
    wire       b_clk     = group_clk[6];
    wire       ul_clk    = group_clk[7];
    wire       uh_clk    = group_clk[8];
    wire       s_clk     = group_clk[9];
    wire [3:0] q_clk     = group_clk[13:10];
    wire [3:0] thr_clk   = group_clk[17:14];

    // DATAPATH
    always @(posedge q_clk[0]) begin
        q1 <= (state == S_STEP) & (sel == 2'd0) ? alu_sum[27:0] : {{8{p21[19]}}, p21};
    end

    always @(posedge q_clk[1]) begin
        q2 <= (state == S_STEP) & (sel == 2'd1) ? alu_sum[27:0] : {{8{p22[19]}}, p22};
    end

    always @(posedge q_clk[2]) begin
        q3 <= (state == S_STEP) & (sel == 2'd2) ? alu_sum[27:0] : {{8{p23[19]}}, p23};
    end

    always @(posedge q_clk[3]) begin
        q4 <= (state == S_STEP) & (sel == 2'd3) ? alu_sum[35:0] : {{8{p24[27]}}, p24};
    end

    always @(posedge acc_clk) begin
        acc <= alu_sum;
    end

    // The count wraps from 0 to 7 by itself.
    always @(posedge mul_clk) begin
        cnt <= (state == S_SIGNQ) ? 3'd7 : cnt - 3'd1;
        if (state == S_SIGNQ) begin
            mcand <= {{8{plane_b[31]}}, plane_b};
            mplier <= y_lo;
        end else if (cnt == 3'd0) begin
            mcand <= {{8{plane_a[31]}}, plane_a};
            mplier <= (mphase == 2'd0) ? x_lo : (mphase == 2'd1) ? (x_hi - x_lo) : {1'b0, mplier[7:1]};
        end else begin
            mcand <= {mcand[38:0], 1'b0};
            mplier <= {1'b0, mplier[7:1]};
        end
    end

    always @(posedge zl_clk) begin
        plane_zl <= alu_sum;
    end

    always @(posedge right_clk) begin
        right_zl <= alu_sum;
    end

    always @(posedge den_clk) begin
        den <= (state == S_CHECK) ? {4'd0, q3} : alu_sum[31:0];
    end

    always @(posedge a_clk) begin
        plane_a <= alu_sum[31:0];
    end

    always @(posedge b_clk) begin
        plane_b <= alu_sum[31:0];
    end

    always @(posedge ul_clk) begin
        plane_ul <= (state == S_ABSA) ? 24'd0 : alu_sum[23:0];
    end

    always @(posedge uh_clk) begin
        plane_uh <= (state == S_ABSA) ? 24'd0 : alu_sum[23:0];
    end

    always @(posedge s_clk) begin
        plane_s <= (state == S_ABSA) ? 24'd0 : alu_sum[23:0];
    end

    always @(posedge thr_clk[0]) begin
        plane_tll <= thr_value;
    end

    always @(posedge thr_clk[1]) begin
        plane_tlr <= thr_value;
    end

    always @(posedge thr_clk[2]) begin
        plane_thl <= thr_value;
    end

    always @(posedge thr_clk[3]) begin
        plane_thr <= thr_value;
    end

    // CONTROL
    always @(posedge gclk) begin
        case (state)
            S_CHECK: begin
                plane_valid <= q3_ok;
                sel <= 2'd0;
            end
            S_ABSQ: begin
                neg <= ~q_abc[40];
            end
            S_SIGNQ: begin
                if (sel == 2'd2) begin
                    mphase <= 2'd0;
                end
                sel <= sel + 2'd1;
            end
            S_MACC: begin
                if (cnt == 3'd0) begin
                    mphase <= mphase + 2'd1;
                end
            end
            S_ABSB: begin
                sel <= 2'd0;
            end
            S_ABSA: begin
                sel <= 2'd0;
            end
            S_ABSN: begin
                neg <= acc[40] ^ plane_a[31];
            end
            S_FINU: begin
                sel <= sel + 2'd1;
            end
            S_SB: begin
                neg <= ~(plane_b[31] ^ plane_a[31]);
            end
            S_FINS: begin
                sel <= 2'd0;
            end
            S_STEP: begin
                sel <= sel + 2'd1;
            end
            default: ;
        endcase

        if (state == S_ABSA && a_zero) begin
            sel <= 2'd0;
        end

        if (state == S_CHECK && !q3_ok) begin
            sel <= 2'd0;
        end

        if (state == S_SIGNQ && mag_over) begin
            plane_valid <= 1'b0;
            sel <= 2'd0;
        end

        if (thr_write) begin
            sel <= sel + 2'd1;
        end
    end

endmodule
