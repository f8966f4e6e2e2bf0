// Line bases p_j1*xs + p_j2*y + p_j4 of U, V and W for the column loop.
module gather_enum_base (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load,
    input  wire        move,
    input  wire        line_valid,   // a line in the product stage
    input  wire        line_coming,  // a line in the stage before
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
    output wire [29:0] base_u,
    output wire [29:0] base_v,
    output wire [29:0] base_w
);

    // PASS START
    // Until the first line of a pass enters the product stage the units form
    // the y part of line y_lo instead of bases. The first line enters with a
    // move while the stage before holds it.
    reg init;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init <= 1'b1;
        end else if (load) begin
            init <= 1'b1;
        end else if (move & line_coming) begin
            init <= 1'b0;
        end
    end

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
    // One unit for each of U, V and W. A unit adds the product with the low
    // four bits of the count in the first cycle of a line and the one with
    // the high four bits in the second, so that no cycle holds more than a
    // 20 x 4 product.
    wire [7:0] count = init ? y_lo : xs;
    wire [3:0] digit = phase ? count[7:4] : count[3:0];
    wire       step  = move & line_valid;
    wire       part_clk;
    wire       line_clk;
    wire       base_clk;

    clock_gate u_part_gate (
        .clk         (clk),
        .enable      (~phase),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
    );

    // The y parts reach the line registers a cycle after the units form them,
    // through the base registers, so that no product ends in a line register.
    // This needs a second cycle with a move and a first cycle after it before
    // the first line enters, which every pass start gives: the line needs
    // three moves to reach this stage, and no descriptor holds the line
    // generator before it does.
    clock_gate u_line_gate (
        .clk         (clk),
        .enable      ((init & ~phase) | step),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    wire [59:0] x_steps  = {p31, p21, p11};
    wire [59:0] y_steps  = {p32, p22, p12};
    wire [83:0] offsets  = {p34, p24, p14};
    wire [89:0] bases;

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : g_unit
            reg signed [28:0] line;
            reg signed [29:0] part;
            reg        [29:0] base;

            wire signed [19:0] x_step = x_steps[20 * j +: 20];
            wire signed [19:0] y_step = y_steps[20 * j +: 20];
            wire signed [27:0] offset = offsets[28 * j +: 28];

            wire signed [19:0] factor  = init ? y_step : x_step;
            wire signed [23:0] shifted = phase ? {factor, 4'd0} : {{4{factor[19]}}, factor};
            wire signed [29:0] addend  = phase ? part : init ? {{2{offset[27]}}, offset} : {line[28], line};
            wire signed [29:0] sum     = addend + shifted * $signed({1'b0, digit});

            // The line step is built of 10-bit parts, each formed for every
            // carry into it, as the column loop's steps are. The parts are
            // kept, or synthesis joins them into one slow adder.
            wire            [10:0] next_low       = {1'b0, line[9:0]} + {1'b0, y_step[9:0]};
            (* keep *) wire [10:0] next_middle    = {1'b0, line[19:10]} + {1'b0, y_step[19:10]};
            (* keep *) wire [10:0] next_middle_up = {1'b0, line[19:10]} + {1'b0, y_step[19:10]} + 11'd1;
            (* keep *) wire [8:0]  next_top_up    = line[28:20] + 9'd1;
            (* keep *) wire [8:0]  next_top_down  = line[28:20] - 9'd1;

            wire [10:0] next_middle_sum = next_low[10] ? next_middle_up : next_middle;
            wire [8:0]  next_top = (y_step[19] == next_middle_sum[10]) ? line[28:20] :
                                   y_step[19] ? next_top_down : next_top_up;
            wire [28:0] line_next = {next_top, next_middle_sum[9:0], next_low[9:0]};

            always @(posedge part_clk) begin
                part <= sum;
            end

            always @(posedge line_clk) begin
                line <= init ? base[28:0] : line_next;
            end

            always @(posedge base_clk) begin
                base <= sum;
            end

            assign bases[30 * j +: 30] = base;
        end
    endgenerate

    assign base_u = bases[29:0];
    assign base_v = bases[59:30];
    assign base_w = bases[89:60];

endmodule
