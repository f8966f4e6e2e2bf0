// Clamped ceiling of a plane height in Q.16, from the height minus one.
module gather_enum_zbound (
    input  wire [24:0] whole,        // height minus one, bits 40:16
    input  wire [7:0]  z_lo,
    input  wire [7:0]  z_hi,
    input  wire [8:0]  z_cap,
    output wire [8:0]  bound
);

    wire        upper_zero;
    wire        at_top;
    wire        below;

    assign upper_zero = (whole[23:8] == 16'd0);
    assign at_top = ~whole[24] & (~upper_zero | (whole[7:0] >= z_hi));
    assign below = whole[24] | (upper_zero & (whole[7:0] < z_lo));
    assign bound = at_top ? z_cap : below ? {1'b0, z_lo} : ({1'b0, whole[7:0]} + 9'd1);

endmodule
