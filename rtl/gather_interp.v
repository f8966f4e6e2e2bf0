// Bilinear interpolation of the band samples and the 1/W^2 weighted contribution.
module gather_interp (
    input  wire [5:0]  stage_clk,       // pipeline stages 10 to 15
    input  wire [31:0] row_word,        // {s(r, iu+1), s(r, iu)}
    input  wire [31:0] next_row_word,   // {s(r+1, iu+1), s(r+1, iu)}
    input  wire [7:0]  frac_u,
    input  wire [7:0]  frac_v,
    input  wire [15:0] weight,          // w2 = rnd(rW*rW, 16)
    output reg  [19:0] contribution
);

    // CORNER DIFFERENCES
    wire signed [15:0] s00 = row_word[15:0];
    wire signed [15:0] s01 = row_word[31:16];
    wire signed [15:0] s10 = next_row_word[15:0];
    wire signed [15:0] s11 = next_row_word[31:16];

    wire signed [16:0] diff_u    = s01 - s00;
    wire signed [16:0] diff_v    = s10 - s00;
    wire signed [16:0] diff_next = s11 - s10;
    wire signed [17:0] diff_uv   = diff_next - diff_u;

    reg signed [15:0] base_10;
    reg signed [16:0] diff_u_10;
    reg signed [16:0] diff_v_10;
    reg signed [17:0] diff_uv_10;
    reg        [7:0]  frac_u_10;
    reg        [7:0]  frac_v_10;
    reg        [15:0] weight_10;

    always @(posedge stage_clk[0]) begin
        base_10    <= s00;
        diff_u_10  <= diff_u;
        diff_v_10  <= diff_v;
        diff_uv_10 <= diff_uv;
        frac_u_10  <= frac_u;
        frac_v_10  <= frac_v;
        weight_10  <= weight;
    end

    // TOP ROW AND ROW STEP
    // top = s00*(256-fu) + s01*fu, and bot - top from the same identity.
    wire signed [8:0]  frac_u_signed = {1'b0, frac_u_10};
    wire signed [23:0] top  = base_10 * 24'sd256 + diff_u_10 * frac_u_signed;
    wire signed [24:0] step = diff_v_10 * 25'sd256 + diff_uv_10 * frac_u_signed;

    reg signed [23:0] top_11;
    reg signed [24:0] step_11;
    reg        [7:0]  frac_v_11;
    reg        [15:0] weight_11;

    always @(posedge stage_clk[1]) begin
        top_11    <= top;
        step_11   <= step;
        frac_v_11 <= frac_v_10;
        weight_11 <= weight_10;
    end

    // INTERPOLATED VALUE
    wire signed [8:0]  frac_v_signed = {1'b0, frac_v_11};
    wire signed [31:0] value = top_11 * 32'sd256 + step_11 * frac_v_signed;

    reg signed [31:0] value_12;
    reg        [15:0] weight_12;

    always @(posedge stage_clk[2]) begin
        value_12  <= value;
        weight_12 <= weight_11;
    end

    // ROUND TO Q.8
    wire        round_up = value_12[7] & ((|value_12[6:0]) | ~value_12[31]);
    wire [23:0] rounded  = value_12[31:8] + {23'd0, round_up};

    reg [23:0] rounded_13;
    reg [15:0] weight_13;

    always @(posedge stage_clk[3]) begin
        rounded_13 <= rounded;
        weight_13  <= weight_12;
    end

    // WEIGHT PRODUCT
    // The 24x16 product is split at bit 12 of the value. The low half carries
    // the rounding constant 2^19 - [value < 0] of rnd(., 20).
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [28:0] low_product  = rounded_13[11:0] * weight_13 + 29'd524288 - {28'd0, rounded_13[23]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [16:0] weight_signed = {1'b0, weight_13};
    wire signed [27:0] high_product = $signed(rounded_13[23:12]) * weight_signed;

    reg        [16:0] low_14;
    reg signed [27:0] high_14;

    always @(posedge stage_clk[4]) begin
        low_14  <= low_product[28:12];
        high_14 <= high_product;
    end

    // CONTRIBUTION
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [27:0] weighted = high_14 + {11'd0, low_14};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge stage_clk[5]) begin
        contribution <= weighted[27:8];
    end

endmodule
