// Toggle handshake that carries one register request from ring_clk to clk and back.
module ring_handshake (
    input  wire        ring_clk,
    input  wire        ring_end_rst_n,
    input  wire        clk,
    input  wire        compute_end_rst_n,

    input  wire        launch,
    input  wire        launch_write,
    input  wire [15:0] launch_addr,
    input  wire [31:0] launch_wdata,
    output wire        compute_ready,
    output wire        done,
    output reg  [31:0] done_rdata,
    output reg         done_refused,

    output wire        reg_req,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        reg_refused
);

    reg        ring_up;
    reg        req_toggle;
    reg        ack_seen;
    reg        ack_done;
    reg        held_write;
    reg [15:0] held_addr;
    reg [31:0] held_wdata;
    wire       ack_sync;
    wire       ack_event;
    wire       ring_ready;
    wire       req_sync;
    reg        compute_up;
    reg        req_seen;
    reg        req_pulse;
    reg        ack_toggle;
    reg [31:0] hold_rdata;
    reg        hold_refused;

    // Each end is cleared asynchronously by its own domain's reset alone and
    // learns of the other domain's reset from that domain's up flag. Neither
    // end clears the other's toggle, so after a reset the receiver takes the
    // toggle's level as it finds it.

    // RING SIDE
    sync_bit u_ack_sync (
        .clk      (ring_clk),
        .rst_n    (ring_end_rst_n),
        .data_in  (ack_toggle),
        .data_out (ack_sync)
    );

    sync_bit u_ready_sync (
        .clk      (ring_clk),
        .rst_n    (ring_end_rst_n),
        .data_in  (compute_up),
        .data_out (compute_ready)
    );

    assign ack_event = ack_sync ^ ack_seen;

    always @(posedge ring_clk or negedge ring_end_rst_n) begin
        if (!ring_end_rst_n) begin
            ring_up    <= 1'b0;
            req_toggle <= 1'b0;
            ack_seen   <= 1'b0;
            ack_done   <= 1'b0;
        end else begin
            ring_up <= 1'b1;
            if (launch)
                req_toggle <= ~req_toggle;
            ack_seen <= ack_sync;
            ack_done <= ack_event;
        end
    end

    // A compute reset clears compute_up with ack_toggle. The answer is one
    // stage behind compute_ready, so an acknowledge that the reset moved
    // always meets compute_ready low.
    assign done = ack_done & compute_ready;

    // The request fields have no reset, so a reset of either domain cannot
    // change them while the compute side is still reading them.
    always @(posedge ring_clk) begin
        if (launch) begin
            held_write <= launch_write;
            held_addr  <= launch_addr;
            held_wdata <= launch_wdata;
        end
    end

    // The answer registers load on the clk edge that moves ack_toggle, so they
    // have been stable for more than a ring_clk period when ack_event is seen.
    always @(posedge ring_clk) begin
        if (ack_event) begin
            done_rdata   <= hold_rdata;
            done_refused <= hold_refused;
        end
    end

    // COMPUTE SIDE
    sync_bit u_req_sync (
        .clk      (clk),
        .rst_n    (compute_end_rst_n),
        .data_in  (req_toggle),
        .data_out (req_sync)
    );

    sync_bit u_ring_up_sync (
        .clk      (clk),
        .rst_n    (compute_end_rst_n),
        .data_in  (ring_up),
        .data_out (ring_ready)
    );

    // compute_up rises a cycle after req_seen has taken the synchronized
    // req_toggle, so the level found after a reset is never a request.
    always @(posedge clk or negedge compute_end_rst_n) begin
        if (!compute_end_rst_n) begin
            compute_up <= 1'b0;
            req_seen   <= 1'b0;
            req_pulse  <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            compute_up <= ring_ready;
            req_seen   <= req_sync;
            req_pulse  <= compute_up & (req_sync ^ req_seen);
            if (reg_ack)
                ack_toggle <= ~ack_toggle;
        end
    end

    // A ring reset clears ring_up with req_toggle. The request is one stage
    // behind ring_ready, so a toggle that the reset moved always meets
    // ring_ready low.
    assign reg_req = req_pulse & ring_ready;

    always @(posedge clk) begin
        if (reg_ack) begin
            hold_rdata   <= reg_rdata;
            hold_refused <= reg_refused;
        end
    end

    assign reg_write = held_write;
    assign reg_addr  = held_addr;
    assign reg_wdata = held_wdata;

endmodule
