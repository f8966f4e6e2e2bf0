// POWER PROBE
// Counts, in a bench run on the RTL, the SRAM accesses that the function needs against those made, and the filter
// lanes' zero operands. make power-probe binds it into the workload run. It checks nothing and prints its counts at
// the end of the run as lines that begin with "POWER PROBE".

// One SRAM port: enable cycles, reads, writes, enables without an access, and writes of the word already stored,
// against a shadow copy of the words written in the run.
module power_probe_port #(
    parameter string NAME  = "",
    parameter int    WIDTH = 16
) (
    input wire             clk,
    input wire             counting,
    input wire             men,
    input wire             ren,
    input wire             wen,
    input wire [8:0]       addr,
    input wire [WIDTH-1:0] din
);
    longint unsigned enables = 0;
    longint unsigned reads = 0;
    longint unsigned writes = 0;
    longint unsigned idle = 0;
    longint unsigned unchanged = 0;
    longint unsigned first_writes = 0;
    logic [WIDTH-1:0] shadow [0:511];
    bit               stored [0:511];

    initial for (int i = 0; i < 512; i++) stored[i] = 0;

    always @(posedge clk) begin
        if (counting) begin
            if (men === 1'b1) enables++;
            if (men === 1'b1 && ren === 1'b1) reads++;
            if (men === 1'b1 && wen === 1'b1) writes++;
            if (men === 1'b1 && ren !== 1'b1 && wen !== 1'b1) idle++;
        end
        if (men === 1'b1 && wen === 1'b1 && !$isunknown(addr)) begin
            if (counting && stored[addr] && shadow[addr] === din) unchanged++;
            if (counting && !stored[addr]) first_writes++;
            shadow[addr] <= din;
            stored[addr] <= 1;
        end
    end

    final $display("POWER PROBE port %s enables %0d reads %0d writes %0d idle_enables %0d unchanged_writes %0d first_writes %0d",
                   NAME, enables, reads, writes, idle, unchanged, first_writes);
endmodule

module power_probe #(
    parameter int LANES = 4
) (
    input wire                 clk,
    input wire                 rst_n,
    // row buffers
    input wire                 row0_a_men,
    input wire                 row0_a_ren,
    input wire [8:0]           row0_a_addr,
    input wire                 row0_b_men,
    input wire                 row0_b_wen,
    input wire [8:0]           row0_b_addr,
    input wire [15:0]          row0_b_din,
    input wire                 row1_a_men,
    input wire                 row1_a_ren,
    input wire [8:0]           row1_a_addr,
    input wire                 row1_b_men,
    input wire                 row1_b_wen,
    input wire [8:0]           row1_b_addr,
    input wire [15:0]          row1_b_din,
    input wire [1:0]           filling,          // the sweep owns port A of the buffer
    // filter
    input wire                 return_row,
    input wire                 return_buffer,
    input wire [LANES-1:0]     computing,        // each lane's partial product enable
    input wire [16*LANES-1:0]  taps,
    input wire [16*LANES-1:0]  samples,
    input wire                 fill_busy,
    // kernel SRAM
    input wire                 kern_men,
    input wire                 kern_ren,
    input wire                 kern_wen,
    input wire [8:0]           kern_addr,
    input wire [15:0]          kern_din,
    input wire [15:0]          kern_dout,
    // band SRAMs
    input wire [3:0]           band_men,
    input wire [3:0]           band_ren,
    input wire [3:0]           band_wen,
    input wire [35:0]          band_addr,
    input wire [127:0]         band_din,
    input wire [1:0]           read_next,        // SRAM of the next detector row
    input wire [7:0]           frac_v            // of the voxel that reads
);
    wire counting = (rst_n === 1'b1);

    // PORTS
    power_probe_port #(.NAME("u_row_ram0.A"), .WIDTH(16)) u_row0_a (
        .clk(clk), .counting(counting), .men(row0_a_men), .ren(row0_a_ren), .wen(1'b0), .addr(row0_a_addr),
        .din(16'd0));
    power_probe_port #(.NAME("u_row_ram0.B"), .WIDTH(16)) u_row0_b (
        .clk(clk), .counting(counting), .men(row0_b_men), .ren(1'b0), .wen(row0_b_wen), .addr(row0_b_addr),
        .din(row0_b_din));
    power_probe_port #(.NAME("u_row_ram1.A"), .WIDTH(16)) u_row1_a (
        .clk(clk), .counting(counting), .men(row1_a_men), .ren(row1_a_ren), .wen(1'b0), .addr(row1_a_addr),
        .din(16'd0));
    power_probe_port #(.NAME("u_row_ram1.B"), .WIDTH(16)) u_row1_b (
        .clk(clk), .counting(counting), .men(row1_b_men), .ren(1'b0), .wen(row1_b_wen), .addr(row1_b_addr),
        .din(row1_b_din));
    power_probe_port #(.NAME("u_kernel_ram.A"), .WIDTH(16)) u_kernel (
        .clk(clk), .counting(counting), .men(kern_men), .ren(kern_ren), .wen(kern_wen), .addr(kern_addr),
        .din(kern_din));

    power_probe_port #(.NAME("u_band_ram0.A"), .WIDTH(32)) u_band0 (
        .clk(clk), .counting(counting), .men(band_men[0]), .ren(band_ren[0]), .wen(band_wen[0]),
        .addr(band_addr[8:0]), .din(band_din[31:0]));
    power_probe_port #(.NAME("u_band_ram1.A"), .WIDTH(32)) u_band1 (
        .clk(clk), .counting(counting), .men(band_men[1]), .ren(band_ren[1]), .wen(band_wen[1]),
        .addr(band_addr[17:9]), .din(band_din[63:32]));
    power_probe_port #(.NAME("u_band_ram2.A"), .WIDTH(32)) u_band2 (
        .clk(clk), .counting(counting), .men(band_men[2]), .ren(band_ren[2]), .wen(band_wen[2]),
        .addr(band_addr[26:18]), .din(band_din[95:64]));
    power_probe_port #(.NAME("u_band_ram3.A"), .WIDTH(32)) u_band3 (
        .clk(clk), .counting(counting), .men(band_men[3]), .ren(band_ren[3]), .wen(band_wen[3]),
        .addr(band_addr[35:27]), .din(band_din[127:96]));

    // ROW READS
    // A read of port A issued in cycle c is in the wrapper's register in cycle c+2, where the sample register takes
    // the buffer that the filter works on, and the lanes multiply that sample in cycle c+4. A read is used when the
    // sample register takes it, and needed when some lane then multiplies it by a nonzero tap.
    logic [1:0] filter_read [1:4];
    longint unsigned sweep_reads [2];
    longint unsigned filter_reads [2];
    longint unsigned used_reads [2];
    longint unsigned needed_reads [2];
    longint unsigned misaligned = 0;
    logic [1:0] used_pipe [3:4];

    wire [1:0] row_read = {row1_a_men & row1_a_ren, row0_a_men & row0_a_ren};
    logic any_tap;

    always @(*) begin
        any_tap = 1'b0;
        for (int j = 0; j < LANES; j++)
            if (computing[j] === 1'b1 && taps[16*j +: 16] !== 16'd0) any_tap = 1'b1;
    end

    initial begin
        for (int k = 0; k < 2; k++) begin
            sweep_reads[k] = 0;
            filter_reads[k] = 0;
            used_reads[k] = 0;
            needed_reads[k] = 0;
        end
        for (int d = 1; d <= 4; d++) filter_read[d] = 2'b00;
        used_pipe[3] = 2'b00;
        used_pipe[4] = 2'b00;
    end

    always @(posedge clk) begin
        logic [1:0] used_now;
        used_now = 2'b00;
        for (int k = 0; k < 2; k++) begin
            if (counting && row_read[k] === 1'b1) begin
                if (filling[k] === 1'b1) sweep_reads[k]++;
                else filter_reads[k]++;
            end
            if (filter_read[2][k] && return_row === 1'b1 && return_buffer === k[0]) begin
                used_now[k] = 1'b1;
                if (counting) used_reads[k]++;
            end
            if (used_pipe[4][k] && counting && any_tap) needed_reads[k]++;
        end
        if (counting && ((|used_pipe[4]) !== (|computing))) misaligned++;
        used_pipe[4] = used_pipe[3];
        used_pipe[3] = used_now;
        for (int d = 4; d > 1; d--) filter_read[d] = filter_read[d-1];
        filter_read[1] = row_read & ~filling;
    end

    // KERNEL READS
    // A kernel read in cycle c is in the wrapper's register in cycle c+2. A read of a zero tap adds nothing to any
    // lane's sum.
    logic [2:1] kernel_read;
    logic [15:0] kernel_expected [2:1];
    logic [15:0] kernel_shadow [0:511];
    bit          kernel_known [0:511];
    longint unsigned kernel_reads = 0;
    longint unsigned kernel_zero_reads = 0;
    longint unsigned kernel_fill_reads = 0;
    longint unsigned kernel_mismatch = 0;

    initial begin
        kernel_read = 2'b00;
        for (int i = 0; i < 512; i++) kernel_known[i] = 0;
    end

    always @(posedge clk) begin
        if (kernel_read[2] && counting) begin
            kernel_reads++;
            if (kern_dout === 16'd0) kernel_zero_reads++;
            if (kernel_expected[2] !== 16'bx && kern_dout !== kernel_expected[2]) kernel_mismatch++;
        end
        kernel_read[2] = kernel_read[1];
        kernel_expected[2] = kernel_expected[1];
        kernel_read[1] = (kern_men === 1'b1 && kern_ren === 1'b1);
        kernel_expected[1] = (kernel_read[1] && kernel_known[kern_addr]) ? kernel_shadow[kern_addr] : 16'bx;
        if (counting && kernel_read[1] && fill_busy === 1'b1) kernel_fill_reads++;
        if (kern_men === 1'b1 && kern_wen === 1'b1) begin
            kernel_shadow[kern_addr] = kern_din;
            kernel_known[kern_addr] = 1;
        end
    end

    // BAND READS
    // Each voxel reads the SRAM of its detector row and the SRAM of the next row. With frac_v zero the next row's
    // samples are weighted by zero.
    longint unsigned band_next_reads [4];
    longint unsigned band_next_unweighted [4];

    initial for (int k = 0; k < 4; k++) begin
        band_next_reads[k] = 0;
        band_next_unweighted[k] = 0;
    end

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (counting && band_men[k] === 1'b1 && band_ren[k] === 1'b1 && read_next === k[1:0]) begin
                band_next_reads[k]++;
                if (frac_v === 8'd0) band_next_unweighted[k]++;
            end
        end
    end

    // LANES
    longint unsigned lane_cycles [LANES];
    longint unsigned lane_tap_zero [LANES];
    longint unsigned lane_sample_zero [LANES];
    longint unsigned lane_both_zero [LANES];
    longint unsigned cycles = 0;
    longint unsigned any_tap_cycles = 0;
    longint unsigned computing_cycles = 0;

    initial for (int j = 0; j < LANES; j++) begin
        lane_cycles[j] = 0;
        lane_tap_zero[j] = 0;
        lane_sample_zero[j] = 0;
        lane_both_zero[j] = 0;
    end

    always @(posedge clk) begin
        if (counting) begin
            cycles++;
            if (|computing) computing_cycles++;
            if (any_tap) any_tap_cycles++;
            for (int j = 0; j < LANES; j++) begin
                if (computing[j] === 1'b1) begin
                    lane_cycles[j]++;
                    if (taps[16*j +: 16] === 16'd0) lane_tap_zero[j]++;
                    if (samples[16*j +: 16] === 16'd0) lane_sample_zero[j]++;
                    if (taps[16*j +: 16] === 16'd0 && samples[16*j +: 16] === 16'd0) lane_both_zero[j]++;
                end
            end
        end
    end

    final begin
        $display("POWER PROBE cycles %0d computing %0d any_nonzero_tap %0d misaligned %0d", cycles, computing_cycles,
                 any_tap_cycles, misaligned);
        for (int k = 0; k < 2; k++)
            $display("POWER PROBE row u_row_ram%0d sweep_reads %0d filter_reads %0d used_reads %0d needed_reads %0d",
                     k, sweep_reads[k], filter_reads[k], used_reads[k], needed_reads[k]);
        $display("POWER PROBE kernel reads %0d zero_reads %0d fill_reads %0d mismatched %0d", kernel_reads,
                 kernel_zero_reads, kernel_fill_reads, kernel_mismatch);
        for (int k = 0; k < 4; k++)
            $display("POWER PROBE band u_band_ram%0d next_reads %0d next_unweighted %0d", k, band_next_reads[k],
                     band_next_unweighted[k]);
        for (int j = 0; j < LANES; j++)
            $display("POWER PROBE lane %0d computing %0d tap_zero %0d sample_zero %0d both_zero %0d", j, lane_cycles[j],
                     lane_tap_zero[j], lane_sample_zero[j], lane_both_zero[j]);
    end
endmodule

bind gudgeon power_probe #(.LANES(LANES)) u_power_probe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .row0_a_men    (ram0_a_men),
    .row0_a_ren    (ram0_a_ren),
    .row0_a_addr   (ram0_a_addr),
    .row0_b_men    (ram0_b_men),
    .row0_b_wen    (ram0_b_wen),
    .row0_b_addr   (ram0_b_addr),
    .row0_b_din    (ram0_b_din),
    .row1_a_men    (ram1_a_men),
    .row1_a_ren    (ram1_a_ren),
    .row1_a_addr   (ram1_a_addr),
    .row1_b_men    (ram1_b_men),
    .row1_b_wen    (ram1_b_wen),
    .row1_b_addr   (ram1_b_addr),
    .row1_b_din    (ram1_b_din),
    .filling       ({u_intake.buffer_state[1] == 2'd1, u_intake.buffer_state[0] == 2'd1}),
    .return_row    (u_filter.return_row),
    .return_buffer (u_filter.return_buffer),
    .computing     ({u_filter.g_lane[3].u_lane.partial_enable, u_filter.g_lane[2].u_lane.partial_enable,
                     u_filter.g_lane[1].u_lane.partial_enable, u_filter.g_lane[0].u_lane.partial_enable}),
    .taps          (u_filter.taps),
    .samples       ({u_filter.g_lane[3].lane_sample, u_filter.g_lane[2].lane_sample,
                     u_filter.g_lane[1].lane_sample, u_filter.g_lane[0].lane_sample}),
    .fill_busy     (u_filter.fill_busy),
    .kern_men      (kern_men),
    .kern_ren      (kern_ren),
    .kern_wen      (kern_wen),
    .kern_addr     (kern_addr),
    .kern_din      (kern_din),
    .kern_dout     (kern_dout),
    .band_men      ({band3_men, band2_men, band1_men, band0_men}),
    .band_ren      ({band3_ren, band2_ren, band1_ren, band0_ren}),
    .band_wen      ({band3_wen, band2_wen, band1_wen, band0_wen}),
    .band_addr     ({band3_addr, band2_addr, band1_addr, band0_addr}),
    .band_din      ({band3_din, band2_din, band1_din, band0_din}),
    .read_next     (u_gather.u_pipe.read_next),
    .frac_v        (u_gather.u_pipe.frac_v_8)
);
