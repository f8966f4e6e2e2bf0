// Voxel update: old value from the controller plus the head contribution, saturated.
module gather_voxel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,
    input  wire        vox_in_valid,
    input  wire [31:0] vox_in_data,
    input  wire        has_entry,
    input  wire [19:0] head_cont,
    output wire        retire,
    output reg         vox_out_valid,
    output reg  [31:0] vox_out_data,
    output wire        err_vox_unexpected,
    output reg         saturated_sent,
    output wire        active
);

    // PORT OPEN
    // vox_in is ignored after reset until the run enable has been set once.
    reg open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
        end else if (run) begin
            open <= 1'b1;
        end
    end

    // INPUT REGISTER
    reg        in_valid;
    reg [31:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= vox_in_valid & open;
        end
    end

    always @(posedge clk) begin
        in_data <= vox_in_data;
    end

    assign retire             = in_valid & has_entry;
    assign err_vox_unexpected = in_valid & ~has_entry;

    // SATURATING ADD
    wire [32:0] sum = {in_data[31], in_data} + {{13{head_cont[19]}}, head_cont};

    // The contribution is a sign-extended 20-bit word, so the sum leaves the
    // 32-bit range only from an old value whose upper 12 bits are 0x7ff, with
    // a carry out of the low 20 bits, or 0x800, with a negative contribution
    // and no carry. The overflow then waits for the 20-bit carry in place of
    // the whole sum.
    wire [20:0] low_sum   = {1'b0, in_data[19:0]} + {1'b0, head_cont};
    wire        below_max = (in_data[31:20] == 12'h7ff);
    wire        at_min    = (in_data[31:20] == 12'h800);
    wire        overflow  = head_cont[19] ? (at_min & ~low_sum[20]) : (below_max & low_sum[20]);
    wire [31:0] saturated = !overflow ? sum[31:0] :
                            sum[32] ? 32'h80000000 : 32'h7fffffff;

    // OUTPUT REGISTER
    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (retire),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // The event rises with vox_out_valid, in the cycle that the saturated
    // value is on vox_out.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vox_out_valid  <= 1'b0;
            saturated_sent <= 1'b0;
        end else begin
            vox_out_valid  <= retire;
            saturated_sent <= retire & overflow;
        end
    end

    always @(posedge out_clk) begin
        vox_out_data <= saturated;
    end

    assign active = vox_out_valid;

endmodule
