// Two-port 512x16 SRAM with registered read data on both ports.
module sram_2p_512x16 (
    input  wire        clk,
    input  wire        a_men,
    input  wire        a_ren,
    input  wire [8:0]  a_addr,
    output reg  [15:0] a_dout,
    input  wire        b_men,
    input  wire        b_wen,
    input  wire [8:0]  b_addr,
    input  wire [15:0] b_din
);

    wire [15:0] a_q;
    wire [15:0] b_q;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (16'h0000),
        .A_DLY       (1'b1),
        .A_DOUT      (a_q),
        .A_BM        (16'h0000),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (16'h0000),
        .A_BIST_BM   (16'h0000),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_q),
        .B_BM        (16'hffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'h000),
        .B_BIST_DIN  (16'h0000),
        .B_BIST_BM   (16'h0000)
    );

    // DOUT register at the pins
    always @(posedge clk) begin
        a_dout <= a_q;
    end

endmodule
