// Bilinear interpolation of the band samples and the 1/W^2 weighted contribution.
module gather_interp (
    input  wire [3:0]  stage_clk,       // pipeline stages 10 to 13
    input  wire [31:0] row_word,        // {s(r, iu+1), s(r, iu)}
    input  wire [31:0] next_row_word,   // {s(r+1, iu+1), s(r+1, iu)}
    input  wire [7:0]  frac_u,
    input  wire [7:0]  frac_v,
    input  wire [15:0] weight,          // w2 = rnd(rW*rW, 16)
    output wire [19:0] contribution     // from the last stage registers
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

    // WEIGHT PRODUCT
    // rnd(val, 8) is floor(val / 256) + up, and up*w2 joins the low half of
    // the 24x16 product, which is split at bit 12 of the rounded value. The
    // low half also carries 2^19 - [val < 0] of rnd(., 20). A floor of -1 that
    // rounds up to 0 gives a zero product, where that sign has no effect.
    wire        round_up = value_12[7] & ((|value_12[6:0]) | ~value_12[31]);
    wire [15:0] round_term = round_up ? weight_12 : 16'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        [28:0] low_product  = value_12[19:8] * weight_12 + {13'd0, round_term}
                                      + 29'd524288 - {28'd0, value_12[31]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [16:0] weight_signed = {1'b0, weight_12};
    wire signed [27:0] high_product = $signed(value_12[31:20]) * weight_signed;

    reg        [16:0] low_13;
    reg signed [27:0] high_13;

    always @(posedge stage_clk[3]) begin
        low_13  <= low_product[28:12];
        high_13 <= high_product;
    end

    // CONTRIBUTION
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [27:0] weighted = high_13 + {11'd0, low_13};
    /* verilator lint_on UNUSEDSIGNAL */

    assign contribution = weighted[27:8];

endmodule
