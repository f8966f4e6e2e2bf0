// Reciprocal of the projected depth W from a seed table and one Newton step.
module gather_recip (
    input  wire        seed_clk,
    input  wire        step_clk,
    input  wire        result_clk,
    input  wire [15:0] fraction,        // W - 2^16
    output reg  [14:0] recip,           // 1/W - 2^15, Q1.16
    output reg  [14:0] recip_copy       // the same, for a second reader
);

    // SEED TABLE
    // Every seed lies in [2^15, 2^16), so bit 15 is left out of the table.
    wire [1919:0] seed_table;

    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_seed
            localparam [31:0] SEED = (32'd33554432 + 32'd257 + 2 * i) / (32'd514 + 4 * i);

            assign seed_table[15 * i +: 15] = SEED[14:0];
        end
    endgenerate

    // The seed is looked up as the fraction enters and registered beside it.
    reg [15:0] seed_fraction;
    reg [14:0] seed;

    always @(posedge seed_clk) begin
        seed_fraction <= fraction;
        seed          <= seed_table[15 * fraction[15:9] +: 15];
    end

    // NEWTON ERROR
    // q = ((W*r0 + 32767) >> 16) - 2^16 lies in [-255, 254] for every W, so
    // it is bits 24:16 of the sum read as a signed 9-bit number.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] depth_product = {9'd1, seed_fraction} * {1'b1, seed} + 25'd32767;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [8:0]  error;
    reg        [14:0] step_seed;

    always @(posedge step_clk) begin
        error     <= depth_product[24:16];
        step_seed <= seed;
    end

    // REFINED RECIPROCAL
    // rW = r0 + ((2^15 - r0*q) >> 16), which never reaches 2^16. The result
    // is registered twice so that each of its two readers drives half the
    // load.
    wire signed [16:0] seed_signed = {2'b01, step_seed};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0] refined = $signed({2'b01, step_seed, 16'h8000}) - seed_signed * error;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge result_clk) begin
        recip      <= refined[30:16];
        recip_copy <= refined[30:16];
    end

endmodule
