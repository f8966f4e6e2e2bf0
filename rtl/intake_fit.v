// Truncation detector and fit window with the running zeroth and first moments.
module intake_fit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [8:0]  in_index,
    input  wire [15:0] in_data,
    input  wire [15:0] threshold,
    output reg         row_done,
    output reg         trunc_left,
    output reg         trunc_right,
    output reg  [23:0] left_s0,
    output reg  [31:0] left_s1,
    output reg  [4:0]  left_count,
    output reg  [23:0] s0,
    output reg  [31:0] s1,
    output reg  [4:0]  count
);

    // DETECTOR
    reg high_prev;
    reg left_open;

    wire high    = in_data > threshold;
    wire first   = in_index == 9'd0;
    wire last    = in_index == 9'd383;
    wire restart = first | (high & ~high_prev);

    wire left_end_low  = left_open & ~first & ~high;
    wire left_end_full = left_open & (in_index == 9'd15) & high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_prev   <= 1'b0;
            left_open   <= 1'b0;
            trunc_left  <= 1'b0;
            trunc_right <= 1'b0;
        end else if (in_valid) begin
            high_prev <= high;
            if (first) begin
                left_open  <= high;
                trunc_left <= high;
            end else if (left_end_low | left_end_full) begin
                left_open <= 1'b0;
            end
            if (last) begin
                trunc_right <= high;
            end
        end
    end

    // WINDOW
    wire window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    integer k;

    reg [15:0] window [0:15];           // position 15 holds the newest sample

    // A restart clears positions 0 to 14, so the next 15 samples see a zero
    // leaving sample.
    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 16; k = k + 1) begin
                window[k] <= 16'd0;
            end
        end else begin
            for (k = 0; k < 15; k = k + 1) begin
                window[k] <= restart ? 16'd0 : window[k + 1];
            end
            window[15] <= in_data;
        end
    end

    // UPDATE TERMS
    wire [15:0] x_old = window[0];

    reg        stage_valid;
    reg        stage_restart;
    reg        stage_last;
    reg        stage_capture;
    reg        stage_capture_full;
    reg        capture_late;
    reg [15:0] stage_x;
    reg [19:0] stage_x15;               // 15*x_new
    reg [16:0] stage_diff;              // x_new - x_old, signed
    reg [20:0] stage_step;              // 15*x_new + x_old

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid        <= 1'b0;
            stage_restart      <= 1'b0;
            stage_last         <= 1'b0;
            stage_capture      <= 1'b0;
            stage_capture_full <= 1'b0;
            capture_late       <= 1'b0;
        end else begin
            stage_valid        <= in_valid;
            stage_restart      <= restart;
            stage_last         <= in_valid & last;
            stage_capture      <= in_valid & left_end_low;
            stage_capture_full <= in_valid & left_end_full;
            capture_late       <= stage_capture_full;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            stage_x    <= in_data;
            stage_x15  <= {in_data, 4'd0} - {4'd0, in_data};
            stage_diff <= {1'b0, in_data} - {1'b0, x_old};
            stage_step <= {1'b0, in_data, 4'd0} - {5'd0, in_data} + {5'd0, x_old};
        end
    end

    // MOMENT LOOP
    // Each sum is split in two. The low part is added in full, every outcome
    // of the high part is formed from the registers alone, and the carry out
    // of the low part picks one. The S1 sum is also formed for each S0
    // outcome (in range, clamped low, clamped high), so the cycle holds one
    // 23-bit adder, the selects and the saturation.

    // S0 + x_new - x_old, split at bit 17
    wire signed [18:0] s0_part     = $signed({2'b00, s0[16:0]}) + $signed({{2{stage_diff[16]}}, stage_diff});
    wire               s0_up       = ~s0_part[18] & s0_part[17];
    wire               s0_down     = s0_part[18];
    wire        [6:0]  s0_top      = s0[23:17];
    wire        [6:0]  s0_top_up   = s0_top + 7'd1;
    wire        [6:0]  s0_top_down = s0_top - 7'd1;
    wire               s0_low      = s0_down & (s0_top == 7'd0);
    wire               s0_high     = s0_up & (s0_top == 7'h7f);
    wire        [23:0] s0_sum      = {s0_up ? s0_top_up : (s0_down ? s0_top_down : s0_top), s0_part[16:0]};

    // S1 - S0 + 15*x_new + x_old, split at bit 21
    wire        [10:0] s1_top   = s1[31:21];
    wire signed [22:0] mid_part = $signed({2'b00, s1[20:0]}) - $signed({2'b00, s0[20:0]}) + $signed({2'b00, stage_step});
    wire signed [12:0] mid_down = $signed({2'b00, s1_top}) - $signed({10'd0, s0[23:21]}) - 13'sd1;
    wire signed [12:0] mid_same = $signed({2'b00, s1_top}) - $signed({10'd0, s0[23:21]});
    wire signed [12:0] mid_up   = $signed({2'b00, s1_top}) - $signed({10'd0, s0[23:21]}) + 13'sd1;
    wire signed [12:0] mid_top  = mid_part[22] ? mid_down : (mid_part[21] ? mid_up : mid_same);

    // S1 + 16*x_new, when S0 clamps to 0
    wire        [21:0] low_part = {1'b0, s1[20:0]} + {2'd0, stage_x, 4'd0};
    wire        [11:0] low_top  = low_part[21] ? {1'b0, s1_top} + 12'd1 : {1'b0, s1_top};

    // S1 + 16*x_new + 1 - 2^24, when S0 clamps to 2^24 - 1
    wire        [21:0] high_part = {1'b0, s1[20:0]} + {2'd0, stage_x, 4'd1};
    wire signed [11:0] high_top  = high_part[21] ? $signed({1'b0, s1_top}) - 12'sd7 : $signed({1'b0, s1_top}) - 12'sd8;

    wire [31:0] s1_mid_sat  = mid_top[12] ? 32'd0 : (mid_top[11] ? 32'hffffffff : {mid_top[10:0], mid_part[20:0]});
    wire [31:0] s1_low_sat  = low_top[11] ? 32'hffffffff : {low_top[10:0], low_part[20:0]};
    wire [31:0] s1_high_sat = high_top[11] ? 32'd0 : {high_top[10:0], high_part[20:0]};

    wire loop_clk;

    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (stage_valid),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    always @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            s0    <= 24'd0;
            s1    <= 32'd0;
            count <= 5'd0;
        end else if (stage_restart) begin
            s0    <= {8'd0, stage_x};
            s1    <= {12'd0, stage_x15};
            count <= 5'd1;
        end else begin
            if (s0_low) begin
                s0 <= 24'd0;
                s1 <= s1_low_sat;
            end else if (s0_high) begin
                s0 <= 24'hffffff;
                s1 <= s1_high_sat;
            end else begin
                s0 <= s0_sum;
                s1 <= s1_mid_sat;
            end
            if (count < 5'd16) begin
                count <= count + 5'd1;
            end else begin
                count <= 5'd16;
            end
        end
    end

    // LEFT CAPTURE
    // A run that ends low is captured before the low sample updates the
    // window. A run of 16 is captured one cycle after its last update.
    wire capture = stage_capture | capture_late;

    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_s0    <= 24'd0;
            left_s1    <= 32'd0;
            left_count <= 5'd0;
        end else begin
            left_s0    <= s0;
            left_s1    <= s1;
            left_count <= count;
        end
    end

    // ROW END
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_done <= 1'b0;
        end else begin
            row_done <= stage_valid & stage_last;
        end
    end

endmodule
