// Ramp filter: LANES multiply-accumulate lanes over the row buffer and the kernel SRAM.
module ramp_filter #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,
    input  wire [4:0]  gain,
    input  wire        row_full,
    input  wire        row_sel,
    input  wire        row_first,
    output reg         filt_take,
    output reg         filt_done,
    output wire        filt_a_ren,
    output wire [8:0]  filt_a_addr,
    input  wire [15:0] ram0_a_dout,
    input  wire [15:0] ram1_a_dout,
    output reg         kern_men,
    output reg         kern_wen,
    output reg         kern_ren,
    output wire [8:0]  kern_addr,
    output reg  [15:0] kern_din,
    input  wire [15:0] kern_dout,
    input  wire        kwr_valid,
    input  wire [8:0]  kwr_addr,
    input  wire [15:0] kwr_data,
    output wire        filter_busy,
    output wire        frow_valid,
    input  wire        frow_ready,
    output wire [15:0] frow_data,
    output wire        frow_first,
    output wire        frow_last
);

    localparam GROUPS = (512 + LANES - 1) / LANES;
    localparam IDLE_LANES = GROUPS * LANES - 512;       // idle in the last group
    localparam FILL_BASE = 512 - LANES;
    localparam LAST_COUNT = LANES - IDLE_LANES;
    localparam LAST_GROUP = GROUPS - 1;
    localparam FILL_LAST = LANES - 1;

    // PIPELINE CONTROL
    reg        kernel_dirty;
    reg        fill_busy;
    reg  [2:0] fill_count;

    reg        row_open;
    reg  [6:0] next_group;
    reg        own_sel;
    reg        own_first;
    reg  [9:0] group_kernel;                              // |n0 - 511| of the next group

    reg        s_valid;
    reg  [8:0] s_addr;
    reg        s_last_group;
    reg        s_view_first;
    reg        s_sel;

    reg  [9:0] k_addr;
    reg        k_up;
    reg        k_row;
    reg        k_fill;
    reg        k_first;
    reg        k_end;
    reg        k_last_group;
    reg        k_view_first;
    reg        k_sel;

    reg        d1_row;
    reg        d1_fill;
    reg        d1_first;
    reg        d1_end;
    reg        d1_last_group;
    reg        d1_view_first;
    reg        d1_sel;

    reg        d_row;
    reg        d_fill;
    reg        d_first;
    reg        d_end;
    reg        d_last_group;
    reg        d_view_first;
    reg  [8:0] d_position;

    reg        p_row;
    reg        p_first;
    reg        p_end;
    reg        p_last_group;
    reg        p_view_first;

    reg        acc_full;
    reg        acc_last_group;
    reg        acc_view_first;
    reg  [3:0] hold_count;
    reg        hold_view_first;
    reg        hold_last_group;

    wire       out_room;
    wire       out_busy;

    // ROW AND GROUP SEQUENCER
    wire s_first = s_valid & (s_addr == 9'd511);
    wire s_end = s_valid & (s_addr == 9'd0);
    wire s_free = ~s_valid | (s_addr == 9'd0);
    wire lanes_busy = s_valid | k_row | d1_row | d_row | p_row;
    wire hold_empty = (hold_count == 4'd0);

    // A group that starts behind a running one needs an empty hold register
    // when that one completes, because both meet at the accumulators.
    wire start_ok = ~acc_full & (hold_empty | ~lanes_busy);
    wire group_start = row_open & s_free & start_ok;
    wire last_start = (next_group == LAST_GROUP[6:0]);
    wire take = run & row_full & ~row_open & ~kernel_dirty & ~fill_busy & (~s_valid | (s_addr[8:1] == 8'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filt_take    <= 1'b0;
            row_open     <= 1'b0;
            next_group   <= 7'd0;
            own_sel      <= 1'b0;
            own_first    <= 1'b0;
            group_kernel <= 10'd0;
            s_valid      <= 1'b0;
            s_addr       <= 9'd0;
            s_last_group <= 1'b0;
            s_view_first <= 1'b0;
            s_sel        <= 1'b0;
        end else begin
            filt_take <= take;

            if (take) begin
                row_open   <= 1'b1;
                next_group <= 7'd0;
                own_sel    <= row_sel;
                own_first  <= row_first;
            end else if (group_start) begin
                row_open   <= ~last_start;
                next_group <= next_group + 7'd1;
            end

            if (take) begin
                group_kernel <= FILL_BASE[9:0];
            end else if (s_first) begin
                group_kernel <= group_kernel - LANES[9:0];
            end

            if (group_start) begin
                s_valid      <= 1'b1;
                s_addr       <= 9'd511;
                s_last_group <= last_start;
                s_view_first <= own_first & (next_group == 7'd0);
                s_sel        <= own_sel;
            end else if (s_valid) begin
                s_valid <= (s_addr != 9'd0);
                s_addr  <= s_addr - 9'd1;
            end
        end
    end

    assign filt_a_ren = s_valid;
    assign filt_a_addr = s_addr;

    // KERNEL FILL AFTER A LOAD
    wire fill_start = kernel_dirty & ~fill_busy & ~kwr_valid & ~row_open & ~s_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kernel_dirty <= 1'b1;
            fill_busy    <= 1'b0;
            fill_count   <= 3'd0;
        end else begin
            kernel_dirty <= kwr_valid | (kernel_dirty & ~fill_start);
            if (kwr_valid) begin
                fill_busy <= 1'b0;
            end else if (fill_start) begin
                fill_busy  <= 1'b1;
                fill_count <= 3'd0;
            end else if (fill_busy) begin
                fill_busy  <= (fill_count != FILL_LAST[2:0]);
                fill_count <= fill_count + 3'd1;
            end
        end
    end

    // KERNEL PORT
    wire [9:0] k_step = (k_up | (k_addr == 10'd0)) ? k_addr + 10'd1 : k_addr - 10'd1;
    wire [9:0] k_start = s_last_group ? IDLE_LANES[9:0] : group_kernel;
    wire [9:0] k_next = s_first ? k_start : k_step;
    wire [9:0] k_fill_addr = FILL_BASE[9:0] + {7'd0, fill_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kern_men     <= 1'b0;
            kern_wen     <= 1'b0;
            kern_ren     <= 1'b0;
            k_addr       <= 10'd0;
            k_up         <= 1'b0;
            k_row        <= 1'b0;
            k_fill       <= 1'b0;
            k_first      <= 1'b0;
            k_end        <= 1'b0;
            k_last_group <= 1'b0;
            k_view_first <= 1'b0;
            k_sel        <= 1'b0;
        end else begin
            kern_wen     <= kwr_valid;
            k_row        <= s_valid & ~kwr_valid;
            k_fill       <= fill_busy & ~kwr_valid;
            k_first      <= s_valid ? s_first : (fill_count == 3'd0);
            k_end        <= s_end;
            k_last_group <= s_last_group;
            k_view_first <= s_view_first;
            k_sel        <= s_sel;
            if (kwr_valid) begin
                kern_men <= 1'b1;
                kern_ren <= 1'b0;
                k_addr   <= {1'b0, kwr_addr};
            end else if (s_valid) begin
                kern_men <= ~k_next[9];
                kern_ren <= ~k_next[9];
                k_addr   <= k_next;
                k_up     <= s_first ? s_last_group : (k_up | (k_addr == 10'd0));
            end else if (fill_busy) begin
                kern_men <= (fill_count != 3'd0);
                kern_ren <= (fill_count != 3'd0);
                k_addr   <= k_fill_addr;
            end else begin
                kern_men <= 1'b0;
                kern_ren <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        kern_din <= kwr_data;
    end

    assign kern_addr = k_addr[8:0];

    // DATA STAGE CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d1_row        <= 1'b0;
            d1_fill       <= 1'b0;
            d1_first      <= 1'b0;
            d1_end        <= 1'b0;
            d1_last_group <= 1'b0;
            d1_view_first <= 1'b0;
            d1_sel        <= 1'b0;
            d_row         <= 1'b0;
            d_fill        <= 1'b0;
            d_first       <= 1'b0;
            d_end         <= 1'b0;
            d_last_group  <= 1'b0;
            d_view_first  <= 1'b0;
            d_position    <= 9'd0;
            p_row         <= 1'b0;
            p_first       <= 1'b0;
            p_end         <= 1'b0;
            p_last_group  <= 1'b0;
            p_view_first  <= 1'b0;
            filt_done     <= 1'b0;
        end else begin
            d1_row        <= k_row;
            d1_fill       <= k_fill;
            d1_first      <= k_first;
            d1_end        <= k_end;
            d1_last_group <= k_last_group;
            d1_view_first <= k_view_first;
            d1_sel        <= k_sel;

            d_row         <= d1_row;
            d_fill        <= d1_fill;
            d_first       <= d1_first;
            d_end         <= d1_end;
            d_last_group  <= d1_last_group;
            d_view_first  <= d1_view_first;
            if (d1_row | d1_fill) begin
                if (d1_first) begin
                    d_position <= d1_fill ? FILL_BASE[8:0] : (d1_last_group ? IDLE_LANES[8:0] : 9'd0);
                end else begin
                    d_position <= d_position + 9'd1;
                end
            end

            p_row        <= d_row;
            p_first      <= d_first;
            p_end        <= d_end;
            p_last_group <= d_last_group;
            p_view_first <= d_view_first;

            filt_done <= d1_row & d1_end & d1_last_group;
        end
    end

    // FILL CAPTURE
    // Group g+1 starts its lanes j >= 1 on the taps that lane 0 read in cycles
    // L-j of group g. The next row starts them on h[512-L+j], which the last
    // group (and a fill after a kernel load) reads at that kernel address, so
    // d_position counts cycles in a group and kernel addresses otherwise.
    wire       address_mode = d_fill | d_last_group;
    reg  [LANES-1:1] capture;

    genvar j;
    generate
        for (j = 1; j < LANES; j = j + 1) begin : g_capture
            localparam GROUP_TARGET = LANES - 1 - j;
            localparam ADDRESS_TARGET = 511 - LANES + j;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    capture[j] <= 1'b0;
                end else begin
                    capture[j] <= (d_row | d_fill) & (address_mode ? (d_position == ADDRESS_TARGET[8:0])
                                                                   : (d_position == GROUP_TARGET[8:0]));
                end
            end
        end
    endgenerate

    // SAMPLE AND TAP CHAIN
    wire               chain_clk;
    reg         [15:0] sample;
    wire [16*LANES-1:0] taps;

    clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (d1_row),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        sample <= d1_sel ? ram1_a_dout : ram0_a_dout;
    end

    assign taps[15:0] = kern_dout;

    generate
        for (j = 1; j < LANES; j = j + 1) begin : g_tap
            wire        fill_clk;
            reg  [15:0] fill;
            reg  [15:0] tap;
            wire [15:0] start_tap;

            clock_gate u_fill_gate (
                .clk         (clk),
                .enable      (capture[j]),
                .test_enable (scan_en),
                .gated_clk   (fill_clk)
            );

            always @(posedge fill_clk) begin
                fill <= kern_dout;
            end

            // With no idle lane the last fill tap is read in the last cycle of
            // the row, at the edge that starts the next row, so it is bypassed.
            if (IDLE_LANES == 0 && j == LANES - 1) begin : g_bypass
                assign start_tap = capture[j] ? kern_dout : fill;
            end else begin : g_direct
                assign start_tap = fill;
            end

            always @(posedge chain_clk) begin
                tap <= d1_first ? start_tap : taps[16*(j-1) +: 16];
            end

            assign taps[16*j +: 16] = tap;
        end
    endgenerate

    // LANES
    wire [42*LANES-1:0] holds;
    wire                shift = ~hold_empty & out_room;
    wire                transfer = acc_full & hold_empty;

    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            wire active_d = ~(d_last_group & (j < IDLE_LANES));
            wire active_p = ~(p_last_group & (j < IDLE_LANES));

            filter_lane u_lane (
                .clk         (clk),
                .scan_en     (scan_en),
                .sample      (sample),
                .tap         (taps[16*j +: 16]),
                .mul_enable  (d_row & active_d),
                .acc_enable  (p_row & active_p),
                .acc_first   (p_first),
                .hold_enable (transfer | shift),
                .hold_load   (transfer),
                .hold_in     ((j == 0) ? 42'd0 : holds[42*(j-1) +: 42]),
                .hold_out    (holds[42*j +: 42])
            );
        end
    endgenerate

    // ACCUMULATOR AND HOLD STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_full        <= 1'b0;
            acc_last_group  <= 1'b0;
            acc_view_first  <= 1'b0;
            hold_count      <= 4'd0;
            hold_view_first <= 1'b0;
            hold_last_group <= 1'b0;
        end else begin
            if (p_row & p_end) begin
                acc_full       <= 1'b1;
                acc_last_group <= p_last_group;
                acc_view_first <= p_view_first;
            end else if (transfer) begin
                acc_full <= 1'b0;
            end

            if (transfer) begin
                hold_count      <= acc_last_group ? LAST_COUNT[3:0] : LANES[3:0];
                hold_view_first <= acc_view_first;
                hold_last_group <= acc_last_group;
            end else if (shift) begin
                hold_count      <= hold_count - 4'd1;
                hold_view_first <= 1'b0;
            end
        end
    end

    // OUTPUT
    filter_output #(
        .DEPTH (LANES)
    ) u_output (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .gain       (gain),
        .in_valid   (shift),
        .in_sum     (holds[42*(LANES-1) +: 42]),
        .in_first   (hold_view_first),
        .in_last    (hold_last_group & (hold_count == 4'd1)),
        .in_room    (out_room),
        .busy       (out_busy),
        .frow_valid (frow_valid),
        .frow_ready (frow_ready),
        .frow_data  (frow_data),
        .frow_first (frow_first),
        .frow_last  (frow_last)
    );

    assign filter_busy = row_open | lanes_busy | acc_full | ~hold_empty | out_busy;

endmodule
