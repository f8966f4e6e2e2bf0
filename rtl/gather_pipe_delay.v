// Side-band field carried alongside the per-voxel pipeline, one register per stage.
module gather_pipe_delay #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input  wire [DEPTH-1:0] stage_clk,  // gated stage clocks, first stage in bit 0
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    wire [WIDTH*(DEPTH+1)-1:0] chain;

    assign chain[WIDTH-1:0] = data_in;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_stage
            reg [WIDTH-1:0] value;

            always @(posedge stage_clk[k]) begin
                value <= chain[WIDTH * k +: WIDTH];
            end

            assign chain[WIDTH * (k + 1) +: WIDTH] = value;
        end
    endgenerate

    assign data_out = chain[WIDTH * DEPTH +: WIDTH];

endmodule
