// Radix-2 rounded square root and rounded divider shared by the intake.
module math_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        divide,
    input  wire [31:0] numerator,
    input  wire [16:0] denominator,
    output reg         busy,
    output reg         done,
    output reg  [16:0] result
);

    // CONTROL
    reg [4:0] step;                     // 0 to 15 digits, 16 rounding

    wire last_step = step == 5'd16;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & last_step;
            if (start & ~busy) begin
                busy <= 1'b1;
            end else if (last_step) begin
                busy <= 1'b0;
            end
        end
    end

    // DATAPATH
    wire math_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (math_clk)
    );

    reg        dividing;
    reg [16:0] remainder;
    reg [31:0] work;                    // radicand or dividend bits still to bring down
    reg [16:0] root;                    // root or quotient
    reg [16:0] divisor;

    // A division takes 16 quotient bits, so numerator[31:16] must be below
    // the denominator. Digit steps bring down two radicand bits or one
    // dividend bit and try 4*root+1 or the divisor. The rounding step tests
    // remainder > root for the root and 2*remainder >= divisor for the
    // quotient.
    wire [18:0] trial_a = last_step ? (dividing ? {1'b0, remainder, 1'b0} : {2'b00, remainder})
                                    : (dividing ? {1'b0, remainder, work[31]} : {remainder, work[31:30]});
    wire [18:0] trial_b = dividing ? {2'b00, divisor} : (last_step ? {2'b00, root} : {root, 2'b01});
    wire        trial_carry = ~(last_step & ~dividing);

    wire [19:0] trial   = {1'b0, trial_a} + {1'b0, ~trial_b} + {19'd0, trial_carry};
    wire        fits    = trial[19];

    // The rounded value is formed beside the test, so the last step holds no
    // add behind the subtraction.
    wire [16:0] root_up = root + 17'd1;

    always @(posedge math_clk or negedge rst_n) begin
        if (!rst_n) begin
            step      <= 5'd0;
            dividing  <= 1'b0;
            remainder <= 17'd0;
            work      <= 32'd0;
            root      <= 17'd0;
            divisor   <= 17'd0;
            result    <= 17'd0;
        end else if (~busy) begin
            step      <= 5'd0;
            dividing  <= divide;
            remainder <= divide ? {1'b0, numerator[31:16]} : 17'd0;
            work      <= divide ? {numerator[15:0], 16'd0} : numerator;
            root      <= 17'd0;
            divisor   <= denominator;
        end else if (last_step) begin
            result <= fits ? root_up : root;
        end else begin
            step      <= step + 5'd1;
            remainder <= fits ? trial[16:0] : trial_a[16:0];
            root      <= {root[15:0], fits};
            if (dividing) begin
                work <= {work[30:0], 1'b0};
            end else begin
                work <= {work[29:0], 2'b00};
            end
        end
    end

endmodule
