// Signed 17x17 multiplier summing weighted products into a 64-bit accumulator.
module intake_mac (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        issue,
    input  wire        clear,
    input  wire        negate,
    input  wire [1:0]  shift,       // product weight 2^(16*shift)
    input  wire [16:0] factor_a,
    input  wire [16:0] factor_b,
    output wire [63:0] acc,
    output wire        idle
);

    // CLOCK GATE
    reg        held_valid;
    reg        sum_valid;
    reg  [2:0] carry;

    wire mac_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (issue | held_valid | sum_valid | (|carry)),
        .test_enable (scan_en),
        .gated_clk   (mac_clk)
    );

    // OPERAND STAGE
    reg               held_clear;
    reg               held_negate;
    reg        [1:0]  held_shift;
    reg signed [16:0] held_a;
    reg signed [16:0] held_b;

    always @(posedge mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= issue;
        end
    end

    always @(posedge mac_clk) begin
        held_clear  <= clear;
        held_negate <= negate;
        held_shift  <= shift;
        held_a      <= factor_a;
        held_b      <= factor_b;
    end

    // PRODUCT STAGE
    reg               sum_clear;
    reg               sum_negate;
    reg        [1:0]  sum_shift;
    reg signed [33:0] product;

    always @(posedge mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= held_valid;
        end
    end

    always @(posedge mac_clk) begin
        sum_clear  <= held_clear;
        sum_negate <= held_negate;
        sum_shift  <= held_shift;
        product    <= held_a * held_b;
    end

    // ACCUMULATOR
    // Each 16-bit chunk keeps its carry out in a flop that the next chunk
    // takes one cycle later, so no carry runs further than 17 bits in a
    // cycle. The sum is exact once the carries have drained to zero.
    reg [63:0] term;

    always @(*) begin
        case (sum_shift)
            2'd0:    term = {{30{product[33]}}, product};
            2'd1:    term = {{14{product[33]}}, product, 16'd0};
            2'd2:    term = {product[31:0], 32'd0};
            default: term = {product[15:0], 48'd0};
        endcase
        if (!sum_valid) begin
            term = 64'd0;
        end else if (sum_negate) begin
            term = ~term;
        end
    end

    reg  [15:0] chunk [0:3];

    wire        fresh = sum_valid & sum_clear;

    wire [15:0] base0 = fresh ? 16'd0 : chunk[0];
    wire [15:0] base1 = fresh ? 16'd0 : chunk[1];
    wire [15:0] base2 = fresh ? 16'd0 : chunk[2];
    wire [15:0] base3 = fresh ? 16'd0 : chunk[3];
    wire [2:0]  carry_in = fresh ? 3'd0 : carry;

    wire [16:0] next0 = {1'b0, base0} + {1'b0, term[15:0]}  + {16'd0, sum_valid & sum_negate};
    wire [16:0] next1 = {1'b0, base1} + {1'b0, term[31:16]} + {16'd0, carry_in[0]};
    wire [16:0] next2 = {1'b0, base2} + {1'b0, term[47:32]} + {16'd0, carry_in[1]};
    wire [15:0] next3 = base3 + term[63:48] + {15'd0, carry_in[2]};

    always @(posedge mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk[0] <= 16'd0;
            chunk[1] <= 16'd0;
            chunk[2] <= 16'd0;
            chunk[3] <= 16'd0;
            carry    <= 3'd0;
        end else begin
            chunk[0] <= next0[15:0];
            chunk[1] <= next1[15:0];
            chunk[2] <= next2[15:0];
            chunk[3] <= next3;
            carry    <= {next2[16], next1[16], next0[16]};
        end
    end

    assign acc  = {chunk[3], chunk[2], chunk[1], chunk[0]};
    assign idle = ~held_valid & ~sum_valid & ~(|carry);

endmodule
