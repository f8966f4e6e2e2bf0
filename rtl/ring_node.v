// Register ring node: packet framing, forwarding, own requests and the handshake.
module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,

    output wire        reg_req,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        reg_refused
);

    localparam MODE_DROP    = 2'd0;
    localparam MODE_FORWARD = 2'd1;
    localparam MODE_COLLECT = 2'd2;

    localparam OP_WRITE         = 8'h01;
    localparam OP_READ          = 8'h02;
    localparam OP_UNKNOWN       = 8'hC0;
    localparam OP_WRITE_DONE    = 8'h81;
    localparam OP_READ_DONE     = 8'h82;
    localparam OP_WRITE_REFUSED = 8'hC1;
    localparam OP_READ_REFUSED  = 8'hC2;

    localparam RING_STATUS = 16'hFF00;

    // RESETS
    wire node_rst_n;
    wire ring_end_rst_n;
    wire compute_end_rst_n;

    reset_sync u_node_rst_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (node_rst_n)
    );

    reset_sync u_ring_end_rst_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_end_rst_n)
    );

    reset_sync u_compute_end_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (compute_end_rst_n)
    );

    // INPUT REGISTERS
    reg       in_valid;
    reg [7:0] in_data;
    reg       hold_valid;
    reg       hold_first;
    reg [7:0] hold_data;

    // The valid flags reset high, so the rest of a run cut by the reset is
    // never taken for a header before the input has been idle for a cycle.
    always @(posedge ring_clk or negedge node_rst_n) begin
        if (!node_rst_n) begin
            in_valid   <= 1'b1;
            hold_valid <= 1'b1;
            hold_first <= 1'b0;
        end else begin
            in_valid   <= ring_in_valid;
            hold_valid <= in_valid;
            hold_first <= in_valid & ~hold_valid;
        end
    end

    always @(posedge ring_clk) begin
        in_data   <= ring_in_data;
        hold_data <= in_data;
    end

    // SERVE STATE
    reg        waiting;
    reg        pending;
    reg        sending;
    reg [3:0]  tx_index;
    reg        overrun;
    reg        malformed;
    reg [1:0]  mode;
    reg [2:0]  index;
    reg [7:0]  req_op;
    reg [15:0] req_addr;
    reg [31:0] req_data;

    // HANDSHAKE
    wire        launch;
    wire        compute_ready;
    wire        done;
    wire [31:0] done_rdata;
    wire        done_refused;
    wire [31:0] req_word;

    ring_handshake u_handshake (
        .ring_clk          (ring_clk),
        .ring_end_rst_n    (ring_end_rst_n),
        .clk               (clk),
        .compute_end_rst_n (compute_end_rst_n),
        .launch            (launch),
        .launch_write      (req_op == OP_WRITE),
        .launch_addr       (req_addr),
        .launch_wdata      (req_word),
        .compute_ready     (compute_ready),
        .done              (done),
        .done_rdata        (done_rdata),
        .done_refused      (done_refused),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_refused       (reg_refused)
    );

    // CLASSIFY
    // A run is classified once its hop count is in hold_data and its opcode in
    // in_data, so forwarding has one stage between the input and output registers.
    wire       hold_last;
    wire       is_response;
    wire       own_request;
    wire       busy;
    wire [1:0] first_mode;
    wire [1:0] mode_now;
    wire [2:0] index_now;
    wire       forward_byte;
    wire       collect_byte;
    wire       collect_done;
    wire       malformed_now;
    wire       overrun_now;

    assign hold_last   = ~in_valid;
    assign is_response = in_valid & in_data[7];
    assign own_request = (hold_data == 8'h00) & ~is_response;
    assign busy        = waiting | pending | sending;

    assign first_mode = sending ? MODE_DROP :
                        ~own_request ? MODE_FORWARD :
                        busy ? MODE_DROP : MODE_COLLECT;

    assign mode_now      = hold_first ? first_mode : mode;
    assign index_now     = hold_first ? 3'd0 : index;
    assign forward_byte  = hold_valid & (mode_now == MODE_FORWARD);
    assign collect_byte  = hold_valid & (mode_now == MODE_COLLECT);
    assign collect_done  = collect_byte & hold_last & (index_now == 3'd7);
    assign malformed_now = collect_byte & (hold_last ^ (index_now == 3'd7));
    assign overrun_now   = hold_valid & hold_first & (sending | (own_request & busy));

    // A run longer than eight bytes is dropped from its ninth byte on.
    always @(posedge ring_clk or negedge node_rst_n) begin
        if (!node_rst_n) begin
            mode  <= MODE_DROP;
            index <= 3'd0;
        end else if (hold_valid) begin
            mode  <= (collect_byte & (index_now == 3'd7)) ? MODE_DROP : mode_now;
            index <= index_now + 3'd1;
        end
    end

    // SERVE
    wire        op_write;
    wire        op_read;
    wire        op_known;
    wire        node_addr;
    wire        serve_unknown;
    wire        serve_node;
    wire        serve_not_ready;
    wire        answered;
    wire        lost;
    wire        clear_status;
    wire [31:0] status;
    wire [7:0]  refused_op;

    assign req_word   = {req_data[31:8], hold_data};
    assign op_write   = req_op == OP_WRITE;
    assign op_read    = req_op == OP_READ;
    assign op_known   = op_write | op_read;
    assign node_addr  = req_addr[15:8] == 8'hFF;
    assign refused_op = op_write ? OP_WRITE_REFUSED : OP_READ_REFUSED;
    assign status     = {29'd0, malformed, overrun, compute_ready};

    assign serve_unknown   = collect_done & ~op_known;
    assign serve_node      = collect_done & op_known & node_addr;
    assign serve_not_ready = collect_done & op_known & ~node_addr & ~compute_ready;
    assign launch          = collect_done & op_known & ~node_addr & compute_ready;
    assign answered        = waiting & done;
    assign lost            = waiting & ~done & ~compute_ready;
    assign clear_status    = serve_node & op_write & (req_addr == RING_STATUS);

    // Request fields, overwritten with the response opcode and read data.
    always @(posedge ring_clk) begin
        if (collect_byte) begin
            case (index_now)
                3'd1: req_op <= hold_data;
                3'd2: req_addr[15:8] <= hold_data;
                3'd3: req_addr[7:0] <= hold_data;
                3'd4: req_data[31:24] <= hold_data;
                3'd5: req_data[23:16] <= hold_data;
                3'd6: req_data[15:8] <= hold_data;
                3'd7: req_data[7:0] <= hold_data;
                default: ;
            endcase
        end

        if (serve_unknown)
            req_op <= OP_UNKNOWN;

        if (serve_node) begin
            req_op <= op_write ? OP_WRITE_DONE : OP_READ_DONE;
            if (op_read)
                req_data <= (req_addr == RING_STATUS) ? status : 32'd0;
        end

        if (serve_not_ready | lost)
            req_op <= refused_op;

        if (answered) begin
            if (done_refused)
                req_op <= refused_op;
            else
                req_op <= op_write ? OP_WRITE_DONE : OP_READ_DONE;
            if (op_read & ~done_refused)
                req_data <= done_rdata;
        end
    end

    // RING STATUS
    always @(posedge ring_clk or negedge node_rst_n) begin
        if (!node_rst_n) begin
            overrun   <= 1'b0;
            malformed <= 1'b0;
        end else begin
            overrun   <= overrun_now | (overrun & ~(clear_status & req_word[1]));
            malformed <= malformed_now | (malformed & ~(clear_status & req_word[2]));
        end
    end

    // RESPONSE
    wire       tx_start;
    wire       tx_last;
    reg  [7:0] tx_byte;

    // Wait for the output to have been idle for a cycle, so the response
    // never follows a forwarded packet without a gap.
    assign tx_start = pending & ~forward_byte & ~ring_out_valid;
    assign tx_last  = tx_index == 4'd8;

    always @(posedge ring_clk or negedge node_rst_n) begin
        if (!node_rst_n) begin
            waiting  <= 1'b0;
            pending  <= 1'b0;
            sending  <= 1'b0;
            tx_index <= 4'd0;
        end else begin
            if (launch)
                waiting <= 1'b1;
            else if (answered | lost)
                waiting <= 1'b0;

            if (serve_unknown | serve_node | serve_not_ready | answered | lost)
                pending <= 1'b1;
            else if (tx_start)
                pending <= 1'b0;

            if (tx_start) begin
                sending  <= 1'b1;
                tx_index <= 4'd1;
            end else if (sending) begin
                if (tx_last)
                    sending <= 1'b0;
                tx_index <= tx_index + 4'd1;
            end
        end
    end

    always @(*) begin
        case (tx_index[2:0])
            3'd1: tx_byte = req_op;
            3'd2: tx_byte = req_addr[15:8];
            3'd3: tx_byte = req_addr[7:0];
            3'd4: tx_byte = req_data[31:24];
            3'd5: tx_byte = req_data[23:16];
            3'd6: tx_byte = req_data[15:8];
            3'd7: tx_byte = req_data[7:0];
            default: tx_byte = 8'h00;
        endcase
    end

    // OUTPUT REGISTERS
    always @(posedge ring_clk or negedge node_rst_n) begin
        if (!node_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end else if (forward_byte) begin
            ring_out_valid <= 1'b1;
            if (hold_first & ~is_response)
                ring_out_data <= hold_data - 8'd1;
            else
                ring_out_data <= hold_data;
        end else if (tx_start) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= 8'h00;
        end else if (sending & ~tx_last) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= tx_byte;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

endmodule
