// Band fill: writes the filtered rows of the band stream into the four band SRAMs.
module gather_band_fill (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,
    input  wire        band_valid,
    output wire        band_ready,
    input  wire [15:0] band_data,
    input  wire        band_first,
    input  wire        band_last,
    input  wire [17:0] front_seq,       // seq of the oldest row still needed by the gather
    output wire [17:0] filled_seq,
    output wire        fill_active,
    output wire [1:0]  fill_sram,
    output wire        fill_we,
    output wire [8:0]  fill_addr,
    output wire [31:0] fill_data,       // {sample j+1, sample j} for word j
    output wire        err_band_frame
);

    // INPUT BUFFER
    reg [15:0] slot_data [0:1];
    reg [1:0]  slot_first;
    reg [1:0]  slot_last;
    reg        wr_ptr;
    reg        rd_ptr;
    reg [1:0]  count;
    reg        ready;

    wire push;
    wire pop;

    assign push = band_valid & ready;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_slot
            wire slot_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (wr_ptr == k)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_data[k] <= band_data;
                slot_first[k] <= band_first;
                slot_last[k] <= band_last;
            end
        end
    endgenerate

    wire [15:0] head_data;
    wire        head_first;
    wire        head_last;

    assign head_data = slot_data[rd_ptr];
    assign head_first = slot_first[rd_ptr];
    assign head_last = slot_last[rd_ptr];

    wire [1:0] count_next;

    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 1'b0;
            rd_ptr <= 1'b0;
            count <= 2'd0;
        end else begin
            wr_ptr <= wr_ptr ^ push;
            rd_ptr <= rd_ptr ^ pop;
            count <= count_next;
        end
    end

    // ROW STATE
    reg        dropping;        // waiting for band_first
    reg [17:0] seq;             // row being filled
    reg [8:0]  sample;          // index of the next sample in the row
    reg [15:0] hold;
    reg        last_word;       // word 511 goes out in the next cycle
    reg [1:0]  last_sram;
    reg [17:0] filled;

    // Take front_seq through a register so that its path stays inside the gather, which is safe because it only grows.
    reg [17:0] front;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= 18'd0;
        end else begin
            front <= front_seq;
        end
    end

    wire signed [17:0] seq_ahead;
    wire        writable;
    wire [17:0] next_view;

    // row seq may be written while seq < front_seq + 4
    assign seq_ahead = seq - front;
    assign writable = (seq_ahead < 18'sd4);
    assign next_view = {seq[17:8] + 10'd1, 8'd0};

    wire starts_row;
    wire frame_error;
    wire take_sample;
    wire write_word;

    assign starts_row = dropping ? head_first : (sample == 9'd0);
    assign pop = (count != 2'd0) & (~starts_row | writable);
    assign frame_error = pop & ~dropping &
                         ((head_first & ~((sample == 9'd0) & (seq[7:0] == 8'd0))) |
                          (head_last ^ (sample == 9'd511)));
    assign take_sample = pop & ~frame_error & (~dropping | head_first);
    assign write_word = take_sample & ~dropping & (sample != 9'd0);

    // HOLDING REGISTER
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (take_sample),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= head_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping <= 1'b1;
            seq <= 18'd0;
            sample <= 9'd0;
            last_word <= 1'b0;
            last_sram <= 2'd0;
        end else begin
            last_word <= write_word & (sample == 9'd511);
            last_sram <= seq[1:0];
            if (frame_error) begin
                dropping <= 1'b1;
                seq <= next_view;
                sample <= 9'd0;
            end else if (take_sample) begin
                dropping <= 1'b0;
                if (sample == 9'd511) begin
                    sample <= 9'd0;
                    seq <= seq + 18'd1;
                end else begin
                    sample <= sample + 9'd1;
                end
            end
        end
    end

    // ACCEPT SIDE
    // Position of the next sample to be accepted, so that band_ready closes ahead of a row that may not be written.
    reg        acc_dropping;
    reg [17:0] acc_seq;
    reg [8:0]  acc_sample;

    reg        acc_dropping_next;
    reg [17:0] acc_seq_next;
    reg [8:0]  acc_sample_next;

    always @(*) begin
        acc_dropping_next = acc_dropping;
        acc_seq_next = acc_seq;
        acc_sample_next = acc_sample;
        if (frame_error) begin
            acc_dropping_next = 1'b1;
            acc_seq_next = next_view;
            acc_sample_next = 9'd0;
        end else if (take_sample && dropping) begin
            acc_dropping_next = 1'b0;
            acc_seq_next = seq;
            acc_sample_next = {7'd0, count_next} + 9'd1;
        end else if (push && !acc_dropping) begin
            acc_sample_next = acc_sample + 9'd1;
            if (acc_sample == 9'd511) begin
                acc_seq_next = acc_seq + 18'd1;
            end
        end
    end

    wire signed [17:0] acc_ahead;
    wire        acc_writable;
    wire        acc_moves;
    wire        ready_next;

    // A row start waits one cycle after acc_seq moves, so the retire test never sees a stale row.
    assign acc_ahead = acc_seq - front;
    assign acc_writable = (acc_ahead < 18'sd4);
    assign acc_moves = (acc_seq_next != acc_seq);
    assign ready_next = (count_next != 2'd2) &
                        ((~acc_dropping_next & (acc_sample_next != 9'd0)) | (run & acc_writable & ~acc_moves));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_dropping <= 1'b1;
            acc_seq <= 18'd0;
            acc_sample <= 9'd0;
            ready <= 1'b0;
        end else begin
            acc_dropping <= acc_dropping_next;
            acc_seq <= acc_seq_next;
            acc_sample <= acc_sample_next;
            ready <= ready_next;
        end
    end

    // SRAM WRITE PORT
    reg        out_active;
    reg [1:0]  out_sram;
    reg        out_we;
    reg [8:0]  out_addr;
    reg [31:0] out_data;
    reg        out_error;
    reg        out_last;            // word 511 went out in the previous cycle

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_active <= 1'b0;
            out_sram <= 2'd0;
            out_we <= 1'b0;
            out_addr <= 9'd0;
            out_error <= 1'b0;
            out_last <= 1'b0;
            filled <= 18'd0;
        end else begin
            out_error <= frame_error;
            out_last <= last_word;
            if (last_word) begin
                out_active <= 1'b1;
                out_sram <= last_sram;
                out_we <= 1'b1;
                out_addr <= 9'd511;
            end else begin
                out_active <= take_sample | (~dropping & (sample != 9'd0) & ~frame_error);
                out_sram <= seq[1:0];
                out_we <= write_word;
                out_addr <= sample - 9'd1;
            end
            if (frame_error) begin
                filled <= next_view;
            end else if (out_last) begin
                filled <= filled + 18'd1;
            end
        end
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (last_word | write_word),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_data <= {last_word ? 16'd0 : head_data, hold};
    end

    assign band_ready = ready;
    assign filled_seq = filled;
    assign fill_active = out_active;
    assign fill_sram = out_sram;
    assign fill_we = out_we;
    assign fill_addr = out_addr;
    assign fill_data = out_data;
    assign err_band_frame = out_error;

endmodule
