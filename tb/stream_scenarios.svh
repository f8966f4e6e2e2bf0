    // STREAM SCENARIOS
    string stop_scenario = "";
    string band_scenario = "";
    bit    scenario_done = 0;

    localparam int SWEEP_MAX   = 30000;     // last det sample to the take of its buffer
    localparam int FILTER_LEAD = 576;       // first group, kernel fill and output FIFO
    localparam int POLL_MARGIN = 400;       // two STATUS reads

    // RUN CLEARED WITH ROWS TAKEN IN
    int stop_cyc = 0;

    task automatic clear_run(string where);
        host_write({A_CTRL, 32'h0});
        stop_cyc = cyc;
        refused_kernel_writes(1);
        $display("BENCH stop %s: RUN cleared at cycle %0d, %0d frow samples out", where, stop_cyc, fr_idx);
    endtask

    function automatic logic [31:0] programmed(logic [15:0] address);
        for (int i = 0; i < n_prog; i++)
            if (prog[i][47:32] == address)
                return prog[i][31:0];
        return 32'h0;
    endfunction

    // Every row taken in must leave on frow_ and STATUS must then read STOPPED by the
    // deadline. The stopped block accepts CONFIG and KERNEL writes, sends nothing and
    // takes no row until RUN is set again.
    task automatic wait_stopped(int rows_out, int deadline, string where);
        logic [31:0] status;
        bit          stopped;
        int          frozen;
        stopped = 0;
        status = 32'h0;
        while (!stopped && cyc < deadline) begin
            reg_read(A_STATUS, status);
            stopped = status[ST_STOPPED];
        end
        if (!stopped) begin
            mismatch($sformatf("stop %s: STATUS reads %08h at cycle %0d, %0d after RUN was cleared, and STOPPED is still 0 (bound cycle %0d); %0d of %0d frow samples out",
                               where, status, cyc, cyc - stop_cyc, deadline, fr_idx, rows_out * 512));
            finish_bench();
        end
        $display("BENCH stop %s: STOPPED at cycle %0d, %0d after RUN was cleared, bound cycle %0d", where, cyc,
                 cyc - stop_cyc, deadline);
        if (status[ST_INTAKE_BUSY] || status[ST_FILTER_BUSY])
            mismatch($sformatf("stop %s: STATUS reads %08h when stopped", where, status));
        if (fr_idx != rows_out * 512)
            mismatch($sformatf("stop %s: %0d frow samples out when STOPPED reads 1, expected %0d", where, fr_idx, rows_out * 512));
        reg_write(A_CONFIG, shadow_now[A_CONFIG]);
        reg_write(A_KERNEL, programmed(A_KERNEL));
        frozen = fr_idx;
        for (int i = 0; i < 2000; i++) begin
            @(negedge clk);
            if (det_ready !== 1'b0 || det_pos >= 0) begin
                mismatch($sformatf("stop %s: det_ready is %b with RUN clear (row position %0d)", where, det_ready, det_pos));
                break;
            end
        end
        if (fr_idx != frozen)
            mismatch($sformatf("stop %s: %0d frow samples out while stopped", where, fr_idx - frozen));
        reg_expect(A_STATUS, status, {"stop ", where, ": STATUS after 2,000 cycles stopped"});
        host_write({A_CTRL, 32'h1});
    endtask

    // RUN cleared 10 to 1,500 cycles into each row but the last
    task automatic stop_in_rows();
        int offset, deadline;
        for (int k = 0; k < n_rows - 1; k++) begin
            offset = rand_range(RNG_MISC, 10, 1500);
            while (!(det_pos >= 0 && det_cur == k))
                @(negedge clk);
            while (cyc < det_row_begin_cyc[k] + offset)
                @(negedge clk);
            if (det_pos < 0)
                mismatch($sformatf("stop row %0d: the row ended before cycle %0d of it", k, offset));
            clear_run($sformatf("row %0d, cycle %0d of the row", k, offset));
            while (det_row <= k)
                @(negedge clk);
            deadline = det_row_end_cyc[k] + SWEEP_MAX + FILTER_LEAD + ROW_CYCLES + POLL_MARGIN;
            wait_stopped(k + 1, deadline, $sformatf("row %0d", k));
        end
    endtask

    // RUN cleared during the sweep after the last sample of each row but the last
    task automatic stop_in_sweeps();
        int          offset, deadline;
        logic [31:0] status;
        for (int k = 0; k < n_rows - 1; k++) begin
            offset = rand_range(RNG_MISC, 10, 15000);
            while (det_row <= k)
                @(negedge clk);
            while (cyc < det_row_end_cyc[k] + offset)
                @(negedge clk);
            reg_read(A_STATUS, status);
            if (!status[ST_INTAKE_BUSY])
                mismatch($sformatf("stop sweep %0d: STATUS reads %08h %0d cycles after the last sample, the sweep is over",
                                   k, status, cyc - det_row_end_cyc[k]));
            clear_run($sformatf("sweep %0d, cycle %0d after the last sample", k, offset));
            deadline = det_row_end_cyc[k] + SWEEP_MAX + FILTER_LEAD + ROW_CYCLES + POLL_MARGIN;
            wait_stopped(k + 1, deadline, $sformatf("sweep %0d", k));
        end
    endtask

    // RUN cleared while row k is filtered and row k + 1 waits full, for k = 0, 2, ...
    // Both rows go out back to back at the row rate.
    task automatic stop_with_row_waiting();
        int          deadline, limit;
        logic [31:0] status;
        for (int k = 0; k + 2 < n_rows; k += 2) begin
            while (!(fr_idx > k * 512 && det_row > k + 1))
                @(negedge clk);
            limit = cyc + SWEEP_MAX;
            status = 32'h0;
            status[ST_INTAKE_BUSY] = 1'b1;
            while (status[ST_INTAKE_BUSY] && cyc < limit)
                reg_read(A_STATUS, status);
            if (status[ST_INTAKE_BUSY] || fr_idx >= (k + 1) * 512) begin
                mismatch($sformatf("stop waiting %0d: row %0d is not full before row %0d has gone out (STATUS %08h, %0d frow samples out)",
                                   k, k + 1, k, status, fr_idx));
                finish_bench();
            end
            clear_run($sformatf("waiting %0d, row %0d sample %0d out and row %0d full", k, k, fr_idx % 512, k + 1));
            deadline = fr_row_cyc[k] + 2 * ROW_CYCLES + FILTER_LEAD + POLL_MARGIN;
            wait_stopped(k + 2, deadline, $sformatf("waiting %0d", k));
            if (fr_row_cyc[k + 1] - fr_row_cyc[k] != ROW_CYCLES)
                mismatch($sformatf("stop waiting %0d: rows %0d and %0d started %0d cycles apart, expected %0d",
                                   k, k, k + 1, fr_row_cyc[k + 1] - fr_row_cyc[k], ROW_CYCLES));
        end
    endtask

    // BAND FRAMING ERRORS
    // The band stream is the gather case's with rows cut ahead of a view or inside it.
    // After each error the fill must take every sample up to the next band_first at once.
    int drop_from = -1;             // the sample with the error, by band index
    int drop_to = -1;               // the band_first that ends the drop
    int drop_stalls = 0;            // from the second sample after the error
    int drop_waits = 0;             // from the first
    int view_band_end = 0;          // end of the band stream that the case's views release
    logic [47:0] set_writes [0:15];
    int          n_set_writes = 0;

    // The first sample after the error may wait one cycle with band_ready as it was
    // before the error, since the fill sees the error a cycle after it takes the
    // sample in error (at the end of a row band_ready is low for a cycle).
    always @(posedge clk)
        if (band_valid === 1'b1 && band_ready !== 1'b1 && bd_src > drop_from && bd_src < drop_to) begin
            drop_waits++;
            if (bd_src > drop_from + 1)
                drop_stalls++;
        end

    function automatic logic [17:0] band_sample(bit first, bit last);
        return {first, last, rand16(RNG_MISC)};
    endfunction

    // Moves the case's band stream up by count samples, for count written in front.
    task automatic band_insert(int at, int count);
        for (int i = n_band - 1; i >= at; i--)
            band_mem[i + count] = band_mem[i];
        n_band += count;
    endtask

    // The gather set leaves phase 0, so that RUN goes out alone, and the scenario writes
    // it later.
    task automatic hold_gather_set();
        int kept;
        kept = 0;
        n_set_writes = 0;
        for (int i = 0; i < n_prog; i++) begin
            if (is_gather_reg(prog[i][47:32]) && prog[i][47:32] != A_GATHER_COMMIT)
                set_writes[n_set_writes++] = prog[i];
            else if (!is_gather_reg(prog[i][47:32]))
                prog[kept++] = prog[i];
        end
        set_writes[n_set_writes++] = {A_GATHER_COMMIT, 32'h1};
        n_prog = kept;
    endtask

    // The first gather set goes to the second view of the case and the second to the first.
    task automatic swap_gather_sets();
        logic [31:0] data;
        for (int g = 0; g < gat_group_len[0]; g++)
            for (int i = 0; i < n_prog; i++)
                if (prog[i][47:32] == gat_group[0][g][47:32] && prog[i][47:32] != A_GATHER_COMMIT) begin
                    data = prog[i][31:0];
                    prog[i][31:0] = gat_group[0][g][31:0];
                    gat_group[0][g][31:0] = data;
                end
    endtask

    int cut_row = 0;
    int cut_sample = 0;

    task automatic prepare_band();
        int at, first_requests;
        if (n_views == 0 || !passes_known) begin
            mismatch($sformatf("band %s: the gather case gives no pass map", band_scenario));
            finish_bench();
        end
        expect_band_frame = 1;
        case (band_scenario)
            // row 0 whole without band_last, then a row without band_first
            "overrun": begin
                hold_gather_set();
                band_insert(0, 1024);
                for (int i = 0; i < 1024; i++)
                    band_mem[i] = band_sample(i == 0, i == 1023);
                drop_from = 511;
                drop_to = 1024;
            end
            // band_last on sample j < 511 of row 0, then a row without band_first
            "short": begin
                hold_gather_set();
                cut_sample = rand_range(RNG_MISC, 0, 510);
                band_insert(0, cut_sample + 513);
                for (int i = 0; i < cut_sample + 513; i++)
                    band_mem[i] = band_sample(i == 0, i == cut_sample || i == cut_sample + 512);
                drop_from = cut_sample;
                drop_to = cut_sample + 513;
            end
            // rows 0 and 1 of the view, then a row with band_first. The cut view runs
            // pass 0 on the gather set, and the whole view then takes a second copy of it.
            "refirst": begin
                hold_gather_set();
                band_insert(0, 1536);
                for (int i = 0; i < 1024; i++)
                    band_mem[i] = band_mem[1536 + i];
                for (int i = 1024; i < 1536; i++)
                    band_mem[i] = band_sample(i == 1024, i == 1535);
                first_requests = pass_end[0][0];
                for (int i = n_vox - 1; i >= 0; i--)
                    vox_mem[i + first_requests] = vox_mem[i];
                n_vox += first_requests;
                drop_from = 1024;
                drop_to = 1536;
                $display("BENCH band refirst: %0d requests of pass 0 ahead of the view", first_requests);
            end
            // band_last on sample 100 of row 0, and the view follows only after the checks
            "unfinished": begin
                hold_gather_set();
                band_insert(0, 101);
                for (int i = 0; i < 101; i++)
                    band_mem[i] = band_sample(i == 0, i == 100);
                drop_from = 100;
                drop_to = 101;
            end
            // View 1 cut by band_last on sample j of row m (60 <= m <= 102) while the gather
            // runs, then a row without flags and view 0 whole, each with its own gather set.
            // View 1 keeps passes 0 to m - 2, whose planes are valid, so only view 0's
            // planes can set GEOMETRY.
            "cut": begin
                if (n_views != 2 || n_gat_groups != 1) begin
                    mismatch("band cut: the gather case must have two views");
                    finish_bench();
                end
                swap_gather_sets();
                cut_row = rand_range(RNG_MISC, 60, 102);
                cut_sample = rand_range(RNG_MISC, 0, 510);
                at = cut_row * 512 + cut_sample + 1;
                for (int i = 0; i < at; i++)
                    band_mem[2 * 256 * 512 + i] = band_mem[256 * 512 + i];
                band_mem[2 * 256 * 512 + at - 1][16] = 1'b1;
                for (int i = 0; i < 512; i++)
                    band_mem[2 * 256 * 512 + at + i] = band_sample(0, 0);
                for (int i = 0; i < 256 * 512; i++)
                    band_mem[2 * 256 * 512 + at + 512 + i] = band_mem[i];
                n_band = at + 512 + 256 * 512;
                for (int i = 0; i < n_band; i++)
                    band_mem[i] = band_mem[2 * 256 * 512 + i];
                first_requests = pass_end[1][cut_row - 2] - view_start[1];
                if (first_requests == 0 || pass_end[1][cut_row - 2] == n_vox)
                    note($sformatf("band cut: passes 0 to %0d of view 1 hold %0d of its %0d requests",
                                   cut_row - 2, first_requests, n_vox - view_start[1]));
                for (int i = 0; i < view_start[1]; i++)
                    vox_mem[VOX_MAX / 2 + i] = vox_mem[i];
                for (int i = 0; i < first_requests; i++)
                    vox_mem[i] = vox_mem[view_start[1] + i];
                for (int i = 0; i < view_start[1]; i++)
                    vox_mem[first_requests + i] = vox_mem[VOX_MAX / 2 + i];
                n_vox = first_requests + view_start[1];
                expect_geometry = 0;
                for (int k = 0; k < 256; k++)
                    if (!plane_ok[0][k] || (k < cut_row && !plane_ok[1][k]))
                        expect_geometry = 1;
                drop_from = at - 1;
                drop_to = at + 512;
                $display("BENCH band cut: view 1 cut by band_last on sample %0d of row %0d, %0d of its requests, then view 0 with %0d",
                         cut_sample, cut_row, first_requests, view_start[1]);
            end
            default: begin
                mismatch($sformatf("band: unknown scenario '%s'", band_scenario));
                finish_bench();
            end
        endcase
        view_band_end = n_band;
        if (band_scenario == "unfinished")
            n_band = drop_to;
        // the R5 and view start checks count rows and requests of the case as it was
        passes_known = 0;
        vx_cap = -1;
    endtask

    // The drop must be taken at once, and the error must show in ERROR.
    task automatic check_drop();
        int          start, limit;
        logic [31:0] error;
        while (bd_idx <= drop_from)
            @(negedge clk);
        start = cyc;
        limit = cyc + (drop_to - drop_from) + 200;
        while (bd_idx < drop_to && cyc < limit)
            @(negedge clk);
        if (bd_idx < drop_to) begin
            mismatch($sformatf("band %s: %0d of the %0d samples after the error taken in %0d cycles, band_ready low in %0d cycles with band_valid high",
                               band_scenario, bd_idx - drop_from - 1, drop_to - drop_from - 1, cyc - start, drop_waits));
            finish_bench();
        end
        $display("BENCH band %s: %0d samples dropped after the error at sample %0d, band_ready low in %0d cycles, %0d from the second",
                 band_scenario, drop_to - drop_from - 1, drop_from, drop_waits, drop_stalls);
        if (drop_stalls != 0 || drop_waits > 1)
            mismatch($sformatf("band %s: band_ready low in %0d cycles with band_valid high while dropping, %0d from the second sample",
                               band_scenario, drop_waits, drop_stalls));
        reg_read(A_ERROR, error);
        if (!error[ER_BAND_FRAME])
            mismatch($sformatf("band %s: ERROR reads %08h after the error, BAND_FRAME clear", band_scenario, error));
    endtask

    localparam int SILENT_CYCLES = 60000;

    task automatic run_band();
        int          requests, first_cyc;
        logic [31:0] status;
        check_drop();
        if (band_scenario == "cut")
            return;
        for (int i = 0; i < n_set_writes; i++)
            host_write(set_writes[i]);
        if (band_scenario == "refirst") begin
            for (int i = 0; i < n_set_writes; i++)
                gat_group[0][i] = set_writes[i];
            gat_group_len[0] = n_set_writes;
            n_gat_groups = 1;
        end
        if (band_scenario != "unfinished")
            return;
        // no pass of the cut view may run on the committed set
        requests = 0;
        first_cyc = -1;
        for (int i = 0; i < SILENT_CYCLES; i++) begin
            @(posedge clk);
            if (vox_req_valid === 1'b1) begin
                if (requests == 0)
                    mismatch($sformatf("band unfinished: request at %06h %0d cycles after GATHER_COMMIT", vox_req_addr, i));
                requests++;
            end
        end
        if (requests > 0)
            mismatch($sformatf("band unfinished: vox_req_valid high in %0d of %0d cycles after GATHER_COMMIT", requests, SILENT_CYCLES));
        reg_read(A_STATUS, status);
        if (!status[ST_GATHER_COMMITTED])
            mismatch($sformatf("band unfinished: STATUS reads %08h %0d cycles after GATHER_COMMIT, the set is no longer committed",
                               status, SILENT_CYCLES));
        $display("BENCH band unfinished: no request in %0d cycles after GATHER_COMMIT, STATUS %08h", SILENT_CYCLES, status);
        n_band = view_band_end;
    endtask

    // RUN cleared with rows 0 to 3 of a view in the band and no gather set committed. The
    // set committed then starts the view, whose passes 0 to 2 run on the rows that are
    // in, and the band port stays closed until RUN is set again.
    localparam int ST_GATHER_BUSY = 5;

    task automatic stop_before_view();
        int          requests, limit;
        logic [31:0] status;
        while (bd_idx < 4 * 512)
            @(negedge clk);
        wait_cycles(500);
        if (bd_idx != 4 * 512)
            mismatch($sformatf("stop gather: %0d band samples taken with no gather set committed, expected rows 0 to 3", bd_idx));
        host_write({A_CTRL, 32'h0});
        stop_cyc = cyc;
        for (int i = 0; i < n_set_writes; i++)
            host_write(set_writes[i]);
        requests = pass_end[0][2];
        limit = cyc + 30000;
        while (vx_out_idx < requests && cyc < limit)
            @(negedge clk);
        wait_cycles(2000);
        reg_read(A_STATUS, status);
        $display("BENCH stop gather: RUN cleared at cycle %0d, %0d requests and %0d band samples by cycle %0d, STATUS %08h",
                 stop_cyc, vx_req_idx, bd_idx, cyc, status);
        if (vx_req_idx != requests || vx_out_idx != requests)
            mismatch($sformatf("stop gather: %0d requests and %0d new values with RUN clear, expected the %0d of passes 0 to 2",
                               vx_req_idx, vx_out_idx, requests));
        if (bd_idx != 4 * 512)
            mismatch($sformatf("stop gather: %0d band samples taken with RUN clear, expected rows 0 to 3", bd_idx));
        if (!status[ST_GATHER_BUSY] || status[ST_GATHER_COMMITTED])
            mismatch($sformatf("stop gather: STATUS reads %08h, the view has not taken its set or has ended", status));
        host_write({A_CTRL, 32'h1});
    endtask

    initial begin
        void'($value$plusargs("stop=%s", stop_scenario));
        void'($value$plusargs("band=%s", band_scenario));
        wait (clocks_go);
        $display("BENCH lanes %0d, row time %0d cycles", LANES, ROW_CYCLES);
        if ((stop_scenario == "") == (band_scenario == "")) begin
            mismatch("stream: give one of +stop and +band");
            finish_bench();
        end
        if (stop_scenario == "gather") begin
            if (n_views == 0 || !passes_known) begin
                mismatch("stop gather: the gather case gives no pass map");
                finish_bench();
            end
            hold_gather_set();
            vx_cap = -1;
        end else if (stop_scenario != "") begin
            if (n_rows < 3) begin
                mismatch("stop: the row case needs at least three rows");
                finish_bench();
            end
            // about 3,800 cycles a row
            det_gap_permille = 900;
        end else begin
            prepare_band();
        end
        wait (prog_done && det_enable);
        case (stop_scenario)
            "":        run_band();
            "row":     stop_in_rows();
            "sweep":   stop_in_sweeps();
            "waiting": stop_with_row_waiting();
            "gather":  stop_before_view();
            default: begin
                mismatch($sformatf("stop: unknown scenario '%s'", stop_scenario));
                finish_bench();
            end
        endcase
        scenario_done = 1;
    end

    initial begin
        wait (streams_finished);
        if (!scenario_done)
            mismatch("stream: the streams ended before the scenario");
    end
