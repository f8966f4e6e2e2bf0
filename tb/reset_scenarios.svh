    // RESET SCENARIOS
    string reset_scenario = "";
    bit    reset_done = 0;

    // rst_n alone for its minimum length while the filter issues the last group of a
    // row. The case then starts again and its row must come out bit-exact.
    task automatic reset_in_last_group();
        while (fr_idx < n_frow - LANES)
            @(negedge clk);
        wait_cycles(100);
        ring_acquire();
        if (fr_idx >= n_frow)
            mismatch($sformatf("reset: the row ended before the reset, %0d of %0d samples out", fr_idx, n_frow));
        $display("BENCH reset: rst_n in the last group of the row, %0d of %0d samples out", fr_idx, n_frow);
        compute_reset_cycle(256, 1);
    endtask

    // In test mode rst_n reaches the compute registers without the synchronizer, so a
    // pulse between two rising edges of clk must clear them as a whole reset does. The
    // pulse comes while vox_req_ready has been held low with requests waiting, and the
    // ports stay closed after it until RUN is set again.
    localparam int HELD_CYCLES = 200;
    localparam int TEST_MODE_CYCLES = 300;

    task automatic reset_in_test_mode();
        int requests;
        while (vx_req_idx < 300)
            @(negedge clk);
        vox_stall_until = cyc + 1_000_000;
        wait_cycles(HELD_CYCLES);
        if (vox_req_valid !== 1'b1)
            mismatch($sformatf("reset: no request waits after %0d cycles of vox_req_ready low", HELD_CYCLES));
        ring_acquire();
        requests = vx_req_idx;
        @(negedge clk);
        test_mode = 1'b1;
        @(posedge clk);
        #(clk_period / 8.0);
        rst_n = 1'b0;
        prog_done = 0;
        note_compute_reset();
        gat_groups_done = 0;
        reset_shadow();
        #(clk_period / 4.0);
        rst_n = 1'b1;
        vox_stall_until = 0;
        $display("BENCH reset: rst_n for %0.3f ns in test mode after %0d requests", clk_period / 4.0, requests);
        wait_cycles(TEST_MODE_CYCLES);
        test_mode = 1'b0;
        wait_compute_ready();
        ring_release();
        for (logic [15:0] address = A_CTRL; address <= A_VOL_HI; address++)
            if (address <= A_CONFIG || (address >= A_ROW_COMMIT && address <= 16'h0015) || address >= A_GATHER_COMMIT)
                reg_expect(address, address == A_VOL_HI ? 32'h00FF_FFFF : 32'h0, "after rst_n in test mode");
        program_phase0();
    endtask

    initial begin
        void'($value$plusargs("reset=%s", reset_scenario));
        wait (clocks_go);
        wait (prog_done && det_enable);
        case (reset_scenario)
            "last_group": reset_in_last_group();
            "test_mode":  reset_in_test_mode();
            default: begin
                mismatch($sformatf("reset: unknown scenario '%s'", reset_scenario));
                finish_bench();
            end
        endcase
        reset_done = 1;
    end

    initial begin
        wait (streams_finished);
        if (!reset_done)
            mismatch("reset: the streams ended before the reset");
    end
