// Row intake with truncation fit, extension, cosine weight and row buffer ownership.
module intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,

    input  wire        det_valid,
    input  wire [15:0] det_data,
    input  wire        det_first,
    input  wire        det_last,
    output reg         det_ready,

    input  wire        row_committed,
    output reg         row_take,
    input  wire [15:0] threshold,
    input  wire [15:0] mu,
    input  wire [14:0] distance,
    input  wire [12:0] u0,
    input  wire [11:0] v0,
    output reg         err_det_frame,
    output reg         err_view,
    output reg         intake_busy,

    output wire        ram0_a_men,
    output wire        ram0_a_ren,
    output wire [8:0]  ram0_a_addr,
    input  wire [15:0] ram0_a_dout,
    output wire        ram0_b_men,
    output wire        ram0_b_wen,
    output wire [8:0]  ram0_b_addr,
    output wire [15:0] ram0_b_din,
    output wire        ram1_a_men,
    output wire        ram1_a_ren,
    output wire [8:0]  ram1_a_addr,
    input  wire [15:0] ram1_a_dout,
    output wire        ram1_b_men,
    output wire        ram1_b_wen,
    output wire [8:0]  ram1_b_addr,
    output wire [15:0] ram1_b_din,

    output wire        row_full,
    output wire        row_sel,
    output wire        row_first,
    input  wire        filt_take,
    input  wire        filt_done,
    input  wire        filt_a_ren,
    input  wire [8:0]  filt_a_addr,
    input  wire        filt_a_buffer
);

    localparam RX_IDLE = 2'd0;
    localparam RX_ROW  = 2'd1;
    localparam RX_PAD  = 2'd2;

    localparam BUF_FREE      = 2'd0;
    localparam BUF_FILLING   = 2'd1;
    localparam BUF_FULL      = 2'd2;
    localparam BUF_FILTERING = 2'd3;

    // INPUT REGISTERS
    reg        in_valid;
    reg        in_first;
    reg        in_last;
    reg        in_credit;               // det_ready in the cycle of the sample
    reg [15:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            in_first  <= 1'b0;
            in_last   <= 1'b0;
            in_credit <= 1'b0;
        end else begin
            in_valid  <= det_valid;
            in_first  <= det_first;
            in_last   <= det_last;
            in_credit <= det_ready;
        end
    end

    always @(posedge clk) begin
        in_data <= det_data;
    end

    // RECEIVE STATE
    reg [1:0] rx_state;
    reg [8:0] rx_index;
    reg       dropping;
    reg [7:0] row_next;                 // row number expected next, 0 for a view start
    reg [7:0] row_index;
    reg       row_view;
    reg       row_active;
    reg       sweep_done;

    wire accept  = (rx_state == RX_IDLE) & in_valid & in_credit & (~dropping | in_first);
    wire take    = accept & in_first & row_committed;
    wire receive = accept | ((rx_state == RX_ROW) & in_valid);

    wire [8:0] receive_index = accept ? 9'd0 : rx_index;
    wire       receive_end   = receive_index == 9'd383;
    wire       frame_bad  = in_last ^ receive_end;

    // SAMPLE REGISTER
    // It feeds the fit window and is also the port B write of the sample.
    reg        sample_valid;
    reg [8:0]  sample_index;
    reg [8:0]  sample_addr;
    reg [15:0] sample_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= receive | (rx_state == RX_PAD);
        end
    end

    always @(posedge clk) begin
        sample_index <= receive_index;
        sample_addr  <= receive_index + 9'd64;
        sample_data  <= receive ? in_data : 16'd0;
    end

    // RECEIVE CONTROL
    // A misplaced or missing det_last ends the row there. The remaining
    // positions are filled with zero samples and input is dropped up to the
    // next det_first.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_state      <= RX_IDLE;
            rx_index      <= 9'd0;
            dropping      <= 1'b1;
            row_next      <= 8'd0;
            row_index     <= 8'd0;
            row_view      <= 1'b0;
            row_active    <= 1'b0;
            row_take      <= 1'b0;
            err_view      <= 1'b0;
            err_det_frame <= 1'b0;
        end else begin
            row_take      <= take;
            err_view      <= accept & in_first & ~row_committed;
            err_det_frame <= receive & frame_bad;

            if (accept) begin
                row_active <= 1'b1;
                row_view   <= in_first;
                dropping   <= 1'b0;
                if (in_first) begin
                    row_index <= 8'd0;
                    row_next  <= 8'd1;
                end else begin
                    row_index <= row_next;
                    row_next  <= row_next + 8'd1;
                end
            end else if (sweep_done) begin
                row_active <= 1'b0;
            end

            case (rx_state)
                RX_PAD: begin
                    rx_index <= rx_index + 9'd1;
                    if (rx_index == 9'd383) begin
                        rx_state <= RX_IDLE;
                    end
                end
                default: begin
                    if (receive) begin
                        rx_index <= receive_index + 9'd1;
                        if (receive_end) begin
                            rx_state <= RX_IDLE;
                        end else if (in_last) begin
                            rx_state <= RX_PAD;
                        end else begin
                            rx_state <= RX_ROW;
                        end
                    end
                end
            endcase

            if (receive & frame_bad) begin
                dropping <= 1'b1;
                row_next <= 8'd0;
            end
        end
    end

    // FIT INPUT
    // The register file holds the active row set and loads it in the cycle
    // of row_take, so the fit sees each sample one cycle after its write to
    // have the new threshold on sample 0 of a view.
    reg        fit_valid;
    reg [8:0]  fit_index;
    reg [15:0] fit_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid <= 1'b0;
        end else begin
            fit_valid <= sample_valid;
        end
    end

    always @(posedge clk) begin
        fit_index <= sample_index;
        fit_data  <= sample_data;
    end

    // FIT
    wire        fit_done;
    wire        trunc_left;
    wire        trunc_right;
    wire [23:0] left_s0;
    wire [31:0] left_s1;
    wire [4:0]  left_count;
    wire [23:0] right_s0;
    wire [31:0] right_s1;
    wire [4:0]  right_count;

    intake_fit u_fit (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (fit_valid),
        .in_index    (fit_index),
        .in_data     (fit_data),
        .threshold   (threshold),
        .row_done    (fit_done),
        .trunc_left  (trunc_left),
        .trunc_right (trunc_right),
        .left_s0     (left_s0),
        .left_s1     (left_s1),
        .left_count  (left_count),
        .s0          (right_s0),
        .s1          (right_s1),
        .count       (right_count)
    );

    // SWEEP AND MATH UNIT
    wire        math_start;
    wire        math_divide;
    wire [31:0] math_numerator;
    wire [16:0] math_denominator;
    wire        math_busy;
    wire        math_done;
    wire [16:0] math_result;

    wire        sweep_read_en;
    wire [8:0]  sweep_read_addr;
    wire [15:0] sweep_read_data;
    wire        sweep_write_en;
    wire [8:0]  sweep_write_addr;
    wire [15:0] sweep_write_data;
    wire        sweep_finish;

    intake_sweep u_sweep (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .start            (fit_done),
        .trunc_left       (trunc_left),
        .trunc_right      (trunc_right),
        .left_s0          (left_s0),
        .left_s1          (left_s1),
        .left_count       (left_count),
        .right_s0         (right_s0),
        .right_s1         (right_s1),
        .right_count      (right_count),
        .mu               (mu),
        .source_distance  (distance),
        .u0               (u0),
        .v0               (v0),
        .row              (row_index),
        .math_start       (math_start),
        .math_divide      (math_divide),
        .math_numerator   (math_numerator),
        .math_denominator (math_denominator),
        .math_busy        (math_busy),
        .math_done        (math_done),
        .math_result      (math_result),
        .read_en          (sweep_read_en),
        .read_addr        (sweep_read_addr),
        .read_data        (sweep_read_data),
        .write_en         (sweep_write_en),
        .write_addr       (sweep_write_addr),
        .write_data       (sweep_write_data),
        .done             (sweep_finish)
    );

    math_unit u_math (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (math_start),
        .divide      (math_divide),
        .numerator   (math_numerator),
        .denominator (math_denominator),
        .busy        (math_busy),
        .done        (math_done),
        .result      (math_result)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_done  <= 1'b0;
            intake_busy <= 1'b0;
        end else begin
            sweep_done  <= sweep_finish;
            intake_busy <= row_active | accept;
        end
    end

    // BUFFER STATES
    // Buffers are filled and handed to the filter in turn, so one pointer
    // each for filling, taking and release keeps them in row order.
    reg [1:0] buffer_state [0:1];
    reg       buffer_view [0:1];
    reg       fill_ptr;
    reg       take_ptr;
    reg       done_ptr;

    wire take_valid = filt_take & (buffer_state[take_ptr] == BUF_FULL);
    wire done_valid = filt_done & (buffer_state[done_ptr] == BUF_FILTERING);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state[0] <= BUF_FREE;
            buffer_state[1] <= BUF_FREE;
            buffer_view[0]  <= 1'b0;
            buffer_view[1]  <= 1'b0;
            fill_ptr        <= 1'b0;
            take_ptr        <= 1'b0;
            done_ptr        <= 1'b0;
        end else begin
            if (accept) begin
                buffer_state[fill_ptr] <= BUF_FILLING;
            end
            if (sweep_done) begin
                buffer_state[fill_ptr] <= BUF_FULL;
                buffer_view[fill_ptr]  <= row_view;
                fill_ptr               <= ~fill_ptr;
            end
            if (take_valid) begin
                buffer_state[take_ptr] <= BUF_FILTERING;
                take_ptr               <= ~take_ptr;
            end
            if (done_valid) begin
                buffer_state[done_ptr] <= BUF_FREE;
                done_ptr               <= ~done_ptr;
            end
        end
    end

    assign row_full  = buffer_state[take_ptr] == BUF_FULL;
    assign row_sel   = take_ptr;
    assign row_first = buffer_view[take_ptr];

    // ROW CREDIT
    wire credit_ready = run & ~row_active & ~(in_valid & in_credit) &
                        (buffer_state[fill_ptr] == BUF_FREE) &
                        ((row_next != 8'd0) | row_committed);

    // The credit falls in the cycle after a row starts, so the det_valid pin
    // reaches this flop through one gate.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_ready <= 1'b0;
        end else begin
            det_ready <= credit_ready & ~(det_valid & det_ready);
        end
    end

    // PORT A
    // The filling buffer is read by the sweep. A full or filtering buffer
    // follows the filter, so a read issued with filt_take is not lost; of the
    // two, only the buffer that the filter's read names is read (P11).
    wire fill0   = buffer_state[0] == BUF_FILLING;
    wire fill1   = buffer_state[1] == BUF_FILLING;
    wire filter0 = buffer_state[0][1];
    wire filter1 = buffer_state[1][1];

    assign ram0_a_ren  = fill0 ? sweep_read_en : (filter0 & filt_a_ren & ~filt_a_buffer);
    assign ram0_a_men  = ram0_a_ren;
    assign ram0_a_addr = fill0 ? sweep_read_addr : filt_a_addr;
    assign ram1_a_ren  = fill1 ? sweep_read_en : (filter1 & filt_a_ren & filt_a_buffer);
    assign ram1_a_men  = ram1_a_ren;
    assign ram1_a_addr = fill1 ? sweep_read_addr : filt_a_addr;

    assign sweep_read_data = fill_ptr ? ram1_a_dout : ram0_a_dout;

    // PORT B
    wire        write_en   = sample_valid | sweep_write_en;
    wire [8:0]  write_addr = sample_valid ? sample_addr : sweep_write_addr;
    wire [15:0] write_data = sample_valid ? sample_data : sweep_write_data;

    assign ram0_b_men  = write_en & ~fill_ptr;
    assign ram0_b_wen  = write_en & ~fill_ptr;
    assign ram0_b_addr = write_addr;
    assign ram0_b_din  = write_data;
    assign ram1_b_men  = write_en & fill_ptr;
    assign ram1_b_wen  = write_en & fill_ptr;
    assign ram1_b_addr = write_addr;
    assign ram1_b_din  = write_data;

endmodule
