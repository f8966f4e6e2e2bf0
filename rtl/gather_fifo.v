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

    wire accept    = main_valid & vox_req_ready;
    wire main_free = ~main_valid | accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (main_free) begin
            main_valid  <= spare_valid | push;
            spare_valid <= spare_valid & push;
        end else if (push) begin
            spare_valid <= 1'b1;
        end
    end

    wire main_clk;
    wire spare_clk;

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_free & (spare_valid | push)),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push & (spare_valid | ~main_free)),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge main_clk) begin
        main_addr <= spare_valid ? spare_addr : push_addr;
        main_cont <= spare_valid ? spare_cont : push_cont;
    end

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
    wire       skid_full_next   = main_free ? (spare_valid & push) : (spare_valid | push);
    wire [5:0] read_ptr_next    = !retire ? read_ptr :
                                  (read_ptr == DEPTH - 1) ? 6'd0 : read_ptr + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 6'd0;
            fifo_count  <= 6'd0;
            write_ptr   <= 6'd0;
            read_ptr    <= 6'd0;
            stall       <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            fifo_count  <= fifo_count + {5'd0, accept} - {5'd0, retire};
            if (accept) begin
                write_ptr <= (write_ptr == DEPTH - 1) ? 6'd0 : write_ptr + 6'd1;
            end
            read_ptr <= read_ptr_next;
            stall    <= skid_full_next | (outstanding_next == DEPTH);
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
    reg [19:0] head_next;

    integer h;

    always @(*) begin
        head_next = main_cont;
        for (h = 0; h < DEPTH; h = h + 1) begin
            if ((read_ptr_next == h[5:0]) & ~(main_valid & (write_ptr == h[5:0]))) begin
                head_next = entries[20 * h +: 20];
            end
        end
    end

    always @(posedge clk) begin
        head_cont <= head_next;
    end

endmodule
