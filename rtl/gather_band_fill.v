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
    output wire        band_cut,        // no more rows of the view of filled_seq will come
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

    wire pop;

    // ready is high only while a slot is free, so the slot at wr_ptr takes the
    // band inputs in every such cycle and band_valid reaches no gate enable.
    // The sample counts only when wr_ptr moves on.
    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_slot
            wire slot_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (ready & (wr_ptr == k)),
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

    // ROW STATE
    reg        dropping;        // waiting for band_first
    reg        held;            // the next view waits until the gather has left the cut view
    reg [17:0] seq;             // row being filled
    reg [8:0]  sample;          // index of the next sample in the row
    reg [15:0] hold;
    reg        last_word;       // word 511 goes out in the next cycle
    reg [1:0]  last_sram;
    reg [17:0] filled;
    reg        cut;

    // Take front_seq through a register so that its path stays inside the gather, which is safe because it only grows.
    reg [17:0] front;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= 18'd0;
        end else begin
            front <= front_seq;
        end
    end

    // The signed 18-bit difference to front is split at bit 9, with both upper
    // halves formed beside the lower half's borrow, so that the ready path
    // waits for a 9-bit borrow in place of an 18-bit one.
    function writable_row;
        input [17:0] row;
        input [17:0] oldest;
        reg   [9:0]  low;
        reg   [8:0]  high;
        reg   [8:0]  high_borrowed;
        begin
            low = {1'b0, row[8:0]} - {1'b0, oldest[8:0]};
            high = row[17:9] - oldest[17:9];
            high_borrowed = row[17:9] - oldest[17:9] - 9'd1;
            if (low[9]) begin
                writable_row = high_borrowed[8] | ((high_borrowed[7:0] == 8'd0) & (low[8:2] == 7'd0));
            end else begin
                writable_row = high[8] | ((high[7:0] == 8'd0) & (low[8:2] == 7'd0));
            end
        end
    endfunction

    wire        writable;
    wire [17:0] next_view;

    // row seq may be written while seq < front_seq + 4
    assign writable = writable_row(seq, front);
    assign next_view = {seq[17:8] + 10'd1, 8'd0};

    wire starts_row;
    wire fault;
    wire frame_error;
    wire row_error;
    wire take_sample;
    wire write_word;

    // fault is formed from registers alone, so pop, which waits for the row
    // test, stays the last input of the error and the take. A band_first that
    // also carries band_last starts no view, and the fill goes on dropping.
    assign starts_row = dropping ? head_first : (sample == 9'd0);
    assign fault = dropping ? (head_first & head_last) :
                   ((head_first ^ ((sample == 9'd0) & (seq[7:0] == 8'd0))) | (head_last ^ (sample == 9'd511)));
    assign pop = (count != 2'd0) & ~(held & head_first) & (~starts_row | writable);
    assign frame_error = pop & fault;
    assign row_error = frame_error & ~dropping;
    assign take_sample = pop & ~fault & (~dropping | head_first);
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

    // After a framing error the next view's band_first waits until the gather
    // has left the cut view. A row of the next view in filled_seq would let
    // the enumerator start a pass of the cut view on a row that never came.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else begin
            held <= row_error | (held & (front[17:8] != seq[17:8]));
        end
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
            if (row_error) begin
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

    wire        acc_writable;

    // A row start waits one cycle after acc_seq moves, so the retire test never sees a stale row.
    assign acc_writable = writable_row(acc_seq, front);

    // NEXT STATE
    // band_valid comes late, so the count, the accept-side row position and
    // ready are formed from registers both for no sample (case 0) and for a
    // sample offered (case 1, taken if ready is high), and band_valid selects
    // between the two in the last gate. The cases are kept, so that synthesis
    // leaves the select last.
    wire                   acc_dropping_next;
    (* keep *) wire [3:0]  count_case;
    (* keep *) wire [35:0] acc_seq_case;
    (* keep *) wire [17:0] acc_sample_case;
    (* keep *) wire [1:0]  ready_case;

    assign acc_dropping_next = frame_error ? 1'b1 : (take_sample && dropping) ? 1'b0 : acc_dropping;

    // ready for each branch of the update below: input dropped after a frame
    // error, a row started, a sample taken inside a row, or no move
    wire inside_row = acc_sample != 9'd511;
    wire held_open  = (~acc_dropping & (acc_sample != 9'd0)) | (run & (acc_dropping | acc_writable));

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_case
            wire       push = (c == 1) & ready;
            wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

            reg [17:0] acc_seq_next;
            reg [8:0]  acc_sample_next;

            always @(*) begin
                acc_seq_next = acc_seq;
                acc_sample_next = acc_sample;
                if (take_sample && dropping) begin
                    acc_seq_next = seq;
                    acc_sample_next = {7'd0, count_next} + 9'd1;
                end else if (push && !acc_dropping && !frame_error) begin
                    acc_sample_next = acc_sample + 9'd1;
                    if (acc_sample == 9'd511) begin
                        acc_seq_next = acc_seq + 18'd1;
                    end
                end
            end

            wire opens = frame_error ? run :
                         (take_sample & dropping) ? 1'b1 :
                         (push & ~acc_dropping) ? inside_row : held_open;

            assign count_case[2 * c +: 2] = count_next;
            assign acc_seq_case[18 * c +: 18] = acc_seq_next;
            assign acc_sample_case[9 * c +: 9] = acc_sample_next;
            assign ready_case[c] = (count_next != 2'd2) & opens;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 1'b0;
            rd_ptr <= 1'b0;
            count <= 2'd0;
            acc_dropping <= 1'b1;
            acc_seq <= 18'd0;
            acc_sample <= 9'd0;
            ready <= 1'b0;
        end else begin
            wr_ptr <= band_valid ? wr_ptr ^ ready : wr_ptr;
            rd_ptr <= rd_ptr ^ pop;
            count <= band_valid ? count_case[3:2] : count_case[1:0];
            acc_dropping <= acc_dropping_next;
            acc_seq <= band_valid ? acc_seq_case[35:18] : acc_seq_case[17:0];
            acc_sample <= band_valid ? acc_sample_case[17:9] : acc_sample_case[8:0];
            ready <= band_valid ? ready_case[1] : ready_case[0];
        end
    end

    // SRAM WRITE PORT
    reg        out_active;
    reg [1:0]  out_sram;
    reg        out_we;
    reg [8:0]  out_addr;
    reg [31:0] out_data;
    reg        out_error;
    reg        out_cut;
    reg        out_start;           // band_first taken in the previous cycle
    reg        out_last;            // word 511 went out in the previous cycle

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_active <= 1'b0;
            out_sram <= 2'd0;
            out_we <= 1'b0;
            out_addr <= 9'd0;
            out_error <= 1'b0;
            out_cut <= 1'b0;
            out_start <= 1'b0;
            out_last <= 1'b0;
            filled <= 18'd0;
            cut <= 1'b0;
        end else begin
            out_error <= frame_error;
            out_cut <= row_error;
            out_start <= take_sample & dropping;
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
            // The cut shows two cycles after the error, when filled holds every
            // row finished before it.
            if (out_start) begin
                filled <= seq;
                cut <= 1'b0;
            end else begin
                if (out_last) begin
                    filled <= filled + 18'd1;
                end
                if (out_cut) begin
                    cut <= 1'b1;
                end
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
    assign band_cut = cut;
    assign fill_active = out_active;
    assign fill_sram = out_sram;
    assign fill_we = out_we;
    assign fill_addr = out_addr;
    assign fill_data = out_data;
    assign err_band_frame = out_error;

endmodule
