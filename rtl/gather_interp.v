// Bilinear interpolation of the band samples and the 1/W^2 weighted contribution.
module gather_interp (
    input  wire [3:0]  stage_clk,       // pipeline stages 11 to 14
    input  wire [31:0] row_word,        // {s(r, iu+1), s(r, iu)}
    input  wire [31:0] next_row_word,   // {s(r+1, iu+1), s(r+1, iu)}
    input  wire [7:0]  frac_u,
    input  wire [7:0]  frac_v,
    input  wire [15:0] weight,          // rnd(rW*rW, 16)
    output wire [19:0] contribution     // from the last stage registers
);

    // CORNER DIFFERENCES
    // The double difference is one sum of the four corners, so that it does
    // not wait for the single differences.
    wire signed [15:0] s00 = row_word[15:0];
    wire signed [15:0] s01 = row_word[31:16];
    wire signed [15:0] s10 = next_row_word[15:0];
    wire signed [15:0] s11 = next_row_word[31:16];

    wire signed [16:0] diff_u  = s01 - s00;
    wire signed [16:0] diff_v  = s10 - s00;
    wire signed [17:0] diff_uv = {{2{s11[15]}}, s11} - {{2{s10[15]}}, s10} - {{2{s01[15]}}, s01} + {{2{s00[15]}}, s00};

    reg signed [15:0] base_11;
    reg signed [16:0] diff_u_11;
    reg signed [16:0] diff_v_11;
    reg signed [17:0] diff_uv_11;
    reg        [7:0]  frac_u_11;
    reg        [7:0]  frac_v_11;
    reg        [15:0] weight_11;

    always @(posedge stage_clk[0]) begin
        base_11    <= s00;
        diff_u_11  <= diff_u;
        diff_v_11  <= diff_v;
        diff_uv_11 <= diff_uv;
        frac_u_11  <= frac_u;
        frac_v_11  <= frac_v;
        weight_11  <= weight;
    end

    // TOP ROW AND ROW STEP
    // top = s00*(256-fu) + s01*fu, and bot - top from the same identity.
    wire signed [8:0]  frac_u_signed = {1'b0, frac_u_11};
    wire signed [23:0] top  = base_11 * 24'sd256 + diff_u_11 * frac_u_signed;
    wire signed [24:0] step = diff_v_11 * 25'sd256 + diff_uv_11 * frac_u_signed;

    reg signed [23:0] top_12;
    reg signed [24:0] step_12;
    reg        [7:0]  frac_v_12;
    reg        [15:0] weight_12;

    always @(posedge stage_clk[1]) begin
        top_12    <= top;
        step_12   <= step;
        frac_v_12 <= frac_v_11;
        weight_12 <= weight_11;
    end

    // INTERPOLATED VALUE
    // The value is stored as floor(val/256) and the bit that rounds it to
    // rnd(val, 8).
    wire signed [8:0]  frac_v_signed = {1'b0, frac_v_12};
    wire signed [31:0] value = top_12 * 32'sd256 + step_12 * frac_v_signed;
    wire               round_up = value[7] & ((|value[6:0]) | ~value[31]);

    reg signed [23:0] value_13;
    reg               round_up_13;
    reg        [15:0] weight_13;

    always @(posedge stage_clk[2]) begin
        value_13    <= value[31:8];
        round_up_13 <= round_up;
        weight_13   <= weight_12;
    end

    // CONTRIBUTION
    // cont = rnd(rnd(val, 8)*w2, 20) as one sum, with up*w2 for the rounding
    // of val and 2^19 - [val < 0] for the final rounding. When floor(val/256)
    // is -1 and up is set the product is zero and the sign term has no effect.
    wire signed [41:0] round_term = $signed({26'd0, round_up_13 ? weight_13 : 16'd0});
    wire signed [41:0] sign_term  = $signed({22'd0, ~value_13[23], {19{value_13[23]}}});

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [41:0] weighted = value_13 * $signed({1'b0, weight_13}) + round_term + sign_term;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [19:0] contribution_14;

    always @(posedge stage_clk[3]) begin
        contribution_14 <= weighted[39:20];
    end

    assign contribution = contribution_14;

endmodule
