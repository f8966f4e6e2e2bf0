// Voxel request skid buffer, contribution FIFO and the registered pipeline stall.
module gather_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,             // a request leaves the pipeline
    input  wire [23:0] push_addr,
    input  wire [19:0] push_cont,
    output wire        vox_req_valid,
    input  wire        vox_req_ready,
    output wire [23:0] vox_req_addr,
    input  wire        retire,           // the head contribution is used
    output reg  [19:0] head_cont,
    output wire        has_entry,        // a request is outstanding at the controller
    output wire        idle,             // nothing in the skid buffer or the FIFO
    output reg         stall
);

    // 48 requests in flight at the controller, plus the two skid entries and
    // the registered return, which hold a contribution while the round trip
    // does not count them.
    localparam DEPTH = 51;

    // SKID BUFFER
    reg        main_valid;
    reg [23:0] main_addr;
    reg [19:0] main_cont;
    reg        spare_valid;
    reg [23:0] spare_addr;
    reg [19:0] spare_cont;

    // NEXT STATE
    // vox_req_ready arrives late in the cycle, so each register that it
    // reaches takes one of two next values formed from registers alone, and
    // the port selects between them in the last gate. The two values are
    // kept, and inverted, so that synthesis builds the select as one
    // AND-OR-invert cell and does not fold the port back into their logic.
    // The main entry stays on clk for the same reason: a clock gate's enable
    // cannot take the select.
    wire        refill      = spare_valid | push;
    wire        load_empty  = ~main_valid & refill;
    wire        spare_stays = spare_valid & push;
    wire [23:0] refill_addr = spare_valid ? spare_addr : push_addr;
    wire [19:0] refill_cont = spare_valid ? spare_cont : push_cont;

    // ready high: the main entry is taken, or empty, and refills
    (* keep *) wire        main_valid_ready_n  = ~refill;
    (* keep *) wire        spare_valid_ready_n = ~spare_stays;
    (* keep *) wire [23:0] main_addr_ready_n   = ~(refill ? refill_addr : main_addr);
    (* keep *) wire [19:0] main_cont_ready_n   = ~(refill ? refill_cont : main_cont);

    // ready low: a valid main entry holds
    (* keep *) wire        main_valid_wait_n   = ~(main_valid | refill);
    (* keep *) wire        spare_valid_wait_n  = ~(main_valid ? refill : spare_stays);
    (* keep *) wire [23:0] main_addr_wait_n    = ~(load_empty ? refill_addr : main_addr);
    (* keep *) wire [19:0] main_cont_wait_n    = ~(load_empty ? refill_cont : main_cont);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            main_valid  <= ~(vox_req_ready ? main_valid_ready_n : main_valid_wait_n);
            spare_valid <= ~(vox_req_ready ? spare_valid_ready_n : spare_valid_wait_n);
        end
    end

    always @(posedge clk) begin
        main_addr <= ~(vox_req_ready ? main_addr_ready_n : main_addr_wait_n);
        main_cont <= ~(vox_req_ready ? main_cont_ready_n : main_cont_wait_n);
    end

    // The spare entry loads a push that meets a valid main entry. If the main
    // entry is taken in the same cycle, the spare stays empty and what it
    // loaded is never read, so its gate needs no accept.
    wire spare_clk;

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push & (spare_valid | main_valid)),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_addr <= push_addr;
        spare_cont <= push_cont;
    end

    assign vox_req_valid = main_valid;
    assign vox_req_addr  = main_addr;

    // OCCUPANCY
    // outstanding counts the skid entries and the FIFO together. It moves only
    // on push and retire, so the request handshake does not reach it.
    reg [5:0] outstanding;
    reg [5:0] fifo_count;
    reg [5:0] write_ptr;
    reg [5:0] read_ptr;

    wire [5:0] outstanding_next = outstanding + {5'd0, push} - {5'd0, retire};
    wire       full_next        = (outstanding_next == DEPTH);
    wire [5:0] read_ptr_step    = (read_ptr == DEPTH - 1) ? 6'd0 : read_ptr + 6'd1;
    wire [5:0] read_ptr_next    = retire ? read_ptr_step : read_ptr;

    // count, write pointer and stall, as the skid entries above
    wire [5:0] count_kept = fifo_count - {5'd0, retire};
    wire [5:0] write_step = (write_ptr == DEPTH - 1) ? 6'd0 : write_ptr + 6'd1;

    (* keep *) wire [5:0] count_ready_n = ~(main_valid ? count_kept + 6'd1 : count_kept);
    (* keep *) wire [5:0] count_wait_n  = ~count_kept;
    (* keep *) wire [5:0] write_ready_n = ~(main_valid ? write_step : write_ptr);
    (* keep *) wire [5:0] write_wait_n  = ~write_ptr;
    (* keep *) wire       stall_ready_n = ~(spare_stays | full_next);
    (* keep *) wire       stall_wait_n  = ~((main_valid ? refill : spare_stays) | full_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 6'd0;
            fifo_count  <= 6'd0;
            write_ptr   <= 6'd0;
            read_ptr    <= 6'd0;
            stall       <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            fifo_count  <= ~(vox_req_ready ? count_ready_n : count_wait_n);
            write_ptr   <= ~(vox_req_ready ? write_ready_n : write_wait_n);
            read_ptr    <= read_ptr_next;
            stall       <= ~(vox_req_ready ? stall_ready_n : stall_wait_n);
        end
    end

    assign has_entry = (fifo_count != 6'd0);
    assign idle      = (outstanding == 6'd0);

    // CONTRIBUTION STORAGE
    // The entry at write_ptr is free whenever the skid holds a request, so it
    // is written with that request's contribution every cycle until the
    // request is accepted.
    wire [20*DEPTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [19:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (main_valid & (write_ptr == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= main_cont;
            end

            assign entries[20 * e +: 20] = value;
        end
    endgenerate

    // HEAD REGISTER
    // The head register holds the entry at read_ptr. retire comes late,
    // through the count, so the entry after it is read from read_ptr alone
    // and retire only picks that read or the register's own value. An entry
    // written in the same cycle is taken from main_cont. The read is a
    // one-hot select, so that it reads zero for pointer values past the last
    // entry, as the equivalence check's reference does, and not an unknown.
    wire [DEPTH-1:0] at_step;
    wire [19:0]      step_read;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_select
            assign at_step[e] = (read_ptr_step == e);
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < 20; b = b + 1) begin : g_head_bit
            wire [DEPTH-1:0] column;

            for (e = 0; e < DEPTH; e = e + 1) begin : g_column
                assign column[e] = entries[20 * e + b];
            end

            assign step_read[b] = |(at_step & column);
        end
    endgenerate

    wire        bypass_held = main_valid & (write_ptr == read_ptr);
    wire        bypass_step = main_valid & (write_ptr == read_ptr_step);
    wire [19:0] head_held   = bypass_held ? main_cont : head_cont;
    wire [19:0] head_step   = bypass_step ? main_cont : step_read;
    wire [19:0] head_next   = retire ? head_step : head_held;

    always @(posedge clk) begin
        head_cont <= head_next;
    end

endmodule
