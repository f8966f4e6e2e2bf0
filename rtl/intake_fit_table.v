// Least-squares fit constants indexed by the count of valid samples.
module intake_fit_table (
    input  wire [4:0]         count,
    output reg  signed [27:0] coef_a,
    output reg  signed [27:0] coef_b,
    output reg  signed [27:0] coef_c,
    output reg  signed [27:0] coef_d
);

    // The values follow the formula of the plan and specification, section
    // Fit constants, scaled by 2^22 and rounded half away from zero. A count
    // of 0 cannot follow a restart and reads as a count of 1.
    always @(*) begin
        case (count)
            5'd2: begin
                coef_a = -28'sd58720256;
                coef_b = 28'sd4194304;
                coef_c = -28'sd121634816;
                coef_d = 28'sd8388608;
            end
            5'd3: begin
                coef_a = -28'sd27962027;
                coef_b = 28'sd2097152;
                coef_c = -28'sd29360128;
                coef_d = 28'sd2097152;
            end
            5'd4: begin
                coef_a = -28'sd15938355;
                coef_b = 28'sd1258291;
                coef_c = -28'sd11324621;
                coef_d = 28'sd838861;
            end
            5'd5: begin
                coef_a = -28'sd10066330;
                coef_b = 28'sd838861;
                coef_c = -28'sd5452595;
                coef_d = 28'sd419430;
            end
            5'd6: begin
                coef_a = -28'sd6790778;
                coef_b = 28'sd599186;
                coef_c = -28'sd2995931;
                coef_d = 28'sd239675;
            end
            5'd7: begin
                coef_a = -28'sd4793490;
                coef_b = 28'sd449390;
                coef_c = -28'sd1797559;
                coef_d = 28'sd149797;
            end
            5'd8: begin
                coef_a = -28'sd3495253;
                coef_b = 28'sd349525;
                coef_c = -28'sd1148440;
                coef_d = 28'sd99864;
            end
            5'd9: begin
                coef_a = -28'sd2609789;
                coef_b = 28'sd279620;
                coef_c = -28'sd768956;
                coef_d = 28'sd69905;
            end
            5'd10: begin
                coef_a = -28'sd1982762;
                coef_b = 28'sd228780;
                coef_c = -28'sd533821;
                coef_d = 28'sd50840;
            end
            5'd11: begin
                coef_a = -28'sd1525201;
                coef_b = 28'sd190650;
                coef_c = -28'sd381300;
                coef_d = 28'sd38130;
            end
            5'd12: begin
                coef_a = -28'sd1183009;
                coef_b = 28'sd161319;
                coef_c = -28'sd278643;
                coef_d = 28'sd29331;
            end
            5'd13: begin
                coef_a = -28'sd921825;
                coef_b = 28'sd138274;
                coef_c = -28'sd207411;
                coef_d = 28'sd23046;
            end
            5'd14: begin
                coef_a = -28'sd719024;
                coef_b = 28'sd119837;
                coef_c = -28'sd156710;
                coef_d = 28'sd18437;
            end
            5'd15: begin
                coef_a = -28'sd559241;
                coef_b = 28'sd104858;
                coef_c = -28'sd119837;
                coef_d = 28'sd14980;
            end
            5'd16: begin
                coef_a = -28'sd431767;
                coef_b = 28'sd92521;
                coef_c = -28'sd92521;
                coef_d = 28'sd12336;
            end
            default: begin
                coef_a = 28'sd4194304;
                coef_b = 28'sd0;
                coef_c = 28'sd0;
                coef_d = 28'sd0;
            end
        endcase
    end

endmodule
