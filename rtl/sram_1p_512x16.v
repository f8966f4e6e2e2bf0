// Single-port 512x16 SRAM with registered read data.
module sram_1p_512x16 (
    input  wire        clk,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [15:0] din,
    output reg  [15:0] dout
);

    wire [15:0] q;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (q),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (16'h0000),
        .A_BIST_BM   (16'h0000)
    );

    // DOUT register at the pins
    always @(posedge clk) begin
        dout <= q;
    end

endmodule
