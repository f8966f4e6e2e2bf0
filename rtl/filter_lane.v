// One multiply-accumulate lane of the ramp filter with its result hold register.
module filter_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [15:0] sample,
    input  wire [15:0] tap,
    input  wire        partial_enable,
    input  wire        product_enable,
    input  wire        acc_enable,
    input  wire        acc_first,
    input  wire        hold_enable,
    input  wire        hold_load,
    input  wire [41:0] hold_in,
    input  wire        hold_negative_in,
    output wire [41:0] hold_out,
    output wire        hold_negative_out
);

    // CLOCK GATES
    wire partial_clk;
    wire product_clk;
    wire acc_clk;
    wire hold_clk;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (partial_enable),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // PARTIAL PRODUCTS
    // The tap is split at bit 8: the low byte multiplies as unsigned and the
    // high byte as signed, and each product fits 24 bits.
    wire        [23:0] low_full = sample * tap[7:0];
    wire signed [23:0] high_full = $signed({1'b0, sample}) * $signed(tap[15:8]);
    reg         [23:0] partial_low;
    reg         [23:0] partial_high;

    always @(posedge partial_clk) begin
        partial_low  <= low_full;
        partial_high <= high_full;
    end

    // PRODUCT
    wire [23:0] product_top = partial_high + {8'd0, partial_low[23:8]};
    reg  [31:0] product;

    always @(posedge product_clk) begin
        product <= {product_top, partial_low[7:0]};
    end

    // SPLIT ACCUMULATOR
    // The low 21 bits and the high 20 bits add in the same cycle. The carry out
    // of the low half is registered and enters the high half one product later,
    // so the carry of the final product stays in acc_carry and travels with the sum.
    reg  [20:0] acc_low;
    reg         acc_carry;
    reg  [19:0] acc_high;

    wire [20:0] low_base = acc_first ? 21'd0 : acc_low;
    wire [19:0] high_base = acc_first ? 20'd0 : acc_high;
    wire [19:0] high_carry = {19'd0, acc_carry & ~acc_first};
    wire [19:0] product_high = {{9{product[31]}}, product[31:21]};
    wire [21:0] low_sum = {1'b0, low_base} + {1'b0, product[20:0]};
    wire [19:0] high_sum = high_base + product_high + high_carry;

    always @(posedge acc_clk) begin
        acc_low   <= low_sum[20:0];
        acc_carry <= low_sum[21];
        acc_high  <= high_sum;
    end

    // RESULT HOLD
    // The sign of the sum is formed at the load, which keeps it off the
    // output's rounding path. The pending carry can lift an all-ones high
    // half to zero.
    wire       acc_negative = acc_high[19] & ~(acc_carry & (&acc_high));
    reg [41:0] hold;
    reg        hold_negative;

    always @(posedge hold_clk) begin
        hold          <= hold_load ? {acc_high, acc_low, acc_carry} : hold_in;
        hold_negative <= hold_load ? acc_negative : hold_negative_in;
    end

    assign hold_out = hold;
    assign hold_negative_out = hold_negative;

endmodule
