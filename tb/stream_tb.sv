`timescale 1ns/1ps

module stream_tb;

    /* verilator lint_off WIDTHTRUNC */
    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off ZERODLY */

    // BENCH CONSTANTS
    // The DUT keeps its own lane count unless STREAM_LANES is defined, since sign-off's mutants are built without
    // the parameter.
`ifdef STREAM_LANES
    localparam int LANES = `STREAM_LANES;
`else
    localparam int LANES = 4;
`endif
    localparam int ROW_CYCLES = 262144 / LANES;

    localparam int DET_MAX  = 64 * 384;
    localparam int FROW_MAX = 64 * 512;
    localparam int BAND_MAX = 4 * 256 * 512;
    localparam int VOX_MAX  = 1 << 19;
    localparam int REGS_MAX = 4096;
    localparam int VIEW_MAX = 4;
    localparam int GROUP_MAX = 16;

    localparam int FIFO_DEPTH   = 51;       // contribution FIFO, the outstanding request limit
    localparam int LATENCY_MAX  = 4;        // vox_in to vox_out
    localparam int RETIRE_SLACK = 24;       // voxels that may sit between band read and request port

    localparam logic [15:0] A_CTRL          = 16'h0000;
    localparam logic [15:0] A_CONFIG        = 16'h0001;
    localparam logic [15:0] A_STATUS        = 16'h0002;
    localparam logic [15:0] A_ERROR         = 16'h0003;
    localparam logic [15:0] A_ROW_COMMIT    = 16'h0010;
    localparam logic [15:0] A_THRESHOLD     = 16'h0011;
    localparam logic [15:0] A_U0            = 16'h0014;
    localparam logic [15:0] A_GATHER_COMMIT = 16'h0020;
    localparam logic [15:0] A_P11           = 16'h0021;
    localparam logic [15:0] A_VOL_LO        = 16'h002D;
    localparam logic [15:0] A_VOL_HI        = 16'h002E;
    localparam logic [15:0] A_KERNEL        = 16'h1000;
    localparam logic [15:0] A_RING_STATUS   = 16'hFF00;

    localparam int ST_STOPPED = 0, ST_ROW_COMMITTED = 1, ST_GATHER_COMMITTED = 2;
    localparam int ST_INTAKE_BUSY = 3, ST_FILTER_BUSY = 4;
    localparam int ER_REFUSED = 0, ER_SET_REFUSED = 1, ER_GEOMETRY = 2, ER_DET_FRAME = 3;
    localparam int ER_BAND_FRAME = 4;

    localparam logic [7:0] OP_WRITE = 8'h01, OP_READ = 8'h02;
    localparam logic [7:0] OP_WRITE_DONE = 8'h81, OP_READ_DONE = 8'h82;
    localparam logic [7:0] OP_WRITE_REFUSED = 8'hC1, OP_READ_REFUSED = 8'hC2, OP_UNKNOWN = 8'hC0;

    // CLOCKS AND RESETS
    real  clk_period  = 8.5;
    real  ring_half   = 20.0;
    logic clk         = 1'b0;
    logic ring_clk    = 1'b0;
    logic rst_n       = 1'b1;
    logic ring_rst_n  = 1'b1;
    int   cyc         = 0;
    int   ring_cyc    = 0;

    // DUT PORTS
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    wire  [7:0]  scan_out;
    logic        det_valid = 1'b0;
    logic [15:0] det_data = 16'h0;
    logic        det_first = 1'b0;
    logic        det_last = 1'b0;
    wire         det_ready;
    wire         frow_valid;
    logic        frow_ready = 1'b1;
    wire  [15:0] frow_data;
    wire         frow_first;
    wire         frow_last;
    logic        band_valid = 1'b0;
    wire         band_ready;
    logic [15:0] band_data = 16'h0;
    logic        band_first = 1'b0;
    logic        band_last = 1'b0;
    wire         vox_req_valid;
    logic        vox_req_ready = 1'b0;
    wire  [23:0] vox_req_addr;
    logic        vox_in_valid = 1'b0;
    logic [31:0] vox_in_data = 32'h0;
    wire         vox_out_valid;
    wire  [31:0] vox_out_data;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'h0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;

    gudgeon
`ifdef STREAM_LANES
    #(
        .LANES (LANES)
    )
`endif
    dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .det_valid      (det_valid),
        .det_data       (det_data),
        .det_first      (det_first),
        .det_last       (det_last),
        .det_ready      (det_ready),
        .frow_valid     (frow_valid),
        .frow_ready     (frow_ready),
        .frow_data      (frow_data),
        .frow_first     (frow_first),
        .frow_last      (frow_last),
        .band_valid     (band_valid),
        .band_ready     (band_ready),
        .band_data      (band_data),
        .band_first     (band_first),
        .band_last      (band_last),
        .vox_req_valid  (vox_req_valid),
        .vox_req_ready  (vox_req_ready),
        .vox_req_addr   (vox_req_addr),
        .vox_in_valid   (vox_in_valid),
        .vox_in_data    (vox_in_data),
        .vox_out_valid  (vox_out_valid),
        .vox_out_data   (vox_out_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    `include "bench_common.svh"
    `include "bench_vectors.svh"
    `include "bench_ring.svh"
    `include "bench_ports.svh"
    `include "bench_runs.svh"
    `include "stream_scenarios.svh"

endmodule
