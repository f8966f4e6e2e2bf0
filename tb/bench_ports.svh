    // SHARED PORT STATE
    bit  input_junk = 0;            // random compute inputs while rst_n is low at start
    bit  ports_closed = 1;          // after rst_n, until the RUN write goes out
    int  epoch = 0;                 // compute resets so far

    // Back-pressure generators: index 0 frow_ready, 1 vox_req_ready, 2 band gaps.
    localparam int BP_FROW = 0, BP_VOX = 1, BP_BAND = 2;
    int  bp_permille [0:2] = '{0, 0, 0};
    int  bp_burst    [0:2] = '{1, 1, 1};
    int  bp_left     [0:2] = '{0, 0, 0};

    function automatic bit bp_go(int k, int which);
        if (bp_left[k] > 0) begin
            bp_left[k]--;
            return 0;
        end
        if (bp_permille[k] > 0 && chance(which, bp_permille[k])) begin
            bp_left[k] = int'(rand32(which) % bp_burst[k]);
            return 0;
        end
        return 1;
    endfunction

    // DRAM CONTROLLER MODEL
    int  vox_rt = 48;
    int  vx_req_idx = 0;            // requests accepted since programming
    int  vx_out_idx = 0;            // new values checked
    int  vx_outstanding = 0;
    int  vx_cap = -1;               // stop checking after this many requests
    int  rq_idx [0:255];
    int  rq_due [0:255];
    bit  rq_stale [0:255];
    int  rq_head = 0, rq_tail = 0;
    int  oq_idx [0:63];
    int  oq_cyc [0:63];
    bit  oq_stale [0:63];
    int  oq_head = 0, oq_tail = 0;
    int  vox_latency = -1;
    int  vox_latency_max = 0;
    int  vx_first_req_cyc = -1;
    int  vx_last_req_cyc = 0;
    int  vx_last_out_cyc = 0;
    int  vx_rate_from = -1;         // request index where rate counting starts
    int  vx_rate_cyc0 = 0;
    int  vx_view = 0;               // view of the next request, by the pass map
    int  vx_first_mismatch = -1;
    int  vx_idle_cycles = 0;        // cycles since the last request
    int  vx_req_cyc [0:63];         // acceptance cycle of the last 64 requests
    int  spacing_hist [0:1023];     // cycles from a request to the one FIFO_DEPTH later
    int  spacing_count = 0;

    // DETECTOR SOURCE
    bit  det_enable = 0;
    int  det_gap_permille = 0;
    int  det_row = 0;               // next row of the case
    int  det_cur = 0;               // row being sent
    int  det_pos = -1;              // next sample of the started row, -1 between rows
    bit  det_mask_first = 0;
    bit  det_tail = 0;              // rest of a row cut by a reset
    int  det_after_reset = 0;       // 1: an unflagged row goes first
    int  det_views = 0;             // rows with det_first started since programming
    int  det_gate_row = -1;         // this row waits for det_gate_open
    bit  det_gate_open = 0;
    int  det_row_end_cyc [0:63];
    int  det_row_begin_cyc [0:63];
    int  intake_stall_cycles = 0;
    int  row_groups_done = 0;
    int  det_trigger_row = -1;      // raises det_trigger at sample det_trigger_pos of this row
    int  det_trigger_pos = 0;
    bit  det_trigger = 0;

    task automatic det_present(int row, int pos);
        logic [17:0] sample;
        sample = det_mem[row * 384 + pos];
        det_valid = 1'b1;
        det_data  = sample[15:0];
        det_last  = sample[16];
        det_first = sample[17] && !(det_mask_first && pos == 0);
        if (row == det_trigger_row && pos == det_trigger_pos && !det_tail)
            det_trigger = 1;
    endtask

    task automatic det_step();
        det_valid = 1'b0;
        det_data  = rand16(RNG_JUNK);
        det_first = rand_bit(RNG_JUNK);
        det_last  = rand_bit(RNG_JUNK);
        if (det_pos >= 0) begin
            // The port has no stall of its own inside a row. A cycle of a started row in which
            // det_ready is high again means the intake has stopped taking the row, and it
            // counts as an intake stall.
            if (!det_tail && det_after_reset != 1 && det_ready === 1'b1)
                intake_stall_cycles++;
            if (chance(RNG_DET, det_gap_permille))
                return;
            det_present(det_cur, det_pos);
            det_pos++;
            if (det_pos == 384) begin
                det_pos = -1;
                if (det_tail)
                    det_tail = 0;
                else if (det_after_reset == 1) begin
                    det_after_reset = 0;
                    det_row = 0;
                    det_views = 0;
                end else begin
                    if (det_row < 64)
                        det_row_end_cyc[det_row] = cyc;
                    det_row++;
                end
                det_mask_first = 0;
            end
        end else if (det_enable && n_rows > 0) begin
            int  row;
            bit  first;
            if (det_after_reset == 1) begin
                row = (det_cur + 1) % n_rows;
                det_mask_first = 1;
            end else begin
                if (det_row >= n_rows)
                    return;
                row = det_row;
                first = det_mem[row * 384][17];
                // a later view waits for its row set, as an orderly sender does
                if (first && det_views >= 1 && row_groups_done < det_views)
                    return;
                if (row == det_gate_row && !det_gate_open)
                    return;
            end
            if (det_ready !== 1'b1 || chance(RNG_DET, det_gap_permille))
                return;
            det_cur = row;
            if (det_after_reset != 1 && det_mem[row * 384][17])
                det_views++;
            if (det_after_reset != 1 && row < 64)
                det_row_begin_cyc[row] = cyc;
            det_present(row, 0);
            det_pos = 1;
        end
    endtask

    // FILTERED ROW SINK
    int          fr_idx = 0;
    bit          fr_stalled = 0;
    logic [17:0] fr_held;
    int          fr_row_cyc [0:63];
    int          fr_first_mismatch = -1;

    // Rare long stalls fill the output FIFO and stop the lanes.
    bit  frow_long_stalls = 0;
    int  frow_stall_from = -1;
    int  frow_stall_until = -1;

    task automatic frow_step();
        logic [17:0] got;
        frow_ready = bp_go(BP_FROW, RNG_FROW) && !(cyc >= frow_stall_from && cyc < frow_stall_until);
        got = {frow_first, frow_last, frow_data};
        if (fr_stalled && (frow_valid !== 1'b1 || got !== fr_held))
            mismatch($sformatf("frow: sample %0d changed while frow_ready was low (%05h to %05h, valid %b)",
                               fr_idx, fr_held, got, frow_valid));
        fr_stalled = 0;
        if (frow_valid === 1'b1 && rst_n === 1'b1) begin
            if (frow_ready) begin
                if (fr_idx >= n_frow)
                    mismatch($sformatf("frow: extra sample %0d (%05h)", fr_idx, got));
                else if (got !== frow_mem[fr_idx]) begin
                    if (fr_first_mismatch < 0)
                        fr_first_mismatch = fr_idx;
                    mismatch($sformatf("frow: row %0d sample %0d (index %0d) first/last/data %05h, expected %05h",
                                       fr_idx / 512, fr_idx % 512, fr_idx, got, frow_mem[fr_idx]));
                end
                if (fr_idx % 512 == 0 && fr_idx / 512 < 64)
                    fr_row_cyc[fr_idx / 512] = cyc;
                if (fr_idx % 512 == 0 && frow_long_stalls && chance(RNG_FROW, 500)) begin
                    frow_stall_from = cyc + rand_range(RNG_FROW, 1000, 50000);
                    frow_stall_until = frow_stall_from + rand_range(RNG_FROW, 2000, 4000);
                end
                fr_idx++;
            end else begin
                fr_stalled = 1;
                fr_held = got;
            end
        end else if (frow_valid !== 1'b0 && !ports_closed) begin
            mismatch($sformatf("frow_valid is %b", frow_valid));
        end
    endtask

    // BAND SOURCE
    bit  band_enable = 0;
    int  bd_idx = 0;                // next sample of the case
    int  bd_src = 0;                // sample being presented
    bit  bd_holding = 0;
    int  bd_tail_end = -1;          // after a reset: end of the cut row, then one unflagged row
    int  bd_extra_end = -1;
    int  bd_rows_done = 0;
    int  bd_row_cyc [0:1023];
    bit  r5_stalls = 0;             // stall vox_req_ready after band rows complete
    bit  edge_stalls = 0;           // long stall once rows 0 and 1 of a later view are in
    int  vox_stall_until = 0;
    int  band_trigger_idx = -1;
    bit  band_trigger = 0;
    int  r5_checked = 0;

    task automatic band_retire_check(int row);
        int occupant, view, pass, remaining;
        if (!passes_known || row < 4)
            return;
        occupant = row - 4;
        view = occupant / 256;
        pass = occupant % 256;
        if (pass > 254)
            pass = 254;
        if (view >= n_views)
            return;
        remaining = pass_end[view][pass] - vx_req_idx;
        r5_checked++;
        // R5: the fill may overwrite the SRAM of row k-4 only after every voxel of the passes
        // reading it has left the band read; at the ports, at most RETIRE_SLACK of their
        // requests may still be waiting downstream of that stage.
        if (remaining > RETIRE_SLACK)
            mismatch($sformatf("band: row %0d written while %0d requests of view %0d passes up to %0d are still to come",
                               row, remaining, view, pass));
    endtask

    task automatic band_step();
        int src;
        if (!bd_holding) begin
            band_valid = 1'b0;
            band_data  = rand16(RNG_JUNK);
            band_first = rand_bit(RNG_JUNK);
            band_last  = rand_bit(RNG_JUNK);
            if (!band_enable || n_band == 0)
                return;
            if (bd_tail_end < 0 && bd_extra_end < 0 && bd_idx >= n_band)
                return;
            if (!bp_go(BP_BAND, RNG_BAND))
                return;
            if (bd_tail_end >= 0)
                src = bd_src;
            else if (bd_extra_end >= 0)
                src = bd_src;
            else
                src = bd_idx;
            bd_src = src;
            band_valid = 1'b1;
            band_data  = band_mem[src][15:0];
            band_last  = band_mem[src][16];
            band_first = band_mem[src][17] && bd_tail_end < 0 && bd_extra_end < 0;
            bd_holding = 1;
        end
        if (band_ready === 1'b1 && band_valid && rst_n === 1'b1) begin
            bd_holding = 0;
            if (bd_tail_end >= 0) begin
                bd_src++;
                if (bd_src >= bd_tail_end) begin
                    bd_tail_end = -1;
                    bd_src = bd_src % n_band;
                    bd_extra_end = bd_src + 512;
                end
            end else if (bd_extra_end >= 0) begin
                bd_src++;
                if (bd_src >= bd_extra_end) begin
                    bd_extra_end = -1;
                    bd_idx = 0;
                end
            end else begin
                if (bd_idx % 512 == 1)
                    band_retire_check(bd_idx / 512);
                if (bd_idx == band_trigger_idx)
                    band_trigger = 1;
                if (bd_idx % 512 == 511) begin
                    bd_rows_done = bd_idx / 512 + 1;
                    if (bd_idx / 512 < 1024)
                        bd_row_cyc[bd_idx / 512] = cyc;
                    if (r5_stalls && chance(RNG_MISC, 150))
                        vox_stall_until = cyc + rand_range(RNG_MISC, 300, 700);
                    // rows 0 and 1 of a later view are in while the last voxels of the view before wait
                    if (edge_stalls && bd_idx / 512 >= 256 && (bd_idx / 512) % 256 <= 1)
                        vox_stall_until = cyc + 3000;
                end
                bd_idx++;
            end
        end
    endtask

    task automatic vox_step();
        logic [87:0] entry;
        bit          returning;
        int          fresh_before;
        vox_req_ready = (cyc < vox_stall_until) ? 1'b0 : bp_go(BP_VOX, RNG_VOX);
        if (ports_closed)
            vox_req_ready = rand_bit(RNG_JUNK);

        // return
        fresh_before = vx_outstanding;
        returning = rq_head != rq_tail && rq_due[rq_head % 256] <= cyc;
        if (returning) begin
            int slot;
            slot = rq_head % 256;
            rq_head++;
            vox_in_valid = 1'b1;
            vox_in_data = (rq_idx[slot] < n_vox) ? vox_mem[rq_idx[slot]][63:32] : rand32(RNG_JUNK);
            oq_idx[oq_tail % 64] = rq_idx[slot];
            oq_cyc[oq_tail % 64] = cyc;
            oq_stale[oq_tail % 64] = rq_stale[slot];
            oq_tail++;
            if (!rq_stale[slot])
                vx_outstanding--;
        end else begin
            vox_in_valid = 1'b0;
            vox_in_data = rand32(RNG_JUNK);
        end

        // request
        vx_idle_cycles++;
        if (vox_req_valid === 1'b1 && vox_req_ready && rst_n === 1'b1) begin
            vx_idle_cycles = 0;
            if (ports_closed)
                mismatch("vox: request while the ports are closed");
            if (vx_outstanding >= FIFO_DEPTH)
                mismatch($sformatf("vox: request %0d accepted with %0d outstanding", vx_req_idx, vx_outstanding));
            if (passes_known && vx_view + 1 < n_views && vx_req_idx == view_start[vx_view + 1]) begin
                vx_view++;
                if (fresh_before != 0 || vx_out_idx != vx_req_idx)
                    mismatch($sformatf("vox: view %0d starts with request %0d while %0d requests are outstanding and %0d new values are missing",
                                       vx_view, vx_req_idx, fresh_before, vx_req_idx - vx_out_idx));
            end
            if (vx_cap >= 0 && vx_req_idx >= vx_cap) begin
                // past the checked part of a shortened run
            end else if (vx_req_idx >= n_vox) begin
                mismatch($sformatf("vox: extra request %0d at %06h", vx_req_idx, vox_req_addr));
            end else begin
                entry = vox_mem[vx_req_idx];
                if (vox_req_addr !== entry[87:64]) begin
                    if (vx_first_mismatch < 0)
                        vx_first_mismatch = vx_req_idx;
                    mismatch($sformatf("vox: request %0d address %06h, expected %06h", vx_req_idx, vox_req_addr, entry[87:64]));
                end
            end
            rq_idx[rq_tail % 256] = vx_req_idx;
            rq_due[rq_tail % 256] = cyc + vox_rt;
            rq_stale[rq_tail % 256] = 0;
            rq_tail++;
            vx_outstanding++;
            if (vx_first_req_cyc < 0)
                vx_first_req_cyc = cyc;
            vx_last_req_cyc = cyc;
            if (vx_req_idx == vx_rate_from)
                vx_rate_cyc0 = cyc;
            vx_req_cyc[vx_req_idx % 64] = cyc;
            if (vx_req_idx >= vx_rate_from + FIFO_DEPTH && vx_rate_from >= 0 && (vx_cap < 0 || vx_req_idx < vx_cap)) begin
                int gap;
                gap = cyc - vx_req_cyc[(vx_req_idx - FIFO_DEPTH) % 64];
                spacing_hist[gap > 1023 ? 1023 : gap]++;
                spacing_count++;
            end
            vx_req_idx++;
        end else if (vox_req_valid !== 1'b1 && vox_req_valid !== 1'b0 && !ports_closed) begin
            mismatch($sformatf("vox_req_valid is %b", vox_req_valid));
        end

        // write-back
        while (oq_head != oq_tail && oq_stale[oq_head % 64] && cyc - oq_cyc[oq_head % 64] > LATENCY_MAX)
            oq_head++;
        if (vox_out_valid === 1'b1) begin
            if (oq_head == oq_tail || oq_stale[oq_head % 64]) begin
                mismatch($sformatf("vox: new value %08h with no old value pending", vox_out_data));
            end else begin
                int slot, lat, index;
                slot = oq_head % 64;
                oq_head++;
                index = oq_idx[slot];
                lat = cyc - oq_cyc[slot];
                if (lat > vox_latency_max)
                    vox_latency_max = lat;
                if (vox_latency < 0)
                    vox_latency = lat;
                if (lat != vox_latency || lat > LATENCY_MAX)
                    mismatch($sformatf("vox: new value %0d came %0d cycles after its old value, earlier ones after %0d",
                                       index, lat, vox_latency));
                if (index < n_vox && (vx_cap < 0 || index < vx_cap)) begin
                    if (vox_out_data !== vox_mem[index][31:0]) begin
                        if (vx_first_mismatch < 0)
                            vx_first_mismatch = index;
                        mismatch($sformatf("vox: new value %0d (address %06h, old %08h) is %08h, expected %08h",
                                           index, vox_mem[index][87:64], vox_mem[index][63:32], vox_out_data,
                                           vox_mem[index][31:0]));
                    end
                    vx_out_idx++;
                end
                vx_last_out_cyc = cyc;
            end
        end
        if (oq_head != oq_tail && !oq_stale[oq_head % 64] && cyc - oq_cyc[oq_head % 64] > LATENCY_MAX) begin
            mismatch($sformatf("vox: no new value for request %0d within %0d cycles of its old value",
                               oq_idx[oq_head % 64], LATENCY_MAX));
            oq_head++;
            vx_out_idx++;
        end
    endtask

    // RESET BOOKKEEPING
    // Streams behave as neighbours that know nothing of the reset: the cut det row and
    // band row run to their end, one unflagged row follows, and then the case restarts.
    int  rst_fall_cyc = 0;

    task automatic note_compute_reset();
        epoch++;
        rst_fall_cyc = cyc;
        ports_closed = 1;
        if (det_pos >= 0)
            det_tail = 1;
        det_after_reset = 1;
        det_views = 0;
        row_groups_done = 0;
        if (n_band > 0 && band_enable) begin
            if (bd_tail_end < 0 && bd_extra_end < 0) begin
                bd_src = bd_holding ? bd_src : (bd_idx % n_band);
                if (bd_src % 512 == 0 && !bd_holding) begin
                    bd_tail_end = -1;
                    bd_extra_end = bd_src + 512;
                end else
                    bd_tail_end = (bd_src / 512 + 1) * 512;
            end
        end
        bd_rows_done = 0;
        for (int i = rq_head; i != rq_tail; i++)
            rq_stale[i % 256] = 1;
        for (int i = oq_head; i != oq_tail; i++)
            oq_stale[i % 64] = 1;
        vx_outstanding = 0;
        vx_req_idx = 0;
        vx_out_idx = 0;
        vx_view = 0;
        vx_first_req_cyc = -1;
        fr_idx = 0;
        fr_stalled = 0;
        det_row = 0;
    endtask

    // PER-CYCLE ENGINE
    always @(negedge clk) begin
        if (input_junk) begin
            det_valid = rand_bit(RNG_JUNK);
            det_data = rand16(RNG_JUNK);
            det_first = rand_bit(RNG_JUNK);
            det_last = rand_bit(RNG_JUNK);
            frow_ready = rand_bit(RNG_JUNK);
            band_valid = rand_bit(RNG_JUNK);
            band_data = rand16(RNG_JUNK);
            band_first = rand_bit(RNG_JUNK);
            band_last = rand_bit(RNG_JUNK);
            vox_req_ready = rand_bit(RNG_JUNK);
            vox_in_valid = rand_bit(RNG_JUNK);
            vox_in_data = rand32(RNG_JUNK);
        end else begin
            if (ports_closed) begin
                if (det_ready === 1'b1)
                    mismatch($sformatf("det_ready: high before RUN is set (rst_n %b, %0d cycles after rst_n fell)", rst_n, cyc - rst_fall_cyc));
                if (band_ready === 1'b1)
                    mismatch($sformatf("band_ready: high before RUN is set (rst_n %b, %0d cycles after rst_n fell)", rst_n, cyc - rst_fall_cyc));
                if (vox_req_valid === 1'b1)
                    mismatch($sformatf("vox_req_valid: high before RUN is set (rst_n %b, %0d cycles after rst_n fell)", rst_n, cyc - rst_fall_cyc));
            end
            det_step();
            band_step();
            frow_step();
            vox_step();
        end
    end
