    // RING HOST STATE
    logic [7:0] tx_buf [0:31];
    logic [7:0] rx_buf [0:31];
    logic [7:0] rx_cur [0:31];
    int         rx_len = 0;
    int         rx_count = 0;
    int         rx_fill = 0;
    int         rx_start_cyc = 0;
    bit         ring_lock = 0;
    bit         ring_junk = 0;          // random ring input while ring_rst_n is low
    int         ring_accesses = 0;

    // Action taken while a packet is sent, just before byte txn_hook_byte goes out.
    localparam int HOOK_NONE = 0, HOOK_RELEASE_RST = 1, HOOK_RING_RESET = 2;
    int         txn_hook = HOOK_NONE;
    int         txn_hook_byte = 0;
    int         rst_release_cyc = 0;
    int         pkt_end_cyc = 0;

    // RESPONSE MONITOR
    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (rx_fill == 0)
                rx_start_cyc = ring_cyc;
            if (rx_fill < 32)
                rx_cur[rx_fill] = ring_out_data;
            rx_fill++;
        end else if (rx_fill > 0) begin
            for (int i = 0; i < 32; i++)
                rx_buf[i] = rx_cur[i];
            rx_len = rx_fill;
            rx_fill = 0;
            rx_count++;
        end
        if (ring_junk) begin
            ring_in_valid = rand_bit(RNG_RING);
            ring_in_data = rand8(RNG_RING);
        end
    end

    task automatic ring_acquire();
        while (ring_lock)
            @(negedge ring_clk);
        ring_lock = 1;
    endtask

    task automatic ring_release();
        ring_lock = 0;
    endtask

    task automatic pulse_ring_reset(int cycles);
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    // Sends tx_buf[0..len-1] as one run, then waits up to timeout ring cycles for a
    // packet on ring_out.
    task automatic ring_txn(int len, int timeout, output bit got);
        int start_count;
        start_count = rx_count;
        for (int i = 0; i < len; i++) begin
            if (txn_hook != HOOK_NONE && i == txn_hook_byte) begin
                if (txn_hook == HOOK_RELEASE_RST) begin
                    @(negedge clk);
                    rst_n = 1'b1;
                end else if (txn_hook == HOOK_RING_RESET) begin
                    ring_rst_n = 1'b0;
                    @(negedge ring_clk);
                    ring_in_data = tx_buf[i];
                    @(negedge ring_clk);
                    ring_in_data = tx_buf[i];
                    ring_rst_n = 1'b1;
                end
                txn_hook = HOOK_NONE;
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = tx_buf[i];
        end
        pkt_end_cyc = ring_cyc;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = rand8(RNG_RING);
        got = 0;
        for (int t = 0; t < timeout && !got; t++) begin
            @(negedge ring_clk);
            if (rx_count != start_count)
                got = 1;
        end
        ring_accesses++;
    endtask

    task automatic fill_request(logic [7:0] hop, logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
        tx_buf[0] = hop;
        tx_buf[1] = opcode;
        tx_buf[2] = address[15:8];
        tx_buf[3] = address[7:0];
        tx_buf[4] = data[31:24];
        tx_buf[5] = data[23:16];
        tx_buf[6] = data[15:8];
        tx_buf[7] = data[7:0];
    endtask

    function automatic logic [31:0] rx_data();
        return {rx_buf[4], rx_buf[5], rx_buf[6], rx_buf[7]};
    endfunction

    // One request to this node. got is 0 when no response came; the response is
    // checked for its length, hop count and address.
    task automatic ring_request(logic [7:0] opcode, logic [15:0] address, logic [31:0] data,
                                output bit got, output logic [7:0] response, output logic [31:0] value);
        ring_acquire();
        fill_request(8'h00, opcode, address, data);
        ring_txn(8, 200, got);
        response = 8'h00;
        value = 32'h0;
        if (got) begin
            response = rx_buf[1];
            value = rx_data();
            if (rx_len != 8 || rx_buf[0] !== 8'h00 || {rx_buf[2], rx_buf[3]} !== address)
                mismatch($sformatf("ring response to %02h at %04h malformed: length %0d, bytes %02h %02h %02h %02h",
                                   opcode, address, rx_len, rx_buf[0], rx_buf[1], rx_buf[2], rx_buf[3]));
        end
        ring_release();
    endtask

    task automatic reg_write_expect(logic [15:0] address, logic [31:0] data, logic [7:0] expected);
        bit          got;
        logic [7:0]  response;
        logic [31:0] value;
        ring_request(OP_WRITE, address, data, got, response, value);
        if (!got)
            mismatch($sformatf("ring: no response to write %04h", address));
        else if (response !== expected)
            mismatch($sformatf("ring: write %04h = %08h answered %02h, expected %02h", address, data, response, expected));
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data);
        reg_write_expect(address, data, OP_WRITE_DONE);
    endtask

    task automatic reg_read(logic [15:0] address, output logic [31:0] value);
        bit         got;
        logic [7:0] response;
        ring_request(OP_READ, address, 32'h0, got, response, value);
        if (!got)
            mismatch($sformatf("ring: no response to read %04h", address));
        else if (response !== OP_READ_DONE)
            mismatch($sformatf("ring: read %04h answered %02h", address, response));
    endtask

    task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            mismatch($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
    endtask

    task automatic ring_idle(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask
