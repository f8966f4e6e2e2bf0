// Cone-beam filtered backprojection engine: intake, ramp filter, gather and register ring.
module gudgeon #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        det_valid,
    input  wire [15:0] det_data,
    input  wire        det_first,
    input  wire        det_last,
    output wire        det_ready,

    output wire        frow_valid,
    input  wire        frow_ready,
    output wire [15:0] frow_data,
    output wire        frow_first,
    output wire        frow_last,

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

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data
);

    // COMPUTE RESET
    wire core_rst_n;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // Scan chains are stitched in the layout flow.
    assign scan_out = 8'h00;

    // REGISTER HANDSHAKE
    wire        reg_req;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_refused;

    // CONFIGURATION
    wire        run;
    wire [4:0]  gain;
    wire        kwr_valid;
    wire [8:0]  kwr_addr;
    wire [15:0] kwr_data;
    wire        row_committed;
    wire        row_take;
    wire [15:0] threshold;
    wire [15:0] mu;
    wire [14:0] distance;
    wire [12:0] u0;
    wire [11:0] v0;
    wire        gather_committed;
    wire        gather_take;
    wire [19:0] p11;
    wire [19:0] p12;
    wire [19:0] p13;
    wire [27:0] p14;
    wire [19:0] p21;
    wire [19:0] p22;
    wire [19:0] p23;
    wire [27:0] p24;
    wire [19:0] p31;
    wire [19:0] p32;
    wire [19:0] p33;
    wire [27:0] p34;
    wire [23:0] vol_lo;
    wire [23:0] vol_hi;

    // STATUS AND ERRORS
    wire intake_busy;
    wire filter_busy;
    wire gather_busy;
    wire err_det_frame;
    wire err_view;
    wire err_band_frame;
    wire err_geometry;
    wire err_vox_unexpected;
    wire filter_saturated;
    wire voxel_saturated;

    // ROW BUFFERS
    wire        ram0_a_men;
    wire        ram0_a_ren;
    wire [8:0]  ram0_a_addr;
    wire [15:0] ram0_a_dout;
    wire        ram0_b_men;
    wire        ram0_b_wen;
    wire [8:0]  ram0_b_addr;
    wire [15:0] ram0_b_din;
    wire        ram1_a_men;
    wire        ram1_a_ren;
    wire [8:0]  ram1_a_addr;
    wire [15:0] ram1_a_dout;
    wire        ram1_b_men;
    wire        ram1_b_wen;
    wire [8:0]  ram1_b_addr;
    wire [15:0] ram1_b_din;

    wire        row_full;
    wire        row_sel;
    wire        row_first;
    wire        filt_take;
    wire        filt_done;
    wire        filt_a_ren;
    wire [8:0]  filt_a_addr;
    wire        filt_a_buffer;

    // KERNEL SRAM
    wire        kern_men;
    wire        kern_wen;
    wire        kern_ren;
    wire [8:0]  kern_addr;
    wire [15:0] kern_din;
    wire [15:0] kern_dout;

    // BAND SRAMS
    wire        band0_men;
    wire        band0_wen;
    wire        band0_ren;
    wire [8:0]  band0_addr;
    wire [31:0] band0_din;
    wire [31:0] band0_dout;
    wire        band1_men;
    wire        band1_wen;
    wire        band1_ren;
    wire [8:0]  band1_addr;
    wire [31:0] band1_din;
    wire [31:0] band1_dout;
    wire        band2_men;
    wire        band2_wen;
    wire        band2_ren;
    wire [8:0]  band2_addr;
    wire [31:0] band2_din;
    wire [31:0] band2_dout;
    wire        band3_men;
    wire        band3_wen;
    wire        band3_ren;
    wire [8:0]  band3_addr;
    wire [31:0] band3_din;
    wire [31:0] band3_dout;

    // RING NODE
    ring_node u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_refused    (reg_refused)
    );

    // REGISTER FILE
    register_file u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .reg_refused        (reg_refused),
        .run                (run),
        .gain               (gain),
        .kwr_valid          (kwr_valid),
        .kwr_addr           (kwr_addr),
        .kwr_data           (kwr_data),
        .intake_busy        (intake_busy),
        .row_full           (row_full),
        .filter_busy        (filter_busy),
        .gather_busy        (gather_busy),
        .row_committed      (row_committed),
        .row_take           (row_take),
        .threshold          (threshold),
        .mu                 (mu),
        .distance           (distance),
        .u0                 (u0),
        .v0                 (v0),
        .gather_committed   (gather_committed),
        .gather_take        (gather_take),
        .p11                (p11),
        .p12                (p12),
        .p13                (p13),
        .p14                (p14),
        .p21                (p21),
        .p22                (p22),
        .p23                (p23),
        .p24                (p24),
        .p31                (p31),
        .p32                (p32),
        .p33                (p33),
        .p34                (p34),
        .vol_lo             (vol_lo),
        .vol_hi             (vol_hi),
        .err_det_frame      (err_det_frame),
        .err_view           (err_view),
        .err_band_frame     (err_band_frame),
        .err_geometry       (err_geometry),
        .err_vox_unexpected (err_vox_unexpected),
        .filter_saturated   (filter_saturated),
        .voxel_saturated    (voxel_saturated)
    );

    // INTAKE
    intake u_intake (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .run           (run),
        .det_valid     (det_valid),
        .det_data      (det_data),
        .det_first     (det_first),
        .det_last      (det_last),
        .det_ready     (det_ready),
        .row_committed (row_committed),
        .row_take      (row_take),
        .threshold     (threshold),
        .mu            (mu),
        .distance      (distance),
        .u0            (u0),
        .v0            (v0),
        .err_det_frame (err_det_frame),
        .err_view      (err_view),
        .intake_busy   (intake_busy),
        .ram0_a_men    (ram0_a_men),
        .ram0_a_ren    (ram0_a_ren),
        .ram0_a_addr   (ram0_a_addr),
        .ram0_a_dout   (ram0_a_dout),
        .ram0_b_men    (ram0_b_men),
        .ram0_b_wen    (ram0_b_wen),
        .ram0_b_addr   (ram0_b_addr),
        .ram0_b_din    (ram0_b_din),
        .ram1_a_men    (ram1_a_men),
        .ram1_a_ren    (ram1_a_ren),
        .ram1_a_addr   (ram1_a_addr),
        .ram1_a_dout   (ram1_a_dout),
        .ram1_b_men    (ram1_b_men),
        .ram1_b_wen    (ram1_b_wen),
        .ram1_b_addr   (ram1_b_addr),
        .ram1_b_din    (ram1_b_din),
        .row_full      (row_full),
        .row_sel       (row_sel),
        .row_first     (row_first),
        .filt_take     (filt_take),
        .filt_done     (filt_done),
        .filt_a_ren    (filt_a_ren),
        .filt_a_addr   (filt_a_addr),
        .filt_a_buffer (filt_a_buffer)
    );

    // RAMP FILTER
    ramp_filter #(
        .LANES (LANES)
    ) u_filter (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .gain        (gain),
        .row_full    (row_full),
        .row_sel     (row_sel),
        .row_first   (row_first),
        .filt_take   (filt_take),
        .filt_done   (filt_done),
        .filt_a_ren  (filt_a_ren),
        .filt_a_addr (filt_a_addr),
        .filt_a_buffer (filt_a_buffer),
        .ram0_a_dout (ram0_a_dout),
        .ram1_a_dout (ram1_a_dout),
        .kern_men    (kern_men),
        .kern_wen    (kern_wen),
        .kern_ren    (kern_ren),
        .kern_addr   (kern_addr),
        .kern_din    (kern_din),
        .kern_dout   (kern_dout),
        .kwr_valid   (kwr_valid),
        .kwr_addr    (kwr_addr),
        .kwr_data    (kwr_data),
        .filter_busy (filter_busy),
        .frow_valid  (frow_valid),
        .frow_ready  (frow_ready),
        .frow_data   (frow_data),
        .frow_first  (frow_first),
        .frow_last   (frow_last),
        .saturated_sent (filter_saturated)
    );

    // GATHER
    gather u_gather (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .run                (run),
        .band_valid         (band_valid),
        .band_ready         (band_ready),
        .band_data          (band_data),
        .band_first         (band_first),
        .band_last          (band_last),
        .vox_req_valid      (vox_req_valid),
        .vox_req_ready      (vox_req_ready),
        .vox_req_addr       (vox_req_addr),
        .vox_in_valid       (vox_in_valid),
        .vox_in_data        (vox_in_data),
        .vox_out_valid      (vox_out_valid),
        .vox_out_data       (vox_out_data),
        .gather_committed   (gather_committed),
        .gather_take        (gather_take),
        .p11                (p11),
        .p12                (p12),
        .p13                (p13),
        .p14                (p14),
        .p21                (p21),
        .p22                (p22),
        .p23                (p23),
        .p24                (p24),
        .p31                (p31),
        .p32                (p32),
        .p33                (p33),
        .p34                (p34),
        .vol_lo             (vol_lo),
        .vol_hi             (vol_hi),
        .band0_men          (band0_men),
        .band0_wen          (band0_wen),
        .band0_ren          (band0_ren),
        .band0_addr         (band0_addr),
        .band0_din          (band0_din),
        .band0_dout         (band0_dout),
        .band1_men          (band1_men),
        .band1_wen          (band1_wen),
        .band1_ren          (band1_ren),
        .band1_addr         (band1_addr),
        .band1_din          (band1_din),
        .band1_dout         (band1_dout),
        .band2_men          (band2_men),
        .band2_wen          (band2_wen),
        .band2_ren          (band2_ren),
        .band2_addr         (band2_addr),
        .band2_din          (band2_din),
        .band2_dout         (band2_dout),
        .band3_men          (band3_men),
        .band3_wen          (band3_wen),
        .band3_ren          (band3_ren),
        .band3_addr         (band3_addr),
        .band3_din          (band3_din),
        .band3_dout         (band3_dout),
        .err_band_frame     (err_band_frame),
        .err_geometry       (err_geometry),
        .err_vox_unexpected (err_vox_unexpected),
        .voxel_saturated    (voxel_saturated),
        .gather_busy        (gather_busy)
    );

    // MEMORIES
    sram_2p_512x16 u_row_ram0 (
        .clk    (clk),
        .a_men  (ram0_a_men),
        .a_ren  (ram0_a_ren),
        .a_addr (ram0_a_addr),
        .a_dout (ram0_a_dout),
        .b_men  (ram0_b_men),
        .b_wen  (ram0_b_wen),
        .b_addr (ram0_b_addr),
        .b_din  (ram0_b_din)
    );

    sram_2p_512x16 u_row_ram1 (
        .clk    (clk),
        .a_men  (ram1_a_men),
        .a_ren  (ram1_a_ren),
        .a_addr (ram1_a_addr),
        .a_dout (ram1_a_dout),
        .b_men  (ram1_b_men),
        .b_wen  (ram1_b_wen),
        .b_addr (ram1_b_addr),
        .b_din  (ram1_b_din)
    );

    sram_1p_512x16 u_kernel_ram (
        .clk  (clk),
        .men  (kern_men),
        .wen  (kern_wen),
        .ren  (kern_ren),
        .addr (kern_addr),
        .din  (kern_din),
        .dout (kern_dout)
    );

    sram_1p_512x32 u_band_ram0 (
        .clk  (clk),
        .men  (band0_men),
        .wen  (band0_wen),
        .ren  (band0_ren),
        .addr (band0_addr),
        .din  (band0_din),
        .dout (band0_dout)
    );

    sram_1p_512x32 u_band_ram1 (
        .clk  (clk),
        .men  (band1_men),
        .wen  (band1_wen),
        .ren  (band1_ren),
        .addr (band1_addr),
        .din  (band1_din),
        .dout (band1_dout)
    );

    sram_1p_512x32 u_band_ram2 (
        .clk  (clk),
        .men  (band2_men),
        .wen  (band2_wen),
        .ren  (band2_ren),
        .addr (band2_addr),
        .din  (band2_din),
        .dout (band2_dout)
    );

    sram_1p_512x32 u_band_ram3 (
        .clk  (clk),
        .men  (band3_men),
        .wen  (band3_wen),
        .ren  (band3_ren),
        .addr (band3_addr),
        .din  (band3_din),
        .dout (band3_dout)
    );

endmodule
