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
    output reg         end_ready,
    output reg         done,
    output reg  [31:0] done_rdata,
    output reg         done_refused,

    output reg         reg_req,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        reg_refused
);

    reg        req_toggle;
    reg        ack_seen;
    reg        held_write;
    reg [15:0] held_addr;
    reg [31:0] held_wdata;
    wire       ack_sync;
    wire       ack_event;
    wire       req_sync;
    reg        req_seen;
    reg        ack_toggle;
    reg [31:0] hold_rdata;
    reg        hold_refused;

    // RING SIDE
    sync_bit u_ack_sync (
        .clk      (ring_clk),
        .rst_n    (ring_end_rst_n),
        .data_in  (ack_toggle),
        .data_out (ack_sync)
    );

    assign ack_event = ack_sync ^ ack_seen;

    always @(posedge ring_clk or negedge ring_end_rst_n) begin
        if (!ring_end_rst_n) begin
            end_ready  <= 1'b0;
            req_toggle <= 1'b0;
            ack_seen   <= 1'b0;
            done       <= 1'b0;
        end else begin
            end_ready <= 1'b1;
            if (launch)
                req_toggle <= ~req_toggle;
            ack_seen <= ack_sync;
            done     <= ack_event;
        end
    end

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

    always @(posedge clk or negedge compute_end_rst_n) begin
        if (!compute_end_rst_n) begin
            req_seen   <= 1'b0;
            reg_req    <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            req_seen <= req_sync;
            reg_req  <= req_sync ^ req_seen;
            if (reg_ack)
                ack_toggle <= ~ack_toggle;
        end
    end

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
