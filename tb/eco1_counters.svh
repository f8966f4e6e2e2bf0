    // SATURATION COUNTERS
    localparam logic [15:0] A_FILTER_SATURATED = 16'h0004;
    localparam logic [15:0] A_VOXEL_SATURATED  = 16'h0005;
    localparam int          SAT_FILTER = 0, SAT_VOXEL = 1;
    localparam int          EVENTS_MAX = 1 << 18;

    string       eco1_scenario = "count";
    string       sat_cases = "tests/cases/eco1";
    logic [3:0]  frow_sat [0:FROW_MAX-1];
    logic [3:0]  vox_sat  [0:VOX_MAX-1];
    logic [31:0] row_sat_totals [0:1];
    logic [31:0] gat_sat_totals [0:1];
    bit          eco1_loaded = 0;
    bit          eco1_checked = 0;
    bit          scenario_done = 0;

    // Event cycles since the last compute reset, and the cycle of the last read or write
    // that cleared each counter. Only events at or after that cycle are counted.
    int ev_cyc   [0:1][0:EVENTS_MAX-1];
    int ev_n     [0:1] = '{0, 0};
    int ev_from  [0:1] = '{0, 0};

    // values read since the last compute reset, for the sum over the run
    longint read_sum [0:1] = '{0, 0};
    int     reads_n [0:1] = '{0, 0};
    bit     written [0:1] = '{0, 0};
    bit     read_stop [0:1] = '{0, 0};
    int     view_reads [0:1][0:VIEW_MAX-1];
    int     refused_reads = 0;
    int     caught_reads = 0;
    int     cut_reads = 0;
    int exact_accesses = 0;
    real closest_edge = 100.0;          // ns between a launch edge and the nearest clk edge
    int event_accesses = 0;
    int largest_read [0:1] = '{0, 0};
    int reads_at_stop [0:1] = '{0, 0};

    function automatic string sat_name(int which);
        return which == SAT_FILTER ? "FILTER_SATURATED" : "VOXEL_SATURATED";
    endfunction

    function automatic logic [15:0] sat_address(int which);
        return which == SAT_FILTER ? A_FILTER_SATURATED : A_VOXEL_SATURATED;
    endfunction

    // events in cycles ev_from to cycle - 1, as the register holds them at the start of cycle
    function automatic int count_at(int which, int cycle);
        int lo, hi, mid, first, last;
        lo = 0;
        hi = ev_n[which];
        while (lo < hi) begin
            mid = (lo + hi) / 2;
            if (ev_cyc[which][mid] < ev_from[which]) lo = mid + 1; else hi = mid;
        end
        first = lo;
        hi = ev_n[which];
        while (lo < hi) begin
            mid = (lo + hi) / 2;
            if (ev_cyc[which][mid] < cycle) lo = mid + 1; else hi = mid;
        end
        last = lo;
        return (last - first > 32'hFFFF) ? 32'hFFFF : last - first;
    endfunction

    function automatic bit event_in(int which, int cycle);
        for (int i = ev_n[which] - 1; i >= 0 && ev_cyc[which][i] >= cycle; i--)
            if (ev_cyc[which][i] == cycle)
                return 1;
        return 0;
    endfunction

    task automatic add_event(int which, int cycle);
        if (ev_n[which] >= EVENTS_MAX) begin
            mismatch($sformatf("eco1: more than %0d %s events", EVENTS_MAX, sat_name(which)));
            return;
        end
        ev_cyc[which][ev_n[which]] = cycle;
        ev_n[which]++;
    endtask

    // LOADING
    // A row case whose folder of flags holds repeat.hex is sent that many times in one
    // view, so every copy after the first goes without det_first and frow_first.
    task automatic repeat_rows(string path);
        logic [31:0] repeats [0:0];
        $readmemh({path, "repeat.hex"}, repeats);
        if (repeats[0] < 1 || n_det * repeats[0] > DET_MAX || n_frow * repeats[0] > FROW_MAX) begin
            mismatch($sformatf("eco1: %s cannot be sent %0d times", row_case, repeats[0]));
            finish_bench();
        end
        for (int copy = 1; copy < repeats[0]; copy++) begin
            for (int i = 0; i < n_det; i++)
                det_mem[copy * n_det + i] = {1'b0, det_mem[i][16:0]};
            for (int i = 0; i < n_frow; i++) begin
                frow_mem[copy * n_frow + i] = {1'b0, frow_mem[i][16:0]};
                frow_sat[copy * n_frow + i] = frow_sat[i];
            end
        end
        n_rows = n_rows * repeats[0];
        n_det = n_det * repeats[0];
        n_frow = n_frow * repeats[0];
        $display("BENCH eco1: the rows of %s sent %0d times, %0d rows", row_case, repeats[0], n_rows);
    endtask

    task automatic load_saturations();
        string path;
        row_sat_totals = '{0, 0};
        gat_sat_totals = '{0, 0};
        if (row_case != "") begin
            path = {sat_cases, "/", row_case, "/"};
            if (!file_exists({path, "saturated.hex"}) || (n_frow > 0 && !file_exists({path, "frow_sat.hex"}))) begin
                mismatch($sformatf("eco1: saturation flags of %s are missing in %s", row_case, sat_cases));
                finish_bench();
            end
            $readmemh({path, "saturated.hex"}, row_sat_totals);
            if (n_frow > 0)
                $readmemh({path, "frow_sat.hex"}, frow_sat, 0, n_frow - 1);
            if (file_exists({path, "repeat.hex"}))
                repeat_rows(path);
        end
        if (gather_case != "") begin
            path = {sat_cases, "/", gather_case, "/"};
            if (!file_exists({path, "saturated.hex"}) || (n_vox > 0 && !file_exists({path, "vox_sat.hex"}))) begin
                mismatch($sformatf("eco1: saturation flags of %s are missing in %s", gather_case, sat_cases));
                finish_bench();
            end
            $readmemh({path, "saturated.hex"}, gat_sat_totals);
            if (n_vox > 0)
                $readmemh({path, "vox_sat.hex"}, vox_sat, 0, n_vox - 1);
        end
        $display("BENCH eco1: %0d saturated filtered samples and %0d saturated new voxel values expected",
                 row_sat_totals[SAT_FILTER], gat_sat_totals[SAT_VOXEL]);
        eco1_loaded = 1;
    endtask

    // EVENT MONITOR
    // The port models count a transfer on the falling edge before the rising edge that
    // makes it, so each new filtered sample or new voxel value shows here as a step of
    // their counters. A flagged sample sent in cycle c raises the filter event in cycle
    // c + 1, and a saturated value on vox_out is an event in its own cycle. Values come
    // back in request order, so the n-th new value belongs to request n.
    int frow_seen = 0;
    int vox_seen = 0;

    always @(posedge clk) begin
        if (fr_idx < frow_seen)
            frow_seen = fr_idx;
        if (vx_out_idx < vox_seen)
            vox_seen = vx_out_idx;
        if (eco1_loaded) begin
            for (; frow_seen < fr_idx; frow_seen++)
                if (frow_seen < n_frow && frow_sat[frow_seen] == 4'h1)
                    add_event(SAT_FILTER, cyc + 1);
            for (; vox_seen < vx_out_idx; vox_seen++)
                if (vox_seen < n_vox && vox_sat[vox_seen] == 4'h1)
                    add_event(SAT_VOXEL, cyc);
        end
    end

    // Both counts are zero from the first cycle of a compute reset, and whatever was in
    // flight is never counted.
    always @(negedge rst_n) begin
        ev_n = '{0, 0};
        ev_from = '{0, 0};
        read_sum = '{0, 0};
        reads_n = '{0, 0};
        written = '{0, 0};
        read_stop = '{0, 0};
    end

    // RING TIMING
    // A register request is performed in the clk cycle that begins with the fourth rising
    // edge of clk after the ring_clk rising edge on which the node launches it, the third
    // after the request's last byte was driven. A request is sent only when that ring
    // edge lies clear of every clk edge, so that the cycle is known exactly.
    // The launch edge is planned 1 ns clear of clk and must land at least 0.2 ns clear,
    // which leaves room for the ring clock's jitter over the ten cycles of a request.
    localparam real PLAN_MARGIN = 1.0;
    localparam real EDGE_MARGIN = 0.2;

    real ring_rise_time [0:255];
    int  ring_rise_cyc  [0:255];
    real clk_first_rise = -1.0;

    always @(posedge clk)
        if (clk_first_rise < 0.0)
            clk_first_rise = $realtime;

    always @(posedge ring_clk) begin
        ring_rise_time[ring_cyc % 256] = $realtime;
        ring_rise_cyc[ring_cyc % 256] = cyc;
    end

    function automatic real clk_phase(real at);
        real since;
        since = at - clk_first_rise;
        return since - clk_period * $floor(since / clk_period);
    endfunction

    function automatic bit clear_of_clk(real at, real margin);
        real phase;
        phase = clk_phase(at);
        return phase > margin && phase < clk_period - margin;
    endfunction

    // the cycle in which a request sent now would be performed
    function automatic int planned_cycle(real launch);
        return int'($floor((launch - clk_first_rise) / clk_period)) + 1 + 4;
    endfunction

    // Waits, with the ring held, for a falling ring_clk edge from which a request would
    // launch clear of clk, and returns the cycle in which it would be performed.
    task automatic wait_clear_launch(output int cycle);
        real period, launch;
        int  last;
        for (int tries = 0; tries < 8; tries++) begin
            @(negedge ring_clk);
            last = (ring_cyc + 255) % 256;
            period = (ring_rise_time[last] - ring_rise_time[(last + 240) % 256]) / 16.0;
            // bytes leave on the next eight falling edges, and the launch edge is the
            // third rising edge after the last of them
            launch = $realtime + 10.5 * period;
            if (clear_of_clk(launch, PLAN_MARGIN)) begin
                cycle = planned_cycle(launch);
                return;
            end
        end
        cycle = -1;
    endtask

    // One request to this node from the falling edge where the caller stands. It
    // returns the cycle in which it was performed, or -1 when its launch edge came too
    // near a clk edge.
    task automatic timed_request(logic [7:0] opcode, logic [15:0] address, logic [31:0] data,
                                 output bit got, output logic [7:0] response, output logic [31:0] value,
                                 output int cycle);
        int  launch_edge;
        real launch;
        fill_request(8'h00, opcode, address, data);
        ring_txn(8, 200, got);
        launch_edge = (pkt_end_cyc + 2) % 256;
        launch = ring_rise_time[launch_edge];
        cycle = clear_of_clk(launch, EDGE_MARGIN) ? ring_rise_cyc[launch_edge] + 4 : -1;
        if (clk_phase(launch) < closest_edge)
            closest_edge = clk_phase(launch);
        if (clk_period - clk_phase(launch) < closest_edge)
            closest_edge = clk_period - clk_phase(launch);
        if (cycle >= 0 && cycle != planned_cycle(launch))
            mismatch($sformatf("eco1: launch edge at %0.3f ns taken for cycle %0d, planned %0d", launch,
                               cycle, planned_cycle(launch)));
        response = 8'h00;
        value = 32'h0;
        if (got) begin
            response = rx_buf[1];
            value = rx_data();
            if (rx_len != 8 || rx_buf[0] !== 8'h00 || {rx_buf[2], rx_buf[3]} !== address)
                mismatch($sformatf("ring response to %02h at %04h malformed: length %0d", opcode, address, rx_len));
        end
        exact_accesses++;
    endtask

    // READS AND CLEARS AT A KNOWN CYCLE
    task automatic check_count(int which, int cycle, logic [31:0] value, string what);
        logic [31:0] expected;
        expected = count_at(which, cycle);
        if (value === expected && int'(value) > largest_read[which])
            largest_read[which] = value;
        if (value === expected && value == 32'hFFFF)
            reads_at_stop[which]++;
        if (value !== expected)
            mismatch($sformatf("eco1 %s: %s reads %08h in cycle %0d, expected %08h (%0d events since cycle %0d)",
                               what, sat_name(which), value, cycle, expected, ev_n[which], ev_from[which]));
    endtask

    // the gather view whose values are on vox_out now
    function automatic int current_view();
        int view;
        view = 0;
        while (view + 1 < n_views && view + 1 < VIEW_MAX && vx_out_idx >= view_start[view + 1])
            view++;
        return view;
    endfunction

    task automatic note_read(int which, logic [31:0] value);
        read_sum[which] += value;
        reads_n[which]++;
        if (value == 32'hFFFF)
            read_stop[which] = 1;
        if (n_views > 0)
            view_reads[which][current_view()]++;
    endtask

    task automatic sat_access(int which, bit clear, string what, input int planned = -2);
        bit          got;
        logic [7:0]  response;
        logic [31:0] value;
        int          cycle;
        if (planned == -2) begin
            ring_acquire();
            wait_clear_launch(planned);
        end
        if (planned < 0) begin
            mismatch($sformatf("eco1 %s: no ring edge clear of clk for the request", what));
            ring_release();
            return;
        end
        timed_request(clear ? OP_WRITE : OP_READ, sat_address(which), clear ? 32'hFFFF_FFFF : 32'h0,
                      got, response, value, cycle);
        ring_release();
        if (!got) begin
            mismatch($sformatf("eco1 %s: no response from %s", what, sat_name(which)));
            return;
        end
        if (response !== (clear ? OP_WRITE_DONE : OP_READ_DONE)) begin
            mismatch($sformatf("eco1 %s: %s answered %02h", what, sat_name(which), response));
            return;
        end
        if (cycle < 0) begin
            mismatch($sformatf("eco1 %s: the request launched next to a clk edge", what));
            return;
        end
        if (clear) begin
            written[which] = 1;
        end else begin
            check_count(which, cycle, value, what);
            note_read(which, value);
        end
        ev_from[which] = cycle;
    endtask

    task automatic read_both(string what);
        sat_access(SAT_FILTER, 0, what);
        sat_access(SAT_VOXEL, 0, what);
    endtask

    // A register that reads zero next to the counters: unmapped, or the write-only kernel.
    task automatic read_neighbours();
        logic [15:0] others [0:5];
        others = '{16'h0006, 16'h0007, 16'h000C, 16'h0104, 16'h1004, 16'h8005};
        foreach (others[i])
            reg_expect(others[i], 32'h0, "eco1 neighbour of the counters");
    endtask

    // BURSTS OF EVENTS
    // Holds frow_ready low until the output FIFO holds a run of saturated samples, then
    // lets them go so that the filter event is high in the cycle of the request.
    task automatic filter_event_access(int which, bit clear, string what);
        int start, planned;
        start = -1;
        while (start < 0) begin
            @(negedge clk);
            #0.5;
            if (fr_idx + 8 > n_frow) begin
                mismatch($sformatf("eco1 %s: no run of saturated samples left", what));
                return;
            end
            start = fr_idx;
            for (int i = 0; i < 8; i++)
                if (frow_sat[fr_idx + i] != 4'h1)
                    start = -1;
        end
        frow_stall_from = cyc + 1;
        frow_stall_until = cyc + 1_000_000;
        wait_cycles(1600);
        ring_acquire();
        wait_clear_launch(planned);
        frow_stall_until = planned - 3;
        sat_access(which, clear, what, planned);
        wait_cycles(20);
        if (!event_in(SAT_FILTER, planned))
            mismatch($sformatf("eco1 %s: no filter event in cycle %0d of the request", what, planned));
        event_accesses++;
    endtask

    // Lets the voxel requests pile up under a long round trip, then returns the held ones
    // back to back so that a saturated value is on vox_out in the cycle of the request.
    task automatic voxel_event_access(int which, bit clear, string what);
        int saved_rt, planned, pick, returns, latency, index, deadline;
        saved_rt = vox_rt;
        vox_rt = 200;
        deadline = cyc + 400;
        while (vx_outstanding < FIFO_DEPTH && cyc < deadline)
            @(negedge clk);
        if (vx_outstanding < FIFO_DEPTH) begin
            vox_rt = saved_rt;
            mismatch($sformatf("eco1 %s: only %0d requests outstanding", what, vx_outstanding));
            return;
        end
        ring_acquire();
        wait_clear_launch(planned);
        latency = vox_latency >= 0 ? vox_latency : 2;
        pick = -1;
        for (int step = 0; step <= 25 && pick < 0; step++)
            for (int sign = -1; sign <= 1 && pick < 0; sign += 2) begin
                index = rq_idx[(rq_head + 25 + sign * step) % 256];
                if (index < n_vox && vox_sat[index] == 4'h1)
                    pick = 25 + sign * step;
            end
        returns = planned - latency - pick;
        if (pick < 0 || returns <= cyc + 1) begin
            vox_rt = saved_rt;
            ring_release();
            mismatch($sformatf("eco1 %s: no saturated value to place in cycle %0d", what, planned));
            return;
        end
        for (int i = rq_head; i != rq_tail; i++)
            rq_due[i % 256] = returns;
        vox_rt = saved_rt;
        sat_access(which, clear, what, planned);
        if (!event_in(SAT_VOXEL, planned))
            mismatch($sformatf("eco1 %s: no voxel event in cycle %0d of the request", what, planned));
        event_accesses++;
    endtask

    // RESETS
    // rst_n rises just after byte 6 of a read of a counter goes out, as in the reset runs,
    // so the read ends in the first ring cycle after the reset. It is refused, or done
    // and reads zero.
    task automatic release_with_count_read(int which);
        bit got;
        @(negedge ring_clk);
        while ((rst_release_cyc - cyc) * clk_period > 7 * 2 * ring_half - 12.0)
            @(negedge ring_clk);
        txn_hook = HOOK_RELEASE_RST;
        txn_hook_byte = 7;
        fill_request(8'h00, OP_READ, sat_address(which), 32'h0);
        ring_txn(8, 200, got);
        if (!got)
            mismatch($sformatf("eco1: no response to the read of %s at the end of rst_n", sat_name(which)));
        else if (!(rx_buf[1] === OP_READ_REFUSED || (rx_buf[1] === OP_READ_DONE && rx_data() === 32'h0)))
            mismatch($sformatf("eco1: read of %s at the end of rst_n answered %02h %08h", sat_name(which),
                               rx_buf[1], rx_data()));
        else
            $display("BENCH eco1: read of %s at the end of rst_n answered %02h %08h", sat_name(which), rx_buf[1],
                     rx_data());
    endtask

    task automatic wait_events(int filter_events, int voxel_events);
        while (ev_n[SAT_FILTER] < filter_events || ev_n[SAT_VOXEL] < voxel_events)
            @(negedge clk);
    endtask

    // A read while rst_n is low, with the ring lock held. The compute side of the
    // handshake is in reset, so the node refuses it at once and the register file never
    // sees it.
    task automatic refused_read(int which);
        bit got;
        fill_request(8'h00, OP_READ, sat_address(which), 32'h0);
        ring_txn(8, 200, got);
        if (!got || rx_len != 8 || rx_buf[1] !== OP_READ_REFUSED)
            mismatch($sformatf("eco1: read of %s during rst_n answered %02h after %0d bytes", sat_name(which),
                               got ? rx_buf[1] : 8'h00, got ? rx_len : 0));
        else if (rx_start_cyc - pkt_end_cyc > 5)
            mismatch($sformatf("eco1: read of %s during rst_n refused %0d ring cycles after its last byte",
                               sat_name(which), rx_start_cyc - pkt_end_cyc));
        if (rst_n !== 1'b0)
            mismatch("eco1: rst_n ended before the refused read was answered");
        refused_reads++;
    endtask

    // rst_n alone for its minimum length, or with ring_rst_n for its minimum
    task automatic count_reset(bit with_ring, int first_read);
        ring_acquire();
        if (with_ring)
            fork
                pulse_ring_reset(2);
                compute_reset_assert();
            join
        else
            compute_reset_assert();
        ring_idle(2);
        if (!with_ring)
            refused_read(1 - first_read);
        release_with_count_read(first_read);
        wait_compute_ready();
        ring_release();
        sat_access(1 - first_read, 0, "after rst_n");
        sat_access(first_read, 0, "after rst_n");
        if (ev_n[SAT_FILTER] != 0 || ev_n[SAT_VOXEL] != 0)
            mismatch("eco1: events before RUN was set again");
        program_phase0();
    endtask

    // rst_n falls offset cycles after the cycle in which a read of a count is planned.
    // The read is refused, or answered with the count of that cycle if the answer had
    // reached the ring side, and both counts read 0 after the reset in either case.
    task automatic caught_read(int which, int offset);
        bit          got;
        logic [7:0]  response;
        logic [31:0] value;
        int          planned, cycle;
        logic [31:0] expected;
        ring_acquire();
        wait_clear_launch(planned);
        if (planned < 0) begin
            mismatch("eco1: no ring edge clear of clk for the read caught by rst_n");
            ring_release();
            return;
        end
        fork
            timed_request(OP_READ, sat_address(which), 32'h0, got, response, value, cycle);
            begin
                while (cyc < planned + offset)
                    @(negedge clk);
                expected = count_at(which, planned);
                compute_reset_assert();
            end
        join
        if (!got)
            mismatch($sformatf("eco1: no response to the read of %s caught by rst_n", sat_name(which)));
        else if (!(response === OP_READ_REFUSED || (response === OP_READ_DONE && value === expected)))
            mismatch($sformatf("eco1: read of %s caught by rst_n %0d cycles after cycle %0d answered %02h %08h, count %08h",
                               sat_name(which), offset, planned, response, value, expected));
        else
            $display("BENCH eco1: read of %s caught by rst_n %0d cycles after its cycle answered %02h %08h, count %0d",
                     sat_name(which), offset, response, value, expected);
        if (expected == 0)
            mismatch($sformatf("eco1: %s was 0 when its read was caught by rst_n", sat_name(which)));
        caught_reads++;
        ring_idle(2);
        refused_read(which);
        release_with_count_read(1 - which);
        wait_compute_ready();
        ring_release();
        sat_access(which, 0, "after a read caught by rst_n");
        sat_access(1 - which, 0, "after a read caught by rst_n");
        if (ev_n[SAT_FILTER] != 0 || ev_n[SAT_VOXEL] != 0)
            mismatch("eco1: events before RUN was set again");
        program_phase0();
    endtask

    // A read whose run is cut by ring_rst_n: before the node launches it (just after its
    // last byte), or while the response is being sent. Only the second clears the count,
    // in the cycle planned for the read, which the next reads of both counts show.
    task automatic ring_cut_read(int which, bit after_take);
        int planned, start_count, launch_edge;
        ring_acquire();
        wait_clear_launch(planned);
        if (planned < 0) begin
            mismatch("eco1: no ring edge clear of clk for the read cut by ring_rst_n");
            ring_release();
            return;
        end
        start_count = rx_count;
        fill_request(8'h00, OP_READ, sat_address(which), 32'h0);
        for (int i = 0; i < 8; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = tx_buf[i];
        end
        pkt_end_cyc = ring_cyc;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        if (!after_take) begin
            pulse_ring_reset(2);
        end else begin
            for (int t = 0; t < 40 && rx_fill < 3; t++)
                @(negedge ring_clk);
            if (rx_fill < 3)
                mismatch($sformatf("eco1: no response to the read of %s to cut", sat_name(which)));
            pulse_ring_reset(2);
            launch_edge = (pkt_end_cyc + 2) % 256;
            if (!clear_of_clk(ring_rise_time[launch_edge], EDGE_MARGIN) || ring_rise_cyc[launch_edge] + 4 != planned)
                mismatch($sformatf("eco1: the read of %s to cut was not performed in cycle %0d", sat_name(which),
                                   planned));
            if (count_at(which, planned) == 0)
                mismatch($sformatf("eco1: %s was 0 when its read was cut", sat_name(which)));
            ev_from[which] = planned;
        end
        ring_idle(4);
        if (rx_count != start_count && rx_len >= 8)
            mismatch($sformatf("eco1: the read of %s cut by ring_rst_n got a whole response", sat_name(which)));
        $display("BENCH eco1: read of %s cut by ring_rst_n %s, %0d bytes of its response seen", sat_name(which),
                 after_take ? "in its response" : "before its launch", rx_count != start_count ? rx_len : 0);
        cut_reads++;
        wait_compute_ready();
        ring_release();
        read_both(after_take ? "after a response cut by ring_rst_n" : "after a request cut by ring_rst_n");
    endtask

    // Holds frow_ready low from the next cycle on, so that no filter event can fall in
    // the cycle of the request.
    task automatic quiet_filter_access(int which, string what);
        int planned;
        frow_stall_from = cyc + 1;
        frow_stall_until = cyc + 1_000_000;
        ring_acquire();
        wait_clear_launch(planned);
        frow_stall_until = planned + 2;
        sat_access(which, 0, what, planned);
        if (event_in(SAT_FILTER, planned))
            mismatch($sformatf("eco1 %s: filter event in cycle %0d of the request", what, planned));
    endtask

    // Every other address of the register file's map, the unmapped and node addresses
    // around it, between reads of both counts at known cycles, which must show that no
    // read of them cleared a count. Registers that only the host changes read back as
    // written.
    function automatic bit host_register(logic [15:0] address);
        return address != A_STATUS && address != A_ERROR && address != A_ROW_COMMIT
            && address != A_GATHER_COMMIT;
    endfunction

    task automatic read_map(string what);
        logic [15:0] others [$];
        logic [31:0] value;
        read_both({what, ", before the map"});
        for (int address = 0; address < 'h40; address++)
            if (address != A_FILTER_SATURATED && address != A_VOXEL_SATURATED)
                others.push_back(address);
        others.push_back(16'h0104);
        others.push_back(16'h1000);
        others.push_back(16'h11FF);
        others.push_back(16'h8004);
        others.push_back(16'h8005);
        others.push_back(16'hFEFF);
        others.push_back(A_RING_STATUS);
        others.push_back(16'hFF04);
        others.push_back(16'hFF05);
        foreach (others[i]) begin
            reg_read(others[i], value);
            if (others[i] < 'h40 && host_register(others[i]) && value !== shadow_now[others[i]])
                mismatch($sformatf("eco1 %s: register %04h reads %08h, written %08h", what, others[i], value,
                                   shadow_now[others[i]]));
            if (others[i] >= 'h40 && others[i] != A_RING_STATUS && value !== 32'h0)
                mismatch($sformatf("eco1 %s: register %04h reads %08h, expected 0", what, others[i], value));
        end
        read_both({what, ", after the map"});
        $display("BENCH eco1: %0d other addresses read between reads of the counts (%s)", others.size(), what);
    endtask

    // SCENARIOS
    // Traffic of the rest of a run under random back-pressure on every port, and one
    // long frow_ready stall that fills the filter's output FIFO.
    task automatic start_stalls();
        bp_permille[BP_FROW] = 100;
        bp_burst[BP_FROW] = 3;
        bp_permille[BP_VOX] = 100;
        bp_burst[BP_VOX] = 16;
        bp_permille[BP_BAND] = 50;
        bp_burst[BP_BAND] = 8;
        det_gap_permille = 250;
        frow_stall_from = cyc + 2000;
        frow_stall_until = cyc + 5000;
    endtask

    task automatic filter_accesses();
        sat_access(SAT_FILTER, 0, "mid-view");
        filter_event_access(SAT_FILTER, 0, "read in an event cycle");
        sat_access(SAT_FILTER, 0, "after a read in an event cycle");
        read_map("mid-view");
        filter_event_access(SAT_FILTER, 1, "clear in an event cycle");
        sat_access(SAT_FILTER, 0, "after a clear in an event cycle");
        sat_access(SAT_VOXEL, 1, "clear of the other counter");
        reg_write(16'h0006, 32'hFFFF_FFFF);
        reg_write(16'h0104, 32'hFFFF_FFFF);
        reg_write(A_ERROR, 32'h0);
        sat_access(SAT_FILTER, 0, "after writes elsewhere");
        wait_events(ev_n[SAT_FILTER] + 10, 0);
        sat_access(SAT_FILTER, 0, "read before a clear");
        sat_access(SAT_FILTER, 1, "clear after a read");
        wait_events(ev_n[SAT_FILTER] + 3, 0);
        sat_access(SAT_FILTER, 1, "clear before a read");
        sat_access(SAT_FILTER, 0, "read after a clear");
        filter_event_access(SAT_FILTER, 1, "second clear in an event cycle");
        wait_events(ev_n[SAT_FILTER] + 5, 0);
        read_both("mid-view");
    endtask

    // Accesses at known cycles, reads cut by ring_rst_n and caught by rst_n while both
    // count, then the whole case again under stalls, which the final reads count from the
    // last reset.
    task automatic scenario_rows();
        wait_events(3, 0);
        filter_accesses();
        ring_acquire();
        pulse_ring_reset(2);
        ring_idle(4);
        wait_compute_ready();
        ring_release();
        read_both("after ring_rst_n alone");
        wait_events(0, ev_n[SAT_VOXEL] + 5);
        ring_cut_read(SAT_VOXEL, 0);
        wait_events(0, ev_n[SAT_VOXEL] + 5);
        ring_cut_read(SAT_VOXEL, 1);
        wait_events(ev_n[SAT_FILTER] + 2, ev_n[SAT_VOXEL] + 2);
        caught_read(SAT_FILTER, -3);
        wait_events(0, 20);
        caught_read(SAT_VOXEL, 3);
        wait_events(0, 20);
        caught_read(SAT_VOXEL, 40);
        wait_events(0, 20);
        count_reset(0, SAT_FILTER);
        wait_events(0, 20);
        count_reset(1, SAT_VOXEL);
        start_stalls();
    endtask

    // VOXEL_SATURATED read and cleared at known cycles, then taken up to its stop, read
    // there in an event cycle, and read again with fewer values in flight.
    task automatic scenario_voxel();
        wait_events(0, 1000);
        sat_access(SAT_VOXEL, 0, "mid-view");
        voxel_event_access(SAT_VOXEL, 0, "read in an event cycle");
        sat_access(SAT_VOXEL, 0, "after a read in an event cycle");
        sat_access(SAT_VOXEL, 0, "read before a clear");
        sat_access(SAT_VOXEL, 1, "clear after a read");
        sat_access(SAT_VOXEL, 0, "read after a clear");
        voxel_event_access(SAT_VOXEL, 1, "clear in an event cycle");
        sat_access(SAT_VOXEL, 0, "after a clear in an event cycle");
        sat_access(SAT_FILTER, 1, "clear of the other counter");
        sat_access(SAT_VOXEL, 0, "after a clear of the other counter");
        while (count_at(SAT_VOXEL, cyc) < 32'hFFFF)
            @(negedge clk);
        wait_events(0, ev_n[SAT_VOXEL] + 200);
        voxel_event_access(SAT_VOXEL, 0, "read at 0xFFFF in an event cycle");
        vox_rt = 400;
        sat_access(SAT_VOXEL, 0, "after the read at 0xFFFF");
        read_neighbours();
        wait_events(0, ev_n[SAT_VOXEL] + 100);
        voxel_event_access(SAT_VOXEL, 1, "clear in an event cycle after the stop");
        wait_events(0, ev_n[SAT_VOXEL] + 20);
        sat_access(SAT_VOXEL, 0, "after the clear");
    endtask

    // FILTER_SATURATED up to its stop in steps of 16 rows with no read of it on the way,
    // because a read would clear it, then read at 0xFFFF in a cycle with no event and
    // again in an event cycle.
    task automatic scenario_stop();
        for (int events = 8192; events < 32'hFFFF; events += 8192) begin
            wait_events(events, 0);
            sat_access(SAT_VOXEL, 0, "while FILTER_SATURATED climbs");
        end
        read_neighbours();
        wait_events(32'hFFFF + 100, 0);
        quiet_filter_access(SAT_FILTER, "read at 0xFFFF in a quiet cycle");
        sat_access(SAT_FILTER, 0, "after the read at 0xFFFF");
        filter_event_access(SAT_FILTER, 0, "read in an event cycle after the stop");
        sat_access(SAT_FILTER, 0, "after a read in an event cycle");
        wait_events(ev_n[SAT_FILTER] + 50, 0);
        read_both("after the reads at 0xFFFF");
    endtask

    task automatic scenario_sparse();
        wait_events(0, 20);
        sat_access(SAT_VOXEL, 0, "mid-view");
        sat_access(SAT_VOXEL, 1, "clear in mid-view");
        wait_events(0, ev_n[SAT_VOXEL] + 20);
        read_both("mid-view");
    endtask

    // the count of every run, read again every 20,000 cycles and at the end
    task automatic scenario_count();
        forever begin
            wait_cycles(20000);
            read_both("periodic");
        end
    endtask

    // Both counts read in turn at known cycles every 1,500 to 6,000 cycles while RUN is
    // set, through every view, as software that samples a running block would.
    task automatic scenario_sample();
        for (int n = 0; ; n++) begin
            wait_cycles(1500 + (n * 2741) % 4500);
            read_both("sampling");
        end
    endtask

    // With reads alone and below the stop, the values read plus the count left hold every
    // event of the model's flags.
    task automatic sum_check(int which, int expected);
        int remaining;
        remaining = count_at(which, cyc + 2);
        if (written[which] || read_stop[which] || remaining == 32'hFFFF) begin
            $display("BENCH eco1 %s: no sum over the run, %s", sat_name(which),
                     written[which] ? "the count was written" : "the count reached 0xFFFF");
            if (eco1_scenario == "sample")
                mismatch($sformatf("eco1: the sum of %s cannot be taken", sat_name(which)));
            return;
        end
        $display("BENCH eco1 %s: %0d reads sum to %0d, %0d left, %0d events in the model", sat_name(which),
                 reads_n[which], read_sum[which], remaining, expected);
        if (read_sum[which] + remaining != expected)
            mismatch($sformatf("eco1: %0d reads of %s sum to %0d with %0d left, the model gives %0d events",
                               reads_n[which], sat_name(which), read_sum[which], remaining, expected));
        if (eco1_scenario == "sample")
            for (int view = 0; view < n_views && view < VIEW_MAX; view++) begin
                $display("BENCH eco1 %s: %0d reads in view %0d", sat_name(which), view_reads[which][view], view);
                if (view_reads[which][view] < 2)
                    mismatch($sformatf("eco1: %0d reads of %s in view %0d", view_reads[which][view],
                                       sat_name(which), view));
            end
    endtask

    task automatic final_count_check();
        if (!scenario_done && eco1_scenario != "count" && eco1_scenario != "sample")
            mismatch($sformatf("eco1: the streams ended before scenario %s was done", eco1_scenario));
        read_both("at the end");
        for (int which = 0; which < 2; which++) begin
            int expected;
            expected = which == SAT_FILTER ? row_sat_totals[SAT_FILTER] : gat_sat_totals[SAT_VOXEL];
            $display("BENCH eco1 %s: %0d events since the last reset, %0d in the model, reads %0d at the end",
                     sat_name(which), ev_n[which], expected, count_at(which, cyc));
            $display("BENCH eco1 %s: largest value read %0d, %0d reads at 0xFFFF", sat_name(which),
                     largest_read[which], reads_at_stop[which]);
            if (ev_n[which] != expected)
                mismatch($sformatf("eco1: %0d %s events seen at the ports, the model gives %0d", ev_n[which],
                                   sat_name(which), expected));
            sum_check(which, expected);
        end
        $display("BENCH eco1: %0d accesses at a known cycle, %0d of them in an event cycle, launch edges %0.3f ns or more from clk",
                 exact_accesses, event_accesses, closest_edge);
        $display("BENCH eco1: %0d reads refused in rst_n, %0d caught by rst_n, %0d cut by ring_rst_n", refused_reads,
                 caught_reads, cut_reads);
        eco1_checked = 1;
    endtask

    initial begin
        void'($value$plusargs("eco1=%s", eco1_scenario));
        void'($value$plusargs("satcases=%s", sat_cases));
        wait (clocks_go);
        load_saturations();
        wait (prog_done && det_enable);
        fork
            begin
                case (eco1_scenario)
                    "rows":   scenario_rows();
                    "voxel":  scenario_voxel();
                    "sparse": scenario_sparse();
                    "stop":   scenario_stop();
                    "count":  scenario_count();
                    "sample": scenario_sample();
                    default: begin
                        mismatch($sformatf("eco1: unknown scenario %s", eco1_scenario));
                        finish_bench();
                    end
                endcase
                $display("BENCH eco1: scenario %s done at cycle %0d", eco1_scenario, cyc);
                scenario_done = 1;
            end
        join_none
        wait (streams_finished);
        final_count_check();
    end

    // A run that ends before the last count check fails.
    final
        if (!eco1_checked)
            $display("BENCH FAIL: the saturation counters were not checked at the end");
