// Restoring divider giving one quotient bit a cycle after an overflow check.
module gather_divider (
    input  wire        clk,
    input  wire        data_clk,   // gated with data_load
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] num_hi,     // initial remainder
    input  wire [40:0] num_lo,     // further dividend bits, first at bit 40, zeros after them
    input  wire [5:0]  count,      // quotient bits
    input  wire [31:0] den,        // held until busy falls
    output reg         busy,
    output wire        data_load,
    output reg  [32:0] quotient,
    output reg         overflow
);

    reg        check;
    reg [5:0]  left;
    reg [31:0] rem;
    reg [40:0] bits;

    // TRIAL SUBTRACTION
    wire [32:0] trial;
    wire [33:0] diff;
    wire        fits;

    assign trial = check ? {1'b0, rem} : {rem, bits[40]};
    assign diff = {1'b0, trial} - {2'b0, den};
    assign fits = ~diff[33];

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
    // After the check the remainder stays below den, so 32 bits hold it.
    assign data_load = start | (busy & ~check);

    always @(posedge data_clk) begin
        if (start) begin
            rem <= num_hi;
            bits <= num_lo;
            quotient <= 33'd0;
        end else begin
            rem <= fits ? diff[31:0] : trial[31:0];
            bits <= {bits[39:0], 1'b0};
            quotient <= {quotient[31:0], fits};
        end
    end

endmodule
