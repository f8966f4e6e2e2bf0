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
    reg        partial_valid;
    reg        pair_valid;
    reg        sum_valid;
    reg  [2:0] carry;

    wire mac_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (issue | held_valid | partial_valid | pair_valid | sum_valid | (|carry)),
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

    // BYTE PRODUCTS
    // The factors' bytes multiply unsigned, with a = a_u - 2^17 a[16] for the
    // unsigned a_u of the same bits. Modulo 2^34 the product is then a_u b_u
    // less 2^17 times the correction, b_u for a negative a plus a_u for a
    // negative b.
    reg        partial_clear;
    reg        partial_negate;
    reg [1:0]  partial_shift;
    reg [15:0] low_by_low;      // a[7:0] x b[7:0]
    reg [16:0] low_by_high;     // a[7:0] x b[16:8]
    reg [16:0] high_by_low;     // a[16:8] x b[7:0]
    reg [17:0] high_by_high;    // a[16:8] x b[16:8]
    reg [16:0] correction;      // modulo 2^17

    always @(posedge mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= held_valid;
        end
    end

    always @(posedge mac_clk) begin
        partial_clear  <= held_clear;
        partial_negate <= held_negate;
        partial_shift  <= held_shift;
        low_by_low     <= held_a[7:0] * held_b[7:0];
        low_by_high    <= held_a[7:0] * held_b[16:8];
        high_by_low    <= held_a[16:8] * held_b[7:0];
        high_by_high   <= held_a[16:8] * held_b[16:8];
        correction     <= (held_a[16] ? held_b[16:0] : 17'd0) + (held_b[16] ? held_a[16:0] : 17'd0);
    end

    // PRODUCTS OF THE BYTES OF B
    wire [16:0] low_top = high_by_low + {9'd0, low_by_low[15:8]};
    wire [17:0] high_top = high_by_high + {9'd0, low_by_high[16:8]} - {correction, 1'b0};

    reg        pair_clear;
    reg        pair_negate;
    reg [1:0]  pair_shift;
    reg [24:0] pair_low;        // a_u x b[7:0]
    reg [25:0] pair_high;       // a_u x b[16:8] less 2^9 x correction, modulo 2^26

    always @(posedge mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= partial_valid;
        end
    end

    always @(posedge mac_clk) begin
        pair_clear  <= partial_clear;
        pair_negate <= partial_negate;
        pair_shift  <= partial_shift;
        pair_low    <= {low_top, low_by_low[7:0]};
        pair_high   <= {high_top, low_by_high[7:0]};
    end

    // PRODUCT STAGE
    wire [25:0] product_top = pair_high + {9'd0, pair_low[24:8]};

    reg               sum_clear;
    reg               sum_negate;
    reg        [1:0]  sum_shift;
    reg signed [33:0] product;

    always @(posedge mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= pair_valid;
        end
    end

    always @(posedge mac_clk) begin
        sum_clear  <= pair_clear;
        sum_negate <= pair_negate;
        sum_shift  <= pair_shift;
        product    <= {product_top, pair_low[7:0]};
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
    assign idle = ~held_valid & ~partial_valid & ~pair_valid & ~sum_valid & ~(|carry);

endmodule
