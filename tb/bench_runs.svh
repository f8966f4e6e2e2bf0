    // HOST STATE
    bit          prog_done = 0;
    bit          set_refusals = 0;      // refused set writes before RUN
    bit          hold_gather = 0;       // next gather set written partly, commit held
    bit          gather_partial = 0;
    bit          gather_release = 0;
    int          gat_groups_done = 0;
    bit          check_row_rate = 0;
    logic [31:0] shadow_now [0:63];     // expected read-back of registers below 0x40
    int          refused_writes = 0;

    task automatic reset_shadow();
        for (int i = 0; i < 64; i++)
            shadow_now[i] = 32'h0;
        shadow_now[A_VOL_HI] = 32'h00FF_FFFF;
    endtask

    task automatic host_write(logic [47:0] write);
        reg_write(write[47:32], write[31:0]);
        if (write[47:32] < 16'h0040 && write[47:32] != A_ERROR)
            shadow_now[write[47:32]] = reg_value(write[47:32], write[31:0]);
    endtask

    // A write to a committed set is refused, answered 0xC1, sets SET_REFUSED and leaves
    // the shadow unchanged.
    task automatic refuse_set_write(logic [15:0] address);
        logic [31:0] error;
        reg_write_expect(address, shadow_now[address] ^ 32'h1, OP_WRITE_REFUSED);
        reg_expect(address, shadow_now[address], "write to a committed set");
        reg_read(A_ERROR, error);
        if (!error[ER_SET_REFUSED])
            mismatch($sformatf("ERROR reads %08h after a write to a committed set, SET_REFUSED clear", error));
        reg_write(A_ERROR, 32'h1 << ER_SET_REFUSED);
        reg_read(A_ERROR, error);
        if (error[ER_SET_REFUSED])
            mismatch("ERROR.SET_REFUSED stays set after writing 1 to it");
        refused_writes++;
    endtask

    // The kernel lives in SRAM, which rst_n does not clear, so programming after a compute
    // reset leaves it out; the filter must come back with the kernel it holds.
    bit kernel_loaded = 0;

    task automatic program_phase0();
        prog_done = 0;
        reset_shadow();
        for (int i = 0; i < n_prog; i++) begin
            if (kernel_loaded && prog[i][47:32] >= A_KERNEL && prog[i][47:32] < A_KERNEL + 16'd512)
                continue;
            if (i == n_prog - 1) begin
                if (set_refusals && prog_row_commit)
                    refuse_set_write(A_THRESHOLD);
                if (set_refusals && prog_gather_commit)
                    refuse_set_write(A_P11);
                ports_closed = 0;
            end
            host_write(prog[i]);
        end
        kernel_loaded = 1;
        prog_done = 1;
    endtask

    // SET WRITER
    // Polls STATUS and writes each later row set and gather set once the commit of the set
    // before it has been taken, while the current view runs.
    task automatic write_group_entry(logic [47:0] write, int my_epoch);
        bit          got;
        logic [7:0]  response;
        logic [31:0] value;
        ring_request(OP_WRITE, write[47:32], write[31:0], got, response, value);
        if (epoch != my_epoch)
            return;
        if (!got || response !== OP_WRITE_DONE)
            mismatch($sformatf("set write %04h = %08h answered %02h (got %0d)", write[47:32], write[31:0], response, got));
        if (write[47:32] < 16'h0040)
            shadow_now[write[47:32]] = reg_value(write[47:32], write[31:0]);
    endtask

    task automatic set_writer();
        bit          got;
        logic [7:0]  response;
        logic [31:0] status;
        int          my_epoch;
        int          keep;
        forever begin
            ring_idle(4);
            if (!prog_done || (row_groups_done >= n_row_groups && gat_groups_done >= n_gat_groups))
                continue;
            my_epoch = epoch;
            ring_request(OP_READ, A_STATUS, 32'h0, got, response, status);
            if (epoch != my_epoch || !prog_done)
                continue;
            if (!got || response !== OP_READ_DONE) begin
                mismatch($sformatf("STATUS read answered %02h (got %0d)", response, got));
                continue;
            end
            if (row_groups_done < n_row_groups && !status[ST_ROW_COMMITTED]) begin
                for (int i = 0; i < row_group_len[row_groups_done] && epoch == my_epoch; i++)
                    write_group_entry(row_group[row_groups_done][i], my_epoch);
                if (epoch == my_epoch)
                    row_groups_done++;
            end
            if (epoch != my_epoch)
                continue;
            if (gat_groups_done < n_gat_groups && !status[ST_GATHER_COMMITTED]) begin
                keep = 0;
                if (hold_gather && gat_groups_done == 0)
                    keep = (gat_group_len[0] > 2) ? 2 : 1;
                for (int i = 0; i < gat_group_len[gat_groups_done] - keep && epoch == my_epoch; i++)
                    write_group_entry(gat_group[gat_groups_done][i], my_epoch);
                if (keep > 0) begin
                    gather_partial = 1;
                    while (!gather_release)
                        ring_idle(8);
                    for (int i = gat_group_len[0] - keep; i < gat_group_len[0] && epoch == my_epoch; i++)
                        write_group_entry(gat_group[0][i], my_epoch);
                end
                if (epoch == my_epoch)
                    gat_groups_done++;
            end
        end
    endtask

    // RESETS
    // rst_n falls just after a rising edge, so no transfer that the port models counted
    // at their last falling edge is lost to the reset.
    task automatic compute_reset_assert();
        @(posedge clk);
        #0.001;
        rst_n = 1'b0;
        rst_release_cyc = cyc + 256;
        prog_done = 0;
        note_compute_reset();
        gat_groups_done = 0;
        reset_shadow();
    endtask

    // rst_n rises just after byte 6 of a read goes out, at least at rst_release_cyc, so the
    // request ends in the first ring cycle after the reset. The read may be refused (the
    // compute side is still in reset) or done, and VOL_HI then holds its reset value.
    task automatic release_with_access();
        bit          got;
        logic [7:0]  response;
        logic [31:0] value;
        @(negedge ring_clk);
        while ((rst_release_cyc - cyc) * clk_period > 7 * 2 * ring_half - 12.0)
            @(negedge ring_clk);
        txn_hook = HOOK_RELEASE_RST;
        txn_hook_byte = 7;
        fill_request(8'h00, OP_READ, A_VOL_HI, 32'h0);
        ring_txn(8, 200, got);
        if (!got)
            mismatch("ring: no response to the access at the end of rst_n");
        else if (!(rx_buf[1] === OP_READ_REFUSED || (rx_buf[1] === OP_READ_DONE && rx_data() === 32'h00FF_FFFF)))
            mismatch($sformatf("ring: access at the end of rst_n answered %02h %08h", rx_buf[1], rx_data()));
    endtask

    task automatic wait_compute_ready();
        bit          got;
        logic [7:0]  response;
        logic [31:0] value;
        for (int i = 0; i < 100; i++) begin
            fill_request(8'h00, OP_READ, A_RING_STATUS, 32'h0);
            ring_txn(8, 200, got);
            if (got && rx_buf[1] === OP_READ_DONE && rx_buf[7][0] === 1'b1)
                return;
        end
        mismatch("RING_STATUS.COMPUTE_READY stays 0 after rst_n");
    endtask

    // rst_n alone for cycles clk cycles with the ring lock held, then programming again.
    task automatic compute_reset_cycle(int cycles, bit reprogram);
        compute_reset_assert();
        rst_release_cyc = rst_release_cyc - 256 + cycles;
        release_with_access();
        wait_compute_ready();
        ring_release();
        if (reprogram)
            program_phase0();
    endtask

    // Register written by ring checks without effect on the views of the run.
    function automatic logic [15:0] scratch_reg();
        if (n_row_groups == 0)
            return A_U0;
        if (n_gat_groups == 0)
            return A_VOL_LO;
        return 16'h0000;
    endfunction

    // ring_rst_n for two cycles in mid-packet of a write, then a write in the first cycle
    // after the reset. The cut write must not land; the second may be ignored or done.
    task automatic ring_reset_mid_packet(int cut_byte, logic [31:0] data);
        bit          got;
        logic [15:0] target;
        logic [31:0] value;
        target = scratch_reg();
        if (target == 16'h0000)
            return;
        ring_acquire();
        fill_request(8'h00, OP_WRITE, target, data);
        txn_hook = HOOK_RING_RESET;
        txn_hook_byte = cut_byte;
        ring_txn(8, 40, got);
        if (got)
            mismatch($sformatf("ring: a write cut by ring_rst_n at byte %0d was answered %02h", cut_byte, rx_buf[1]));
        fill_request(8'h00, OP_WRITE, target, data ^ 32'h5);
        txn_hook = HOOK_RING_RESET;
        txn_hook_byte = 0;
        ring_txn(8, 60, got);
        if (got && rx_buf[1] === OP_WRITE_DONE)
            shadow_now[target] = reg_value(target, data ^ 32'h5);
        else if (got)
            mismatch($sformatf("ring: write in the first cycle after ring_rst_n answered %02h", rx_buf[1]));
        ring_idle(4);
        ring_release();
        reg_expect(target, shadow_now[target], "after ring_rst_n in mid-packet");
        reg_expect(A_RING_STATUS, 32'h1, "RING_STATUS after ring_rst_n");
    endtask

    // A ring reset must not make the compute side perform the last request again. The last
    // request is GATHER_COMMIT, which a second time is refused and sets SET_REFUSED. It is
    // the first request after a ring reset, so the request toggle of the handshake is high.
    task automatic ring_reset_after_commit();
        logic [31:0] error;
        logic [31:0] status;
        ring_acquire();
        pulse_ring_reset(2);
        ring_idle(4);
        wait_compute_ready();
        ring_release();
        reg_write(A_GATHER_COMMIT, 32'h1);
        ring_acquire();
        pulse_ring_reset(2);
        ring_idle(20);
        wait_compute_ready();
        ring_release();
        reg_read(A_ERROR, error);
        if (error[ER_SET_REFUSED])
            mismatch($sformatf("ring: ERROR reads %08h after ring_rst_n, GATHER_COMMIT was performed again", error));
        reg_read(A_STATUS, status);
        if (!status[ST_GATHER_COMMITTED])
            mismatch($sformatf("ring: STATUS reads %08h after ring_rst_n, the commit is lost", status));
    endtask

    // START OF A RUN
    // Both resets start at time 0 with random inputs. On even seeds ring_rst_n lasts its
    // minimum and rst_n ends alone; on odd seeds rst_n lasts its minimum and ring_rst_n ends
    // alone. The tail that follows ring_rst_n ends in a hop-0 write header, which must be
    // ignored.
    task automatic send_reset_tail(int junk);
        bit got;
        fill_request(8'h00, OP_WRITE, A_THRESHOLD, 32'h0000_0ABC);
        for (int i = 7; i >= 0; i--)
            tx_buf[junk + i] = tx_buf[i];
        for (int i = 0; i < junk; i++)
            tx_buf[i] = rand8(RNG_RING) | 8'h80;
        ring_txn(junk + 8, 40, got);
        if (got)
            mismatch($sformatf("ring: the packet tail after ring_rst_n was answered (%0d bytes, opcode %02h)", rx_len, rx_buf[1]));
    endtask

    task automatic start_reset();
        bit got;
        // Both resets start released and fall after the first step, so that
        // every asynchronous reset sees its edge from any power-up state.
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        input_junk = 1;
        ring_junk = 1;
        if (seed % 2 == 0) begin
            repeat (2) @(posedge ring_clk);
            @(negedge ring_clk);
            ring_junk = 0;
            ring_rst_n = 1'b1;
            send_reset_tail(seed % 5);
            while (cyc < 200)
                @(negedge clk);
            input_junk = 0;
            note_compute_reset();
            rst_release_cyc = 256;
            release_with_access();
        end else begin
            repeat (256) @(posedge clk);
            @(negedge clk);
            input_junk = 0;
            note_compute_reset();
            rst_n = 1'b1;
            repeat (60) @(posedge ring_clk);
            @(negedge ring_clk);
            ring_junk = 0;
            ring_rst_n = 1'b1;
            send_reset_tail(seed % 5);
        end
        wait_compute_ready();
        reset_shadow();
        reg_expect(A_RING_STATUS, 32'h1, "RING_STATUS after the start");
        reg_expect(A_THRESHOLD, 32'h0, "THRESHOLD after the ignored packet tail");
    endtask

    // TRANSFER SWEEPS

    task automatic xfer_packet(logic [15:0] address, logic [31:0] data, int ring_reset_at, int compute_reset_at,
                               output bit got);
        int start_count;
        start_count = rx_count;
        fill_request(8'h00, OP_WRITE, address, data);
        fork
            begin
                for (int j = 0; j < 8; j++) begin
                    @(negedge ring_clk);
                    ring_in_valid = 1'b1;
                    ring_in_data = tx_buf[j];
                end
                pkt_end_cyc = ring_cyc;
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
            end
            if (ring_reset_at >= 0) begin
                repeat (ring_reset_at + 1) @(negedge ring_clk);
                pulse_ring_reset(2);
            end
            if (compute_reset_at >= 0) begin
                @(negedge ring_clk);
                repeat (compute_reset_at) @(negedge clk);
                rst_n = 1'b0;
                note_compute_reset();
            end
        join
        got = 0;
        for (int t = 0; t < 80 && !got; t++) begin
            @(negedge ring_clk);
            if (rx_count != start_count)
                got = 1;
        end
        if (got && !(rx_len == 8 && rx_buf[0] === 8'h00 && {rx_buf[2], rx_buf[3]} === address)) begin
            note($sformatf("transfer sweep: partial response of %0d bytes", rx_len));
            got = 0;
        end
        ring_idle(4);
    endtask

    task automatic transfer_sweeps();
        bit          got;
        logic [31:0] value;
        logic [31:0] old_value, new_value;
        int          response_delay, span, done, dropped, refused;
        old_value = 32'h0012_3456;
        new_value = 32'h00ED_CBA9;

        // response time of an undisturbed write
        reg_write(A_VOL_LO, old_value);
        ring_acquire();
        xfer_packet(A_VOL_LO, new_value, -1, -1, got);
        response_delay = rx_start_cyc - pkt_end_cyc;
        ring_release();
        if (!got || rx_buf[1] !== OP_WRITE_DONE)
            mismatch("transfer: undisturbed write not answered 81");
        reg_expect(A_VOL_LO, new_value, "undisturbed write");
        span = 8 + response_delay + 10;
        $display("BENCH transfer: the response starts %0d ring cycles after the request", response_delay);

        // ring_rst_n in each ring cycle of the transfer
        done = 0;
        dropped = 0;
        for (int k = 0; k < span; k++) begin
            reg_write(A_VOL_LO, old_value);
            ring_acquire();
            xfer_packet(A_VOL_LO, new_value, k, -1, got);
            ring_release();
            reg_read(A_VOL_LO, value);
            if (value !== old_value && value !== new_value)
                mismatch($sformatf("transfer: ring_rst_n at ring cycle %0d leaves VOL_LO %08h", k, value));
            else if (got && rx_buf[1] === OP_WRITE_DONE && value !== new_value)
                mismatch($sformatf("transfer: ring_rst_n at ring cycle %0d: write answered done but not made", k));
            if (value === new_value)
                done++;
            else
                dropped++;
        end
        $display("BENCH transfer, ring reset: %0d done, %0d not done", done, dropped);

        // rst_n in each clk cycle from the last request byte to the response
        done = 0;
        refused = 0;
        for (int k = int'(6 * 40.0 / clk_period); k < int'((8 + response_delay + 3) * 40.0 / clk_period); k++) begin
            reg_write(A_VOL_LO, new_value ^ 32'h0000_0F0F);
            ring_acquire();
            xfer_packet(A_VOL_LO, new_value, -1, k, got);
            if (!got)
                mismatch($sformatf("transfer: rst_n at clk cycle %0d, the write got no response", k));
            else if (rx_buf[1] !== OP_WRITE_DONE && rx_buf[1] !== OP_WRITE_REFUSED)
                mismatch($sformatf("transfer: rst_n at clk cycle %0d, the write answered %02h", k, rx_buf[1]));
            else if (rx_buf[1] === OP_WRITE_DONE)
                done++;
            else
                refused++;
            repeat (256) @(negedge clk);
            rst_n = 1'b1;
            wait_compute_ready();
            ring_release();
            reg_read(A_VOL_LO, value);
            if (value !== 32'h0)
                mismatch($sformatf("transfer: rst_n at clk cycle %0d leaves VOL_LO %08h, expected the reset value", k, value));
        end
        $display("BENCH transfer, compute reset: %0d answered done, %0d refused", done, refused);

        // both resets in each ring cycle of the transfer
        for (int k = 0; k < span; k++) begin
            ring_acquire();
            xfer_packet(A_VOL_LO, new_value, k, int'(k * 40.0 / clk_period), got);
            repeat (256) @(negedge clk);
            rst_n = 1'b1;
            ring_idle(4);
            wait_compute_ready();
            ring_release();
            reg_read(A_VOL_LO, value);
            if (value !== 32'h0 && !(value === new_value && got && rx_buf[1] === OP_WRITE_DONE))
                mismatch($sformatf("transfer: both resets at ring cycle %0d leave VOL_LO %08h", k, value));
        end
        reset_shadow();
        reg_expect(A_VOL_LO, 32'h0, "VOL_LO after the sweeps");
        reg_expect(A_RING_STATUS, 32'h1, "RING_STATUS after the sweeps");
    endtask

    // RING PROTOCOL CHECKS
    task automatic expect_packet(string what, int len, logic [7:0] b0, logic [7:0] b1, logic [15:0] address,
                                 logic [31:0] data);
        if (rx_len != len || rx_buf[0] !== b0 || rx_buf[1] !== b1 || {rx_buf[2], rx_buf[3]} !== address
                || rx_data() !== data)
            mismatch($sformatf("ring %s: got %0d bytes %02h %02h %02h%02h %08h", what, rx_len, rx_buf[0], rx_buf[1],
                               rx_buf[2], rx_buf[3], rx_data()));
    endtask

    task automatic ring_protocol_checks();
        bit got;
        int count;

        // reset cut ahead of a hop-0 write header that starts 0 to 5 cycles after the release
        for (int offset = 0; offset < 6; offset++) begin
            ring_acquire();
            fill_request(8'h00, OP_WRITE, A_U0, 32'h0000_0ABC);
            for (int i = 7; i >= 0; i--)
                tx_buf[1 + offset + i] = tx_buf[i];
            tx_buf[0] = 8'h00;
            for (int i = 1; i <= offset; i++)
                tx_buf[i] = 8'h80 | i;
            txn_hook = HOOK_RING_RESET;
            txn_hook_byte = 1;
            ring_txn(9 + offset, 40, got);
            if (got)
                mismatch($sformatf("ring: write header %0d cycles after ring_rst_n in a cut packet was answered %02h",
                                   offset, rx_buf[1]));
            ring_idle(4);
            ring_release();
            reg_expect(A_U0, 32'h0, "U0 after a cut packet");
            reg_expect(A_RING_STATUS, 32'h1, "RING_STATUS after a cut packet");
        end

        // forwarding of a request for a later node and of a response
        ring_acquire();
        fill_request(8'h02, OP_READ, A_STATUS, 32'h1122_3344);
        ring_txn(8, 40, got);
        if (!got)
            mismatch("ring: request for the next node not forwarded");
        else
            expect_packet("forwarded request", 8, 8'h01, OP_READ, A_STATUS, 32'h1122_3344);
        count = rx_count;
        ring_idle(40);
        if (rx_count != count)
            mismatch("ring: a request for the next node was also answered");
        fill_request(8'h03, OP_WRITE_DONE, 16'h1234, 32'hDEAD_BEEF);
        ring_txn(8, 40, got);
        if (!got)
            mismatch("ring: response not forwarded");
        else
            expect_packet("forwarded response", 8, 8'h03, OP_WRITE_DONE, 16'h1234, 32'hDEAD_BEEF);

        // unknown opcode
        fill_request(8'h00, 8'h05, A_THRESHOLD, 32'h0102_0304);
        ring_txn(8, 60, got);
        if (!got)
            mismatch("ring: no response to an unknown opcode");
        else
            expect_packet("unknown opcode", 8, 8'h00, OP_UNKNOWN, A_THRESHOLD, 32'h0102_0304);

        // short hop-0 run
        fill_request(8'h00, OP_WRITE, A_THRESHOLD, 32'h0000_0077);
        ring_txn(6, 40, got);
        if (got)
            mismatch("ring: a 6-byte request was answered");
        ring_release();
        reg_expect(A_RING_STATUS, 32'h5, "RING_STATUS after a 6-byte request");
        reg_write(A_RING_STATUS, 32'h4);
        reg_expect(A_RING_STATUS, 32'h1, "RING_STATUS after clearing MALFORMED");
        reg_expect(A_THRESHOLD, 32'h0, "THRESHOLD after a 6-byte request");

        // second request while the first is served
        ring_acquire();
        fill_request(8'h00, OP_READ, A_STATUS, 32'h0);
        for (int j = 0; j < 8; j++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = tx_buf[j];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        count = rx_count;
        fill_request(8'h00, OP_READ, A_VOL_HI, 32'h0);
        ring_txn(8, 80, got);
        ring_idle(60);
        if (rx_count - count != 1)
            mismatch($sformatf("ring: %0d responses to two overlapping requests, expected 1", rx_count - count));
        else
            expect_packet("first of two overlapping requests", 8, 8'h00, OP_READ_DONE, A_STATUS, rx_data());
        ring_release();
        reg_expect(A_RING_STATUS, 32'h3, "RING_STATUS after an overlapping request");
        reg_write(A_RING_STATUS, 32'h2);
        reg_expect(A_RING_STATUS, 32'h1, "RING_STATUS after clearing OVERRUN");
    endtask

    // KERNEL AND CONFIG WRITES WHILE RUNNING
    // R7: refused with 0xC1 and REFUSED; the unchanged kernel shows in bit-exact frow.
    task automatic refused_kernel_writes(int count);
        logic [31:0] error;
        for (int i = 0; i < count; i++)
            reg_write_expect(A_KERNEL + 16'(i * 37 % 512), 32'h0000_7FFF ^ i, OP_WRITE_REFUSED);
        reg_write_expect(A_CONFIG, shadow_now[A_CONFIG] ^ 32'h1, OP_WRITE_REFUSED);
        reg_expect(A_CONFIG, shadow_now[A_CONFIG], "CONFIG after a refused write");
        reg_expect(A_KERNEL + 16'd5, 32'h0, "KERNEL read");
        reg_read(A_ERROR, error);
        if (!error[ER_REFUSED])
            mismatch($sformatf("ERROR reads %08h after refused kernel writes, REFUSED clear", error));
        reg_write(A_ERROR, 32'h1 << ER_REFUSED);
        reg_read(A_ERROR, error);
        if (error[ER_REFUSED])
            mismatch("ERROR.REFUSED stays set after writing 1 to it");
        refused_writes += count + 1;
    endtask

    // WAITS
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    function automatic bit streams_done();
        bit rows_done, voxels_done;
        rows_done = n_rows == 0 || (det_row >= n_rows && det_pos < 0 && fr_idx >= n_frow);
        if (vx_cap >= 0)
            voxels_done = vx_out_idx >= vx_cap;
        else
            voxels_done = n_views == 0 || (bd_idx >= n_band && vx_out_idx >= n_vox);
        return rows_done && voxels_done;
    endfunction

    bit streams_finished = 0;
    bit watchdog_hit = 0;

    always @(negedge clk) begin
        if (!streams_finished && det_enable && streams_done())
            streams_finished = 1;
        if (watchdog_cycles > 0 && cyc == watchdog_cycles) begin
            mismatch($sformatf("watchdog: stop after %0d cycles: det row %0d/%0d, frow %0d/%0d, band %0d/%0d, requests %0d, new values %0d/%0d, sets %0d/%0d %0d/%0d",
                               watchdog_cycles, det_row, n_rows, fr_idx, n_frow, bd_idx, n_band, vx_req_idx, vx_out_idx,
                               n_vox, row_groups_done, n_row_groups, gat_groups_done, n_gat_groups));
            watchdog_hit = 1;
        end
    end

    // status registers for the log, then the end
    bit status_read = 0;

    initial begin
        bit          got;
        logic [7:0]  response;
        logic [31:0] status, error;
        wait (watchdog_hit);
        fork
            begin
                ring_lock = 0;
                ring_request(OP_READ, A_STATUS, 32'h0, got, response, status);
                ring_request(OP_READ, A_ERROR, 32'h0, got, response, error);
                $display("BENCH at the watchdog: STATUS %08h ERROR %08h, det_ready %b band_ready %b frow_valid %b vox_req_valid %b",
                         status, error, det_ready, band_ready, frow_valid, vox_req_valid);
                status_read = 1;
            end
        join_none
        for (int i = 0; i < 2000 && !status_read; i++)
            @(posedge clk);
        finish_bench();
    end

    // END OF A RUN
    task automatic final_checks(bit complete);
        logic [31:0] error, expected, status;
        bit          stopped;
        wait_cycles(2000);
        if (row_groups_done != n_row_groups || gat_groups_done != n_gat_groups)
            mismatch($sformatf("only %0d of %0d row sets and %0d of %0d gather sets were taken",
                               row_groups_done, n_row_groups, gat_groups_done, n_gat_groups));
        expected = 0;
        expected[ER_GEOMETRY] = expect_geometry && n_views > 0;
        expected[ER_DET_FRAME] = expect_det_frame && n_rows > 0;
        expected[ER_BAND_FRAME] = expect_band_frame && n_views > 0;
        reg_read(A_ERROR, error);
        if (!complete) begin
            error[ER_GEOMETRY] = expected[ER_GEOMETRY];
        end
        if (error[6:0] !== expected[6:0])
            mismatch($sformatf("ERROR reads %08h at the end, expected %08h", error, expected));
        reg_expect(A_RING_STATUS, 32'h1, "RING_STATUS at the end");
        // the buffer goes to the filter within 30,000 cycles of the last sample, and the first
        // group of 512 cycles, the kernel fill and the output FIFO come on top
        if (check_row_rate && n_rows > 0 && fr_row_cyc[0] - det_row_end_cyc[0] > 30000 + 512 + 64)
            mismatch($sformatf("frow: row 0 starts %0d cycles after its last det sample", fr_row_cyc[0] - det_row_end_cyc[0]));
        if (check_row_rate)
            for (int i = 1; i < n_rows; i++) begin
                // R3: one row every 262,144/LANES cycles once the filter runs
                if (fr_row_cyc[i] - fr_row_cyc[i - 1] != ROW_CYCLES)
                    mismatch($sformatf("frow: row %0d started %0d cycles after row %0d, expected %0d",
                                       i, fr_row_cyc[i] - fr_row_cyc[i - 1], i - 1, ROW_CYCLES));
            end
        if (!complete)
            return;
        reg_write(A_CTRL, 32'h0);
        stopped = 0;
        for (int i = 0; i < 50 && !stopped; i++) begin
            reg_read(A_STATUS, status);
            stopped = status[ST_STOPPED];
        end
        if (!stopped)
            mismatch($sformatf("STATUS reads %08h after RUN was cleared, STOPPED stays 0", status));
        else if (status[ST_INTAKE_BUSY] || status[ST_FILTER_BUSY])
            mismatch($sformatf("STATUS reads %08h when stopped", status));
    endtask

    task automatic report_stats();
        $display("BENCH run %s seed %0d: %0d cycles, %0d frow samples, %0d band samples, %0d requests, %0d ring accesses",
                 test_name, seed, cyc, fr_idx, bd_idx, vx_req_idx, ring_accesses);
        if (vox_latency >= 0)
            $display("BENCH voxel latency %0d cycles, intake stall cycles %0d", vox_latency_max, intake_stall_cycles);
        if (passes_known)
            $display("BENCH band retire checks: %0d", r5_checked);
        if (refused_writes > 0)
            $display("BENCH refused writes checked: %0d", refused_writes);
        if (fr_first_mismatch >= 0)
            $display("BENCH first frow mismatch at sample %0d", fr_first_mismatch);
        if (vx_first_mismatch >= 0)
            $display("BENCH first voxel mismatch at request %0d", vx_first_mismatch);
        if (n_rows > 1)
            $display("BENCH row time %0d cycles, first row out %0d cycles after its last sample",
                     fr_row_cyc[1] - fr_row_cyc[0], fr_row_cyc[0] - det_row_end_cyc[0]);
        for (int i = 0; i < n_rows && i < 8; i++)
            $display("BENCH row %0d: det %0d to %0d, frow from %0d", i, det_row_begin_cyc[i], det_row_end_cyc[i], fr_row_cyc[i]);
    endtask

    // MAIN
    string append_case = "none";
    int    row_cap = 0;             // rows of the row case that are sent
    int    gather_view_cap = 0;     // gather views that are checked

    initial begin
        int rt;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.5;
        if ($value$plusargs("ring_ns=%f", ring_half))
            ring_half = ring_half / 2.0;
        void'($value$plusargs("cases=%s", cases_dir));
        seed_streams();

        // run table
        case (test_name)
            "workload": begin
                row_case = "workload";
                gather_case = "workload";
                check_row_rate = 1;
                watchdog_cycles = 500_000;
            end
            // The intake case carries the fit restarts of R1 and the samples at and above
            // 8.0 of R4; its rows are checked bit-exact here.
            "backpressure": begin
                row_case = "intake";
                gather_case = "gather_edges";
                det_gap_permille = 250;
                bp_permille[BP_FROW] = 100;
                bp_burst[BP_FROW] = 3;
                frow_long_stalls = 1;
                bp_permille[BP_VOX] = 100;
                bp_burst[BP_VOX] = 16;
                bp_permille[BP_BAND] = 50;
                bp_burst[BP_BAND] = 8;
                set_refusals = 1;
                hold_gather = 1;
                watchdog_cycles = 750_000;
            end
            "stall": begin
                gather_case = "workload";
                append_case = "gather_edges";
                r5_stalls = 1;
                edge_stalls = 1;
                watchdog_cycles = 260_000;
            end
            "resets": begin
                row_case = "workload";
                gather_case = "gather_edges";
                row_cap = 2;
                gather_view_cap = 1;
                watchdog_cycles = 360_000;
            end
            "ringreset": begin
                gather_case = "gather_edges";
                gather_view_cap = 1;
                watchdog_cycles = 300_000;
            end
            "slowdram": begin
                gather_case = "workload";
                vox_rt = 96;
                watchdog_cycles = 80_000;
            end
            // Plane thresholds where z_hi is crossed inside the lines of the window, at x_hi up
            // to the far corner, with b < 0. The run ends with the last voxel of the view.
            "corner": begin
                gather_case = "gather_corner";
                watchdog_cycles = 100_000;
            end
            default: begin
                mismatch($sformatf("unknown run %s", test_name));
                finish_bench();
            end
        endcase
        void'($value$plusargs("rowcase=%s", row_case));
        void'($value$plusargs("gathercase=%s", gather_case));
        if (row_case == "none")
            row_case = "";
        if (gather_case == "none")
            gather_case = "";
        if ($value$plusargs("rt=%d", rt))
            vox_rt = rt;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        $display("BENCH run %s seed %0d, period %0.3f ns, rows from '%s', gather from '%s', round trip %0d",
                 test_name, seed, clk_period, row_case, gather_case, vox_rt);

        // vectors
        void'($value$plusargs("append=%s", append_case));
        if (append_case != "none")
            borrow_view(append_case, 1);
        if (row_case != "" && row_case == gather_case)
            load_case(row_case, 1, 1);
        else begin
            if (row_case != "")
                load_case(row_case, 1, 0);
            if (gather_case != "")
                load_case(gather_case, 0, 1);
        end
        build_program();
        if (test_name == "stall") begin
            if (n_views != 1 || !prog_gather_commit) begin
                mismatch("stall: the gather case must have one view");
                finish_bench();
            end
            narrow_window(8);
        end
        if (n_vox_extra > 0)
            append_view();
        build_geometry();
        check_framing();
        if (n_views > 0)
            build_pass_map();
        if (row_cap > 0 && row_cap < n_rows) begin
            n_rows = row_cap;
            n_det = row_cap * 384;
            n_frow = row_cap * 512;
        end
        if (gather_view_cap > 0 && passes_known && gather_view_cap < n_views)
            vx_cap = view_start[gather_view_cap];
        if (test_name == "stall" && passes_known)
            vx_cap = view_start[1] + 1000;
        if (test_name == "slowdram")
            vx_cap = (n_vox < 14000) ? n_vox : 14000;
        if (test_name == "corner")
            vx_cap = n_vox;
        vx_rate_from = (test_name == "slowdram" || test_name == "workload") ? 5000 : -1;

        clocks_go = 1;
        reset_shadow();
        start_reset();
        fork
            set_writer();
        join_none

        // sequences ahead of the traffic
        if (test_name == "ringreset") begin
            transfer_sweeps();
            ring_reset_after_commit();
            ring_acquire();
            compute_reset_cycle(256, 0);
            ring_protocol_checks();
        end

        program_phase0();
        det_enable = 1;
        band_enable = 1;

        // sequences in the traffic
        case (test_name)
            "backpressure": begin
                refused_kernel_writes(2);
                fork
                    begin
                        // R7: the filter idles between rows with RUN set
                        if (n_rows > 1) begin
                            det_gate_row = n_rows - 1;
                            while (fr_idx < (n_rows - 1) * 512)
                                @(negedge clk);
                            wait_cycles(200);
                            refused_kernel_writes(8);
                            det_gate_open = 1;
                        end
                    end
                    begin
                        // the next gather set, partly written and not committed, is never used
                        if (n_gat_groups > 0) begin
                            while (!(gather_partial && bd_rows_done >= 258 && vx_outstanding == 0
                                     && vx_idle_cycles >= 3000))
                                @(negedge clk);
                            $display("BENCH hold: %0d requests before the commit of the next gather set", vx_req_idx);
                            if (passes_known && vx_req_idx != view_start[1])
                                mismatch($sformatf("hold: %0d requests before the next gather set was committed, the first view has %0d",
                                                   vx_req_idx, view_start[1]));
                            gather_release = 1;
                        end
                    end
                join
            end
            "resets": begin
                // R6 and the resets in mid-traffic; bit-exact views follow the last one
                ring_acquire();
                det_trigger_row = 0;
                det_trigger_pos = 100;
                while (!det_trigger)
                    @(negedge clk);
                det_trigger = 0;
                compute_reset_assert();
                ring_idle(4);
                begin
                    bit          got;
                    logic [7:0]  response;
                    logic [31:0] value;
                    fill_request(8'h00, OP_READ, A_RING_STATUS, 32'h0);
                    ring_txn(8, 200, got);
                    if (!got || rx_buf[1] !== OP_READ_DONE || rx_buf[7][0] !== 1'b0)
                        mismatch($sformatf("RING_STATUS during rst_n answered %02h %08h", rx_buf[1], rx_data()));
                    ring_release();
                    reg_write_expect(A_THRESHOLD, 32'h0123, OP_WRITE_REFUSED);
                    ring_request(OP_READ, A_THRESHOLD, 32'h0, got, response, value);
                    if (!got || response !== OP_READ_REFUSED)
                        mismatch($sformatf("read during rst_n answered %02h", response));
                    ring_acquire();
                end
                wait_cycles(300);
                rst_release_cyc = cyc + 60;
                release_with_access();
                wait_compute_ready();
                ring_release();
                reg_expect(A_THRESHOLD, 32'h0, "THRESHOLD after a write refused in reset");
                // every programmed register is back at its reset value
                for (logic [15:0] address = A_CTRL; address <= A_VOL_HI; address++)
                    if (address <= A_CONFIG || (address >= A_ROW_COMMIT && address <= 16'h0015) || address >= A_GATHER_COMMIT)
                        reg_expect(address, address == A_VOL_HI ? 32'h00FF_FFFF : 32'h0, "after rst_n");
                program_phase0();

                ring_acquire();
                band_trigger_idx = 2 * 512 + 300;
                while (!band_trigger)
                    @(negedge clk);
                band_trigger = 0;
                compute_reset_cycle(256, 1);

                ring_acquire();
                det_trigger_row = 1;
                det_trigger_pos = 383;
                while (!det_trigger)
                    @(negedge clk);
                det_trigger = 0;
                compute_reset_cycle(256, 1);

                while (vx_req_idx < 300 && bd_rows_done < 40)
                    @(negedge clk);
                ring_reset_mid_packet(3, 32'h0000_0111);

                while (vx_req_idx < 600 && bd_rows_done < 60)
                    @(negedge clk);
                ring_acquire();
                fork
                    pulse_ring_reset(2);
                    compute_reset_assert();
                join
                ring_idle(2);
                release_with_access();
                wait_compute_ready();
                ring_release();
                program_phase0();
            end
            "ringreset": begin
                while (bd_rows_done < 40)
                    @(negedge clk);
                ring_reset_mid_packet(2, 32'h0000_0222);
                while (bd_rows_done < 90)
                    @(negedge clk);
                ring_reset_mid_packet(5, 32'h0000_0333);
                while (bd_rows_done < 140)
                    @(negedge clk);
                ring_reset_mid_packet(7, 32'h0000_0444);
                while (bd_rows_done < 200)
                    @(negedge clk);
                ring_reset_mid_packet(1, 32'h0000_0555);
            end
            default: ;
        endcase

        wait (streams_finished);
        final_checks(vx_cap < 0);
        report_stats();

        // figures
        // R9: the median time from a request to the one FIFO_DEPTH later is the round trip
        // plus the credit loop of the block, once requests are limited by the FIFO
        if (spacing_count > 0) begin
            int  seen, median;
            real rate;
            seen = 0;
            median = 0;
            for (int i = 0; i < 1024 && seen * 2 < spacing_count; i++) begin
                seen += spacing_hist[i];
                median = i;
            end
            rate = real'(vx_last_req_cyc - vx_rate_cyc0) > 0.0 ?
                   real'(vx_req_idx - vx_rate_from) / real'(vx_last_req_cyc - vx_rate_cyc0) : 0.0;
            $display("BENCH requests: %0d cycles from a request to the one %0d later (median), round trip %0d, mean rate %0.4f per cycle",
                     median, FIFO_DEPTH, vox_rt, rate);
            if (test_name == "slowdram" && (median < vox_rt || median > vox_rt + vox_rt / 10))
                mismatch($sformatf("request rate: %0d voxels in %0d cycles at a round trip of %0d, expected about %0d",
                                   FIFO_DEPTH, median, vox_rt, vox_rt));
        end
        if (test_name == "workload" && roi_enum > 0) begin
            real    row_cycles, gather_cycles, view_cycles, scan_ms;
            row_cycles = (n_rows > 1) ? real'(fr_row_cyc[n_rows - 1] - fr_row_cyc[0]) / real'(n_rows - 1) : ROW_CYCLES;
            gather_cycles = real'(vx_last_out_cyc - bd_row_cyc[1]) * real'(full_enum) / real'(roi_enum);
            view_cycles = (row_cycles * 256 > gather_cycles) ? row_cycles * 256 : gather_cycles;
            scan_ms = view_cycles * 361.0 * clk_period * 1.0e-6;
            $display("BENCH filter %0.0f cycles per row, gather %0d cycles on the window, %0.0f for the whole cube",
                     row_cycles, vx_last_out_cyc - bd_row_cyc[1], gather_cycles);
            $display("FIGURE scan_ms %0d", int'(scan_ms));
            // R2: the worst planned geometry fits the 60 s scan
            if (scan_ms >= 60000.0)
                mismatch($sformatf("scan: %0.0f ms extrapolated, the budget is 60,000", scan_ms));
            $display("FIGURE voxel_latency_cycles %0d", vox_latency_max);
            $display("FIGURE intake_stall_cycles %0d", intake_stall_cycles);
            if (intake_stall_cycles != 0)
                mismatch($sformatf("%0d cycles in which det_ready was high inside a started row", intake_stall_cycles));
        end
        finish_bench();
    end
