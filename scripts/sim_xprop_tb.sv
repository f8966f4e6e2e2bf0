`timescale 1ns/10ps
module xprop_tb;
  // CLOCKS AND PORTS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  reg det_valid = 1'b0;
  reg [15:0] det_data = 16'd0;
  reg det_first = 1'b0;
  reg det_last = 1'b0;
  wire det_ready;

  reg frow_ready = 1'b1;
  wire frow_valid;
  wire [15:0] frow_data;
  wire frow_first;
  wire frow_last;

  reg band_valid = 1'b0;
  reg [15:0] band_data = 16'd0;
  reg band_first = 1'b0;
  reg band_last = 1'b0;
  wire band_ready;

  reg vox_req_ready = 1'b1;
  wire vox_req_valid;
  wire [23:0] vox_req_addr;
  reg vox_in_valid = 1'b0;
  reg [31:0] vox_in_data = 32'd0;
  wire vox_out_valid;
  wire [31:0] vox_out_data;

  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  gudgeon dut (.*);

  always #4.25 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // UNKNOWN CONTROL OUTPUTS
  localparam integer REPORTS = 10;
  reg checking = 1'b0;
  integer unknown = 0;
  wire [6:0] compute_controls = {det_ready, frow_valid, frow_first, frow_last, band_ready, vox_req_valid,
                                 vox_out_valid};

  always @(negedge clk) begin
    if (checking && $isunknown({compute_controls, scan_out})) begin
      unknown = unknown + 1;
      if (unknown <= REPORTS)
        $display("%t unknown: det_ready %b frow_valid %b frow_first %b frow_last %b band_ready %b vox_req_valid %b vox_out_valid %b scan_out %b",
                 $time, det_ready, frow_valid, frow_first, frow_last, band_ready, vox_req_valid, vox_out_valid, scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      unknown = unknown + 1;
      if (unknown <= REPORTS)
        $display("%t unknown: ring_out_valid %b", $time, ring_out_valid);
    end
  end

  // RING WRITE
  task ring_write(input [15:0] address, input [31:0] data);
    reg [63:0] packet;
    integer index;
    begin
      packet = {8'h00, 8'h01, address, data};
      for (index = 7; index >= 0; index = index - 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = packet[index * 8 +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
      repeat (60) @(negedge ring_clk);
    end
  endtask

  // SEQUENCE
  // Both resets are held for 300 clk cycles, beyond either minimum length. Checking starts once their asynchronous
  // assertion has acted.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    repeat (10) @(negedge clk);
    checking = 1'b1;
    repeat (290) @(negedge clk);
    #1.3 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (200) @(negedge clk);
    ring_write(16'h0000, 32'd1);
    ring_write(16'h0010, 32'd1);
    repeat (1000) @(negedge clk);
    if (unknown == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL: %0d samples with an unknown control output", unknown);
    $finish;
  end

  initial begin
    #200000;
    $error("XPROP FAIL: watchdog");
    $finish;
  end
endmodule
