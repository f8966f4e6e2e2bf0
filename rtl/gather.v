// Gather unit: band fill, voxel enumeration, per-voxel pipeline and voxel update.
module gather (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,

    input  wire        band_valid,
    output wire        band_ready,
    input  wire [15:0] band_data,
    input  wire        band_first,
    input  wire        band_last,

    output wire        vox_req_valid,
    input  wire        vox_req_ready,
    output wire [23:0] vox_req_addr,
    input  wire        vox_in_valid,
    input  wire [31:0] vox_in_data,
    output wire        vox_out_valid,
    output wire [31:0] vox_out_data,

    input  wire        gather_committed,
    output wire        gather_take,
    input  wire [19:0] p11,
    input  wire [19:0] p12,
    input  wire [19:0] p13,
    input  wire [27:0] p14,
    input  wire [19:0] p21,
    input  wire [19:0] p22,
    input  wire [19:0] p23,
    input  wire [27:0] p24,
    input  wire [19:0] p31,
    input  wire [19:0] p32,
    input  wire [19:0] p33,
    input  wire [27:0] p34,
    input  wire [23:0] vol_lo,
    input  wire [23:0] vol_hi,

    output wire        band0_men,
    output wire        band0_wen,
    output wire        band0_ren,
    output wire [8:0]  band0_addr,
    output wire [31:0] band0_din,
    input  wire [31:0] band0_dout,
    output wire        band1_men,
    output wire        band1_wen,
    output wire        band1_ren,
    output wire [8:0]  band1_addr,
    output wire [31:0] band1_din,
    input  wire [31:0] band1_dout,
    output wire        band2_men,
    output wire        band2_wen,
    output wire        band2_ren,
    output wire [8:0]  band2_addr,
    output wire [31:0] band2_din,
    input  wire [31:0] band2_dout,
    output wire        band3_men,
    output wire        band3_wen,
    output wire        band3_ren,
    output wire [8:0]  band3_addr,
    output wire [31:0] band3_din,
    input  wire [31:0] band3_dout,

    output wire        err_band_frame,
    output wire        err_geometry,
    output wire        err_vox_unexpected,
    output wire        voxel_saturated,
    output wire        gather_busy
);

    // UNIT WIRES
    wire        pipe_empty;
    wire        stall;
    wire [17:0] filled_seq;
    wire        band_cut;
    wire [17:0] view_base;
    wire [17:0] cur_seq;
    wire        enum_valid;
    wire [7:0]  enum_x;
    wire [7:0]  enum_y;
    wire [7:0]  enum_z;
    wire [7:0]  enum_pass;
    wire [29:0] enum_base_u;
    wire [29:0] enum_base_v;
    wire [29:0] enum_base_w;
    wire        enum_busy;

    wire        fill_active;
    wire [1:0]  fill_sram;
    wire        fill_we;
    wire [8:0]  fill_addr;
    wire [31:0] fill_data;

    wire [3:0]  read_en;
    wire [8:0]  read_addr;
    wire        front_valid;
    wire [7:0]  front_pass;
    wire        pipe_active;
    wire        out_valid;
    wire [23:0] out_addr;
    wire [19:0] out_cont;

    wire        retire;
    wire [19:0] head_cont;
    wire        has_entry;
    wire        fifo_idle;
    wire        voxel_active;

    // RETIRE POINT
    // The fill may write row s only while s < front_seq + 4, which keeps it
    // off every band SRAM that a voxel up to the capture stage still reads.
    // view_base can move on to the next view while the last voxels of a view
    // are in flight, so the base of the voxels in the pipeline is kept here.
    reg  [17:0] pipe_base;
    wire [17:0] front_seq = front_valid ? pipe_base + {10'd0, front_pass} : cur_seq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_base <= 18'd0;
        end else if (enum_valid & ~stall) begin
            pipe_base <= view_base;
        end
    end

    // A view starts, and takes its matrix, only while pipe_empty holds. Stage 0
    // of the pipeline is the last stage that reads P.
    assign pipe_empty  = ~pipe_active & fifo_idle & ~voxel_active;
    assign gather_busy = enum_busy | ~pipe_empty;

    // BAND FILL
    gather_band_fill u_fill (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .run            (run),
        .band_valid     (band_valid),
        .band_ready     (band_ready),
        .band_data      (band_data),
        .band_first     (band_first),
        .band_last      (band_last),
        .front_seq      (front_seq),
        .filled_seq     (filled_seq),
        .band_cut       (band_cut),
        .fill_active    (fill_active),
        .fill_sram      (fill_sram),
        .fill_we        (fill_we),
        .fill_addr      (fill_addr),
        .fill_data      (fill_data),
        .err_band_frame (err_band_frame)
    );

    // ENUMERATOR
    gather_enumerator u_enum (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .p11              (p11),
        .p12              (p12),
        .p14              (p14),
        .p21              (p21),
        .p22              (p22),
        .p23              (p23),
        .p24              (p24),
        .p31              (p31),
        .p32              (p32),
        .p33              (p33),
        .p34              (p34),
        .vol_lo           (vol_lo),
        .vol_hi           (vol_hi),
        .gather_committed (gather_committed),
        .gather_take      (gather_take),
        .pipe_empty       (pipe_empty),
        .filled_seq       (filled_seq),
        .band_cut         (band_cut),
        .view_base        (view_base),
        .cur_seq          (cur_seq),
        .vox_valid        (enum_valid),
        .vox_x            (enum_x),
        .vox_y            (enum_y),
        .vox_z            (enum_z),
        .vox_pass         (enum_pass),
        .vox_base_u       (enum_base_u),
        .vox_base_v       (enum_base_v),
        .vox_base_w       (enum_base_w),
        .vox_stall        (stall),
        .err_geometry     (err_geometry),
        .busy             (enum_busy)
    );

    // PER-VOXEL PIPELINE
    gather_pipe u_pipe (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .stall         (stall),
        .p13           (p13),
        .p23           (p23),
        .p33           (p33),
        .view_base_low (view_base[1:0]),
        .vox_valid     (enum_valid),
        .vox_x         (enum_x),
        .vox_y         (enum_y),
        .vox_z         (enum_z),
        .vox_pass      (enum_pass),
        .vox_base_u    (enum_base_u),
        .vox_base_v    (enum_base_v),
        .vox_base_w    (enum_base_w),
        .band_ren      (read_en),
        .band_raddr    (read_addr),
        .band0_dout    (band0_dout),
        .band1_dout    (band1_dout),
        .band2_dout    (band2_dout),
        .band3_dout    (band3_dout),
        .front_valid   (front_valid),
        .front_pass    (front_pass),
        .active        (pipe_active),
        .out_valid     (out_valid),
        .out_addr      (out_addr),
        .out_cont      (out_cont)
    );

    // BAND SRAM PORTS
    // The fill owns an SRAM only while its row is retired, so it never meets
    // a read of the pipeline and simply takes the port when active.
    wire [3:0] fill_owns;

    assign fill_owns[0] = fill_active & (fill_sram == 2'd0);
    assign fill_owns[1] = fill_active & (fill_sram == 2'd1);
    assign fill_owns[2] = fill_active & (fill_sram == 2'd2);
    assign fill_owns[3] = fill_active & (fill_sram == 2'd3);

    assign band0_men  = fill_owns[0] | read_en[0];
    assign band0_wen  = fill_owns[0] & fill_we;
    assign band0_ren  = ~fill_owns[0] & read_en[0];
    assign band0_addr = fill_owns[0] ? fill_addr : read_addr;
    assign band0_din  = fill_data;

    assign band1_men  = fill_owns[1] | read_en[1];
    assign band1_wen  = fill_owns[1] & fill_we;
    assign band1_ren  = ~fill_owns[1] & read_en[1];
    assign band1_addr = fill_owns[1] ? fill_addr : read_addr;
    assign band1_din  = fill_data;

    assign band2_men  = fill_owns[2] | read_en[2];
    assign band2_wen  = fill_owns[2] & fill_we;
    assign band2_ren  = ~fill_owns[2] & read_en[2];
    assign band2_addr = fill_owns[2] ? fill_addr : read_addr;
    assign band2_din  = fill_data;

    assign band3_men  = fill_owns[3] | read_en[3];
    assign band3_wen  = fill_owns[3] & fill_we;
    assign band3_ren  = ~fill_owns[3] & read_en[3];
    assign band3_addr = fill_owns[3] ? fill_addr : read_addr;
    assign band3_din  = fill_data;

    // REQUESTS AND CONTRIBUTIONS
    gather_fifo u_fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .push          (out_valid & ~stall),
        .push_addr     (out_addr),
        .push_cont     (out_cont),
        .vox_req_valid (vox_req_valid),
        .vox_req_ready (vox_req_ready),
        .vox_req_addr  (vox_req_addr),
        .retire        (retire),
        .head_cont     (head_cont),
        .has_entry     (has_entry),
        .idle          (fifo_idle),
        .stall         (stall)
    );

    // VOXEL UPDATE
    gather_voxel u_voxel (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .run                (run),
        .vox_in_valid       (vox_in_valid),
        .vox_in_data        (vox_in_data),
        .has_entry          (has_entry),
        .head_cont          (head_cont),
        .retire             (retire),
        .vox_out_valid      (vox_out_valid),
        .vox_out_data       (vox_out_data),
        .err_vox_unexpected (err_vox_unexpected),
        .saturated_sent     (voxel_saturated),
        .active             (voxel_active)
    );

endmodule
