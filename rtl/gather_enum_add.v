// Carry-select adder made of short ripple chunks.
module gather_enum_add #(
    parameter WIDTH = 42,
    parameter CHUNK = 11
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             cin,
    output wire [WIDTH-1:0] sum,
    output wire             cout
);

    localparam CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

    wire [CHUNKS:0] carry;

    assign carry[0] = cin;

    genvar i;
    generate
        for (i = 0; i < CHUNKS; i = i + 1) begin : g_chunk
            localparam LO = i * CHUNK;
            localparam HI = (LO + CHUNK > WIDTH) ? WIDTH - 1 : LO + CHUNK - 1;
            localparam N = HI - LO + 1;

            wire [N:0] sum0;
            wire [N:0] sum1;

            assign sum0 = {1'b0, a[HI:LO]} + {1'b0, b[HI:LO]};
            assign sum1 = {1'b0, a[HI:LO]} + {1'b0, b[HI:LO]} + {{N{1'b0}}, 1'b1};
            assign sum[HI:LO] = carry[i] ? sum1[N-1:0] : sum0[N-1:0];
            assign carry[i+1] = carry[i] ? sum1[N] : sum0[N];
        end
    endgenerate

    assign cout = carry[CHUNKS];

endmodule
