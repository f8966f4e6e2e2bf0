// One multiply-accumulate lane of the ramp filter with its result hold register.
module filter_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [15:0] sample,
    input  wire [15:0] tap,
    input  wire        partial_enable,
    input  wire        pair_enable,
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

    // ZERO TAPS (power change P1)
    // A zero tap makes a zero product. Its stages are not loaded: the stage
    // registers keep their last values, a flag per stage marks them, and the
    // accumulator takes a flagged product as zero. The accumulator itself
    // loads a zero product only where that changes it: at the first product
    // of a group, and with a carry pending into the high half.
    wire tap_zero = ~|tap;
    reg  partial_zero;
    reg  pair_zero;
    reg  product_zero;
    reg  acc_carry;

    always @(posedge clk) begin
        if (partial_enable) partial_zero <= tap_zero;
        if (pair_enable)    pair_zero <= partial_zero;
        if (product_enable) product_zero <= pair_zero;
    end

    // CLOCK GATES
    wire partial_clk;
    wire pair_clk;
    wire product_clk;
    wire acc_clk;
    wire hold_clk;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (partial_enable & ~tap_zero),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_enable & ~partial_zero),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable & ~pair_zero),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_enable & (~product_zero | acc_first | acc_carry)),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // BYTE PRODUCTS
    // The sample and the tap are split into bytes and multiplied unsigned.
    // The tap's sign is put back in the next stage, which takes the sample at
    // the high byte's weight off for a negative tap.
    reg [15:0] low_by_low;      // sample[7:0] x tap[7:0]
    reg [15:0] low_by_high;     // sample[7:0] x tap[15:8]
    reg [15:0] high_by_low;     // sample[15:8] x tap[7:0]
    reg [15:0] high_by_high;    // sample[15:8] x tap[15:8]
    reg [15:0] negative_sample;

    always @(posedge partial_clk) begin
        low_by_low      <= sample[7:0] * tap[7:0];
        low_by_high     <= sample[7:0] * tap[15:8];
        high_by_low     <= sample[15:8] * tap[7:0];
        high_by_high    <= sample[15:8] * tap[15:8];
        negative_sample <= tap[15] ? sample : 16'd0;
    end

    // PRODUCTS OF THE TAP BYTES
    wire [15:0] low_top = high_by_low + {8'd0, low_by_low[15:8]};
    wire [15:0] high_top = high_by_high + {8'd0, low_by_high[15:8]} - negative_sample;
    reg  [23:0] pair_low;       // sample x tap[7:0]
    reg  [23:0] pair_high;      // sample x tap[15:8], signed

    always @(posedge pair_clk) begin
        pair_low  <= {low_top, low_by_low[7:0]};
        pair_high <= {high_top, low_by_high[7:0]};
    end

    // PRODUCT
    wire [23:0] product_top = pair_high + {8'd0, pair_low[23:8]};
    reg  [31:0] product;

    always @(posedge product_clk) begin
        product <= {product_top, pair_low[7:0]};
    end

    // SPLIT ACCUMULATOR
    // The low 21 bits and the high 20 bits add in the same cycle. The carry out
    // of the low half is registered and enters the high half one product later,
    // so the carry of the final product stays in acc_carry and travels with the sum.
    // The first product of a group replaces the sum at the end of the cycle,
    // which keeps the wide fan-out of acc_first off the start of the adders.
    reg  [20:0] acc_low;
    reg  [19:0] acc_high;

    wire [31:0] product_used = product & {32{~product_zero}};
    wire [19:0] product_high = {{9{product_used[31]}}, product_used[31:21]};
    wire [21:0] low_sum = {1'b0, acc_low} + {1'b0, product_used[20:0]};
    wire [19:0] high_sum = acc_high + product_high + {19'd0, acc_carry};

    always @(posedge acc_clk) begin
        acc_low   <= acc_first ? product_used[20:0] : low_sum[20:0];
        acc_carry <= ~acc_first & low_sum[21];
        acc_high  <= acc_first ? product_high : high_sum;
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
