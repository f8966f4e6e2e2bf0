// Reciprocal of the projected depth W from a seed table and one Newton step.
module gather_recip (
    input  wire        seed_clk,
    input  wire        step_clk,
    input  wire        result_clk,
    input  wire [15:0] fraction,        // W - 2^16
    output reg  [15:0] recip            // 1/W, Q1.16
);

    // SEED TABLE
    wire [2047:0] seed_table;

    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_seed
            localparam [31:0] SEED = (32'd33554432 + 32'd257 + 2 * i) / (32'd514 + 4 * i);

            assign seed_table[16 * i +: 16] = SEED[15:0];
        end
    endgenerate

    // SEED
    reg [15:0] seed;
    reg [15:0] seed_fraction;

    always @(posedge seed_clk) begin
        seed          <= seed_table[16 * fraction[15:9] +: 16];
        seed_fraction <= fraction;
    end

    // NEWTON ERROR
    // e = rnd(2^33 - W*r0, 16) = 2^17 - ((W*r0 + 32767) >> 16), kept as the
    // 17-bit complement of that quotient so that the +1 folds into the next product.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] depth_product = {1'b1, seed_fraction} * seed + 33'd32767;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [16:0] error_high;
    reg  [15:0] step_seed;

    always @(posedge step_clk) begin
        error_high <= depth_product[32:16];
        step_seed  <= seed;
    end

    // REFINED RECIPROCAL
    // r0*e + 2^15 stays below 2^32 for every W in [1, 2), so rW never reaches
    // 65536 and the clamp of the formula is left out.
    wire [16:0] error_term = ~error_high;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] refined    = step_seed * error_term + {16'd0, step_seed} + 32'd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge result_clk) begin
        recip <= refined[31:16];
    end

endmodule
