// Restoring divider giving one quotient bit a cycle after an overflow check.
module gather_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [32:0] num_hi,     // initial remainder
    input  wire [54:0] num_lo,     // further dividend bits, first at bit 54
    input  wire [5:0]  count,      // quotient bits
    input  wire [31:0] den,        // held until busy falls
    output reg         busy,
    output reg  [32:0] quotient,
    output reg         overflow
);

    reg        check;
    reg [5:0]  left;
    reg [32:0] rem;
    reg [54:0] bits;

    // TRIAL SUBTRACTION
    wire [32:0] trial;
    wire [32:0] diff;
    wire        fits;

    assign trial = check ? rem : {rem[31:0], bits[54]};

    gather_enum_add #(
        .WIDTH (33),
        .CHUNK (11)
    ) u_sub (
        .a    (trial),
        .b    (~{1'b0, den}),
        .cin  (1'b1),
        .sum  (diff),
        .cout (fits)
    );

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            check <= 1'b0;
            left <= 6'd0;
            overflow <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            check <= 1'b1;
            left <= count;
            overflow <= 1'b0;
        end else if (busy) begin
            if (check) begin
                check <= 1'b0;
                overflow <= fits;
                busy <= ~fits;
            end else begin
                left <= left - 6'd1;
                busy <= (left != 6'd1);
            end
        end
    end

    // REMAINDER AND QUOTIENT
    always @(posedge clk) begin
        if (start) begin
            rem <= num_hi;
            bits <= num_lo;
            quotient <= 33'd0;
        end else if (busy && !check) begin
            rem <= fits ? diff : trial;
            bits <= {bits[53:0], 1'b0};
            quotient <= {quotient[31:0], fits};
        end
    end

endmodule
