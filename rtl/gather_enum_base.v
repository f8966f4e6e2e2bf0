// Line bases p_j1*xs + p_j2*y + p_j4 of U, V and W for the column loop.
module gather_enum_base (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load,
    input  wire        move,
    input  wire        line_valid,   // a line in the product stage
    input  wire [7:0]  xs,
    input  wire [7:0]  y_lo,
    input  wire [19:0] p11,
    input  wire [19:0] p12,
    input  wire [27:0] p14,
    input  wire [19:0] p21,
    input  wire [19:0] p22,
    input  wire [27:0] p24,
    input  wire [19:0] p31,
    input  wire [19:0] p32,
    input  wire [27:0] p34,
    output reg  [29:0] base_u,
    output reg  [29:0] base_v,
    output reg  [29:0] base_w
);

    // PASS START
    // Until the first line of a pass enters the product stage the units load
    // the y part of line y_lo instead of forming bases.
    reg  started;
    wire init;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (load) begin
            started <= 1'b0;
        end else if (move & line_valid) begin
            started <= 1'b1;
        end
    end

    assign init = ~line_valid & ~started;

    // SECOND CYCLE OF A LINE
    // A copy of the line generator's phase, kept here so that the selects of
    // the units do not load the select of its slope multiplier.
    reg phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else if (load) begin
            phase <= 1'b0;
        end else if (!phase) begin
            phase <= 1'b1;
        end else if (move) begin
            phase <= 1'b0;
        end
    end

    // MULTIPLY-ADD UNITS
    // Unit a forms U in the first cycle of a line and V in the second. Unit b
    // forms W from the low half of the count in the first cycle and the high
    // half in the second.
    reg signed [28:0] line_u;
    reg signed [28:0] line_v;
    reg signed [28:0] line_w;
    reg signed [29:0] part_w;

    wire        [7:0]  count    = init ? y_lo : xs;
    wire signed [19:0] factor_a = init ? (phase ? p22 : p12) : (phase ? p21 : p11);
    wire signed [28:0] addend_a = init ? $signed({phase ? p24[27] : p14[27], phase ? p24 : p14})
                                       : (phase ? line_v : line_u);
    wire signed [19:0] factor_b = init ? p32 : p31;
    wire signed [23:0] shift_b  = phase ? {factor_b, 4'd0} : {{4{factor_b[19]}}, factor_b};
    wire signed [4:0]  digit_b  = $signed({1'b0, phase ? count[7:4] : count[3:0]});
    wire signed [29:0] addend_b = phase ? part_w : init ? $signed({{2{p34[27]}}, p34}) : $signed({line_w[28], line_w});

    wire signed [29:0] sum_a = addend_a + factor_a * $signed({1'b0, count});
    wire signed [29:0] sum_b = addend_b + shift_b * digit_b;

    // Y PARTS
    wire step = move & line_valid;
    wire line_u_clk;
    wire line_vw_clk;

    clock_gate u_line_u_gate (
        .clk         (clk),
        .enable      ((init & ~phase) | step),
        .test_enable (scan_en),
        .gated_clk   (line_u_clk)
    );

    clock_gate u_line_vw_gate (
        .clk         (clk),
        .enable      ((init & phase) | step),
        .test_enable (scan_en),
        .gated_clk   (line_vw_clk)
    );

    always @(posedge line_u_clk) begin
        line_u <= init ? sum_a[28:0] : line_u + $signed({{9{p12[19]}}, p12});
    end

    always @(posedge line_vw_clk) begin
        line_v <= init ? sum_a[28:0] : line_v + $signed({{9{p22[19]}}, p22});
        line_w <= init ? sum_b[28:0] : line_w + $signed({{9{p32[19]}}, p32});
    end

    // LINE BASES
    reg  [29:0] first_u;
    wire        first_clk;
    wire        base_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (~phase),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always @(posedge first_clk) begin
        first_u <= sum_a;
        part_w  <= sum_b;
    end

    always @(posedge base_clk) begin
        base_u <= first_u;
        base_v <= sum_a;
        base_w <= sum_b;
    end

endmodule
