// Ramp filter of LANES multiply-accumulate lanes over the row buffer and the kernel SRAM.
module ramp_filter #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [4:0]  gain,
    input  wire        row_full,
    input  wire        row_sel,
    input  wire        row_first,
    output reg         filt_take,
    output reg         filt_done,
    output wire        filt_a_ren,
    output wire [8:0]  filt_a_addr,
    output wire        filt_a_buffer,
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
    output wire        frow_last,
    output wire        saturated_sent
);

    localparam GROUPS = (512 + LANES - 1) / LANES;
    localparam IDLE_LANES = GROUPS * LANES - 512;    // idle in the last group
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
    reg        own_buffer;
    reg        own_first;
    reg  [9:0] group_kernel;    // |n0 - 511| of the next group

    reg        issue_valid;
    reg  [8:0] issue_addr;
    reg        issue_last_group;
    reg        issue_view_first;
    reg        issue_buffer;

    reg  [9:0] read_addr;
    reg        read_up;
    reg        read_row;
    reg        read_fill;
    reg        read_first;
    reg        read_end;
    reg        read_last_group;
    reg        read_view_first;
    reg        read_buffer;

    reg        return_row;
    reg        return_fill;
    reg        return_first;
    reg        return_end;
    reg        return_last_group;
    reg        return_view_first;
    reg        return_buffer;

    reg        operand_row;
    reg        operand_fill;
    reg        operand_first;
    reg        operand_end;
    reg        operand_last_group;
    reg        operand_view_first;
    reg  [8:0] operand_position;

    reg        factor_row;
    reg        factor_first;
    reg        factor_end;
    reg        factor_last_group;
    reg        factor_view_first;

    reg        partial_row;
    reg        partial_first;
    reg        partial_end;
    reg        partial_last_group;
    reg        partial_view_first;

    reg        pair_row;
    reg        pair_first;
    reg        pair_end;
    reg        pair_last_group;
    reg        pair_view_first;

    reg        product_row;
    reg        product_first;
    reg        product_end;
    reg        product_last_group;
    reg        product_view_first;

    reg        acc_full;
    reg        acc_last_group;
    reg        acc_view_first;
    reg  [3:0] hold_count;
    reg        hold_view_first;
    reg        hold_last_group;

    wire       out_room;
    wire       out_busy;
    wire       row_skip;        // the row read of the issued slot is left out

    // ROW AND GROUP SEQUENCER
    wire issue_first = issue_valid & (issue_addr == 9'd511);
    wire issue_end = issue_valid & (issue_addr == 9'd0);
    wire issue_free = ~issue_valid | (issue_addr == 9'd0);
    wire lanes_busy = issue_valid | read_row | return_row | operand_row | factor_row | partial_row | pair_row |
                      product_row;
    wire hold_empty = (hold_count == 4'd0);

    // A group that starts behind a running one needs an empty hold register
    // when that one completes, because both meet at the accumulators.
    wire start_ok = ~acc_full & (hold_empty | ~lanes_busy);
    wire group_start = row_open & issue_free & start_ok;
    wire last_start = (next_group == LAST_GROUP[6:0]);
    wire take = row_full & ~row_open & ~kernel_dirty & ~fill_busy & (~issue_valid | (issue_addr[8:1] == 8'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filt_take        <= 1'b0;
            row_open         <= 1'b0;
            next_group       <= 7'd0;
            own_buffer       <= 1'b0;
            own_first        <= 1'b0;
            group_kernel     <= 10'd0;
            issue_valid      <= 1'b0;
            issue_addr       <= 9'd0;
            issue_last_group <= 1'b0;
            issue_view_first <= 1'b0;
            issue_buffer     <= 1'b0;
        end else begin
            filt_take <= take;

            if (take) begin
                row_open   <= 1'b1;
                next_group <= 7'd0;
                own_buffer <= row_sel;
                own_first  <= row_first;
            end else if (group_start) begin
                row_open   <= ~last_start;
                next_group <= next_group + 7'd1;
            end

            if (take) begin
                group_kernel <= FILL_BASE[9:0];
            end else if (issue_first) begin
                group_kernel <= group_kernel - LANES[9:0];
            end

            if (group_start) begin
                issue_valid      <= 1'b1;
                issue_addr       <= 9'd511;
                issue_last_group <= last_start;
                issue_view_first <= own_first & (next_group == 7'd0);
                issue_buffer     <= own_buffer;
            end else if (issue_valid) begin
                issue_valid <= (issue_addr != 9'd0);
                issue_addr  <= issue_addr - 9'd1;
            end
        end
    end

    assign filt_a_ren = issue_valid & ~row_skip;
    assign filt_a_addr = issue_addr;
    assign filt_a_buffer = issue_buffer;

    // KERNEL FILL AFTER A LOAD
    wire fill_start = kernel_dirty & ~fill_busy & ~kwr_valid & ~row_open & ~issue_valid;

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

    // KNOWN ZERO TAPS (power change P8)
    // One bit a kernel word: set where the word was last written as zero since
    // rst_n. A row's kernel read of such a word is not made; its tap is zero.
    // rst_n clears the map, so the kernel that the SRAM keeps through a reset
    // is read in full until it is written again. Each group of 16 bits loads
    // through a gate of its own, open only for a kernel write into the group.
    wire [511:0] kernel_zero;

    genvar m;
    generate
        for (m = 0; m < 32; m = m + 1) begin : g_zero_map
            wire       map_clk;
            reg [15:0] zero_word;

            clock_gate u_map_gate (
                .clk         (clk),
                .enable      (kwr_valid & (kwr_addr[8:4] == m)),
                .test_enable (scan_en),
                .gated_clk   (map_clk)
            );

            always @(posedge map_clk or negedge rst_n) begin
                if (!rst_n) begin
                    zero_word <= 16'd0;
                end else begin
                    zero_word[kwr_addr[3:0]] <= (kwr_data == 16'd0);
                end
            end

            assign kernel_zero[16*m +: 16] = zero_word;
        end
    endgenerate

    // KERNEL PORT
    wire [9:0] read_step = (read_up | (read_addr == 10'd0)) ? read_addr + 10'd1 : read_addr - 10'd1;
    wire [9:0] read_start = issue_last_group ? IDLE_LANES[9:0] : group_kernel;
    wire [9:0] read_next = issue_first ? read_start : read_step;
    wire [9:0] fill_addr = FILL_BASE[9:0] + {7'd0, fill_count};

    // The map is read one slot ahead, at the address that the next slot of
    // the group reads, so that the row buffer's read can be left out in the
    // slot's own cycle. A group's first slot reads in any case.
    wire       ahead_up = issue_first ? issue_last_group : (read_up | (read_addr == 10'd0));
    wire [9:0] ahead_addr = (ahead_up | (read_next == 10'd0)) ? read_next + 10'd1 : read_next - 10'd1;
    reg        ahead_zero;
    wire       slot_zero = ~issue_first & ahead_zero;

    // A row read is left out where the taps of this slot and of the L-1
    // before it are all known zero: the L lanes that meet the sample then all
    // have a zero tap. The first L-1 slots of a group read, since lanes 1 to
    // L-1 start it on the fill taps.
    reg  [LANES-1:1] zero_history;
    wire [LANES-1:0] history_next = {zero_history, issue_valid & slot_zero};
    assign row_skip = issue_valid & slot_zero & (&zero_history) & (issue_addr <= 9'd511 - FILL_LAST[8:0]);
    reg        skip_read;
    reg        skip_return;
    reg        skip_operand;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_zero   <= 1'b0;
            zero_history <= {(LANES-1){1'b0}};
            skip_read    <= 1'b0;
            skip_return  <= 1'b0;
            skip_operand <= 1'b0;
        end else begin
            ahead_zero   <= ~ahead_addr[9] & kernel_zero[ahead_addr[8:0]];
            zero_history <= history_next[LANES-2:0];
            skip_read    <= row_skip;
            skip_return  <= skip_read;
            skip_operand <= skip_return;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kern_men        <= 1'b0;
            kern_wen        <= 1'b0;
            kern_ren        <= 1'b0;
            read_addr       <= 10'd0;
            read_up         <= 1'b0;
            read_row        <= 1'b0;
            read_fill       <= 1'b0;
            read_first      <= 1'b0;
            read_end        <= 1'b0;
            read_last_group <= 1'b0;
            read_view_first <= 1'b0;
            read_buffer     <= 1'b0;
        end else begin
            kern_wen        <= kwr_valid;
            read_row        <= issue_valid & ~kwr_valid;
            read_fill       <= fill_busy & ~kwr_valid;
            read_first      <= issue_valid ? issue_first : (fill_count == 3'd0);
            read_end        <= issue_end;
            read_last_group <= issue_last_group;
            read_view_first <= issue_view_first;
            read_buffer     <= issue_buffer;
            if (kwr_valid) begin
                kern_men  <= 1'b1;
                kern_ren  <= 1'b0;
                read_addr <= {1'b0, kwr_addr};
            end else if (issue_valid) begin
                kern_men  <= ~read_next[9] & ~slot_zero;
                kern_ren  <= ~read_next[9] & ~slot_zero;
                read_addr <= read_next;
                read_up   <= issue_first ? issue_last_group : (read_up | (read_addr == 10'd0));
            end else if (fill_busy) begin
                kern_men  <= (fill_count != 3'd0);
                kern_ren  <= (fill_count != 3'd0);
                read_addr <= fill_addr;
            end else begin
                kern_men <= 1'b0;
                kern_ren <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        kern_din <= kwr_data;
    end

    // A read left out leaves the SRAM's output on an older word. read_skip
    // marks the cycle of such a read, and dout_zero the cycles in which the
    // kernel port's output register holds that read's place: from two cycles
    // after it until the next read, made or left out. A write leaves the
    // output as it is, and so does rst_n, which therefore clears neither flag.
    reg read_skip;
    reg skip_latest;
    reg dout_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_skip <= 1'b0;
        end else begin
            read_skip <= ~kwr_valid & issue_valid & ~read_next[9] & slot_zero;
        end
    end

    always @(posedge clk) begin
        if (read_skip | (kern_men & kern_ren)) begin
            skip_latest <= read_skip;
        end
        dout_zero <= skip_latest;
    end

    wire [15:0] kernel_word = kern_dout & {16{~dout_zero}};

    assign kern_addr = read_addr[8:0];

    // DATA STAGE CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_row         <= 1'b0;
            return_fill        <= 1'b0;
            return_first       <= 1'b0;
            return_end         <= 1'b0;
            return_last_group  <= 1'b0;
            return_view_first  <= 1'b0;
            return_buffer      <= 1'b0;
            operand_row        <= 1'b0;
            operand_fill       <= 1'b0;
            operand_first      <= 1'b0;
            operand_end        <= 1'b0;
            operand_last_group <= 1'b0;
            operand_view_first <= 1'b0;
            operand_position   <= 9'd0;
            factor_row         <= 1'b0;
            factor_first       <= 1'b0;
            factor_end         <= 1'b0;
            factor_last_group  <= 1'b0;
            factor_view_first  <= 1'b0;
            partial_row        <= 1'b0;
            partial_first      <= 1'b0;
            partial_end        <= 1'b0;
            partial_last_group <= 1'b0;
            partial_view_first <= 1'b0;
            pair_row           <= 1'b0;
            pair_first         <= 1'b0;
            pair_end           <= 1'b0;
            pair_last_group    <= 1'b0;
            pair_view_first    <= 1'b0;
            product_row        <= 1'b0;
            product_first      <= 1'b0;
            product_end        <= 1'b0;
            product_last_group <= 1'b0;
            product_view_first <= 1'b0;
            filt_done          <= 1'b0;
        end else begin
            return_row        <= read_row;
            return_fill       <= read_fill;
            return_first      <= read_first;
            return_end        <= read_end;
            return_last_group <= read_last_group;
            return_view_first <= read_view_first;
            return_buffer     <= read_buffer;

            operand_row        <= return_row;
            operand_fill       <= return_fill;
            operand_first      <= return_first;
            operand_end        <= return_end;
            operand_last_group <= return_last_group;
            operand_view_first <= return_view_first;
            if (return_row | return_fill) begin
                if (return_first) begin
                    operand_position <= return_fill ? FILL_BASE[8:0] : (return_last_group ? IDLE_LANES[8:0] : 9'd0);
                end else begin
                    operand_position <= operand_position + 9'd1;
                end
            end

            factor_row         <= operand_row;
            factor_first       <= operand_first;
            factor_end         <= operand_end;
            factor_last_group  <= operand_last_group;
            factor_view_first  <= operand_view_first;

            partial_row        <= factor_row;
            partial_first      <= factor_first;
            partial_end        <= factor_end;
            partial_last_group <= factor_last_group;
            partial_view_first <= factor_view_first;

            pair_row           <= partial_row;
            pair_first         <= partial_first;
            pair_end           <= partial_end;
            pair_last_group    <= partial_last_group;
            pair_view_first    <= partial_view_first;

            product_row        <= pair_row;
            product_first      <= pair_first;
            product_end        <= pair_end;
            product_last_group <= pair_last_group;
            product_view_first <= pair_view_first;

            filt_done <= return_row & return_end & return_last_group;
        end
    end

    // FILL CAPTURE
    // Group g+1 starts its lanes j >= 1 on the taps that lane 0 read in cycles
    // L-j of group g. The next row starts them on h[512-L+j], which the last
    // group (and a fill after a kernel load) reads at that kernel address, so
    // operand_position counts cycles in a group and kernel addresses otherwise.
    wire             address_mode = operand_fill | operand_last_group;
    reg  [LANES-1:1] capture;

    genvar j;
    generate
        for (j = 1; j < LANES; j = j + 1) begin : g_capture
            localparam GROUP_TARGET = LANES - 1 - j;
            localparam ADDRESS_TARGET = 511 - LANES + j;

            wire group_match = (operand_position == GROUP_TARGET[8:0]);
            wire address_match = (operand_position == ADDRESS_TARGET[8:0]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    capture[j] <= 1'b0;
                end else begin
                    capture[j] <= (operand_row | operand_fill) & (address_mode ? address_match : group_match);
                end
            end
        end
    endgenerate

    // SAMPLE
    wire       sample_clk;
    reg [15:0] sample;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (return_row & ~skip_return),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample <= return_buffer ? ram1_a_dout : ram0_a_dout;
    end

    // TAP CHAIN
    // The taps are registered one stage behind the operands, as the lanes'
    // factors. Lane 0's tap then comes from a register by the lanes rather
    // than from the kernel SRAM's output register, and the last fill tap of
    // a row is in place one cycle before the next row loads it.
    wire                chain_clk;
    reg  [15:0]         kernel_tap;
    wire [16*LANES-1:0] taps;

    clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (operand_row),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        kernel_tap <= kernel_word;
    end

    assign taps[15:0] = kernel_tap;

    generate
        for (j = 1; j < LANES; j = j + 1) begin : g_tap
            wire        fill_clk;
            reg  [15:0] fill;
            reg  [15:0] tap;

            clock_gate u_fill_gate (
                .clk         (clk),
                .enable      (capture[j]),
                .test_enable (scan_en),
                .gated_clk   (fill_clk)
            );

            always @(posedge fill_clk) begin
                fill <= kernel_word;
            end

            always @(posedge chain_clk) begin
                tap <= operand_first ? fill : taps[16*(j-1) +: 16];
            end

            assign taps[16*j +: 16] = tap;
        end
    endgenerate

    // LANES
    // The product is formed over three stages from the factor registers (byte
    // products, the products of the two tap bytes, their sum), and the
    // accumulate enables follow it. Each stage loads only with a valid input,
    // so a lane that waits between groups keeps its last product out of the
    // next group's sum.
    wire [42*LANES-1:0] holds;
    wire [LANES-1:0]    negatives;
    wire                hold_shift = ~hold_empty & out_room;
    wire                transfer = acc_full & hold_empty;

    // The lanes' copies of a sample whose row read was left out are not
    // loaded: every lane meets it with a zero tap (P8).
    wire copy_clk;

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (operand_row & ~skip_operand),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            wire factor_active = ~(factor_last_group & (j < IDLE_LANES));
            wire partial_active = ~(partial_last_group & (j < IDLE_LANES));
            wire pair_active = ~(pair_last_group & (j < IDLE_LANES));
            wire product_active = ~(product_last_group & (j < IDLE_LANES));

            // Each lane takes its own copy of the sample, which keeps the
            // broadcast's fan-out out of the multiplier's cycle.
            reg [15:0] lane_sample;

            always @(posedge copy_clk) begin
                lane_sample <= sample;
            end

            filter_lane u_lane (
                .clk               (clk),
                .scan_en           (scan_en),
                .sample            (lane_sample),
                .tap               (taps[16*j +: 16]),
                .partial_enable    (factor_row & factor_active),
                .pair_enable       (partial_row & partial_active),
                .product_enable    (pair_row & pair_active),
                .acc_enable        (product_row & product_active),
                .acc_first         (product_first),
                .hold_enable       (transfer | hold_shift),
                .hold_load         (transfer),
                .hold_in           ((j == 0) ? 42'd0 : holds[42*(j-1) +: 42]),
                .hold_negative_in  ((j == 0) ? 1'b0 : negatives[j-1]),
                .hold_out          (holds[42*j +: 42]),
                .hold_negative_out (negatives[j])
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
            if (product_row & product_end) begin
                acc_full       <= 1'b1;
                acc_last_group <= product_last_group;
                acc_view_first <= product_view_first;
            end else if (transfer) begin
                acc_full <= 1'b0;
            end

            if (transfer) begin
                hold_count      <= acc_last_group ? LAST_COUNT[3:0] : LANES[3:0];
                hold_view_first <= acc_view_first;
                hold_last_group <= acc_last_group;
            end else if (hold_shift) begin
                hold_count      <= hold_count - 4'd1;
                hold_view_first <= 1'b0;
            end
        end
    end

    // OUTPUT
    filter_output #(
        .DEPTH (LANES)
    ) u_output (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .gain           (gain),
        .in_valid       (hold_shift),
        .in_sum         (holds[42*(LANES-1) +: 42]),
        .in_negative    (negatives[LANES-1]),
        .in_first       (hold_view_first),
        .in_last        (hold_last_group & (hold_count == 4'd1)),
        .in_room        (out_room),
        .busy           (out_busy),
        .frow_valid     (frow_valid),
        .frow_ready     (frow_ready),
        .frow_data      (frow_data),
        .frow_first     (frow_first),
        .frow_last      (frow_last),
        .saturated_sent (saturated_sent)
    );

    // STOP CONDITION
    // Kernel and CONFIG writes need the filter stopped: no row open or read
    // in flight, idle lanes (no operand, factor, partial product, product,
    // sum or held result) and an empty output queue. The intake frees a
    // filtered buffer at the end of the cycle in which its last sample is the
    // lanes' operand, so no buffer is filtering while the filter is stopped.
    wire lanes_idle = ~lanes_busy & ~acc_full & hold_empty;

    assign filter_busy = row_open | ~lanes_idle | out_busy;

endmodule
