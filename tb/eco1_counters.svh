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

    // Event cycles since the last compute reset, and the cycle of the last clearing
    // write for each counter. Only events at or after that cycle are counted.
    int ev_cyc   [0:1][0:EVENTS_MAX-1];
    int ev_n     [0:1] = '{0, 0};
    int ev_from  [0:1] = '{0, 0};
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
        if (clear)
            ev_from[which] = cycle;
        else
            check_count(which, cycle, value, what);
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
        release_with_count_read(first_read);
        wait_compute_ready();
        ring_release();
        sat_access(1 - first_read, 0, "after rst_n");
        sat_access(first_read, 0, "after rst_n");
        if (ev_n[SAT_FILTER] != 0 || ev_n[SAT_VOXEL] != 0)
            mismatch("eco1: events before RUN was set again");
        program_phase0();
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
        read_neighbours();
        filter_event_access(SAT_FILTER, 1, "clear in an event cycle");
        sat_access(SAT_VOXEL, 1, "clear of the other counter");
        reg_write(16'h0006, 32'hFFFF_FFFF);
        reg_write(16'h0104, 32'hFFFF_FFFF);
        reg_write(A_ERROR, 32'h0);
        sat_access(SAT_FILTER, 0, "after writes elsewhere");
        wait_events(ev_n[SAT_FILTER] + 10, 0);
        sat_access(SAT_FILTER, 1, "clear in mid-view");
        filter_event_access(SAT_FILTER, 1, "second clear in an event cycle");
        wait_events(ev_n[SAT_FILTER] + 5, 0);
        read_both("mid-view");
    endtask

    // Accesses at known cycles, then resets while both count, then the whole case again
    // under stalls, which the final reads count from the last reset.
    task automatic scenario_rows();
        wait_events(3, 0);
        filter_accesses();
        ring_acquire();
        pulse_ring_reset(2);
        ring_idle(4);
        wait_compute_ready();
        ring_release();
        read_both("after ring_rst_n alone");
        wait_events(ev_n[SAT_FILTER] + 2, ev_n[SAT_VOXEL] + 2);
        count_reset(0, SAT_FILTER);
        wait_events(0, 20);
        count_reset(1, SAT_VOXEL);
        start_stalls();
    endtask

    task automatic scenario_voxel();
        wait_events(0, 1000);
        sat_access(SAT_VOXEL, 0, "mid-view");
        voxel_event_access(SAT_VOXEL, 0, "read in an event cycle");
        read_neighbours();
        voxel_event_access(SAT_VOXEL, 1, "clear in an event cycle");
        sat_access(SAT_FILTER, 1, "clear of the other counter");
        sat_access(SAT_VOXEL, 0, "after a clear of the other counter");
        while (count_at(SAT_VOXEL, cyc) < 32'hFFFF)
            @(negedge clk);
        wait_events(0, ev_n[SAT_VOXEL] + 200);
        voxel_event_access(SAT_VOXEL, 0, "read at 0xFFFF in an event cycle");
        read_neighbours();
        voxel_event_access(SAT_VOXEL, 1, "clear at 0xFFFF in an event cycle");
        wait_events(0, ev_n[SAT_VOXEL] + 100);
        sat_access(SAT_VOXEL, 0, "after the clear at 0xFFFF");
    endtask

    // FILTER_SATURATED up to its stop in steps of 16 rows, then held there while
    // further events come, and cleared at 0xFFFF in an event cycle.
    task automatic scenario_stop();
        wait_events(1024, 0);
        sat_access(SAT_FILTER, 0, "after two rows");
        filter_event_access(SAT_FILTER, 0, "read in an event cycle");
        read_neighbours();
        for (int events = 8192; events < 32'hFFFF; events += 8192) begin
            wait_events(events, 0);
            sat_access(SAT_FILTER, 0, "on the way up");
        end
        wait_events(32'hFFFF - 20, 0);
        sat_access(SAT_FILTER, 0, "just below 0xFFFF");
        wait_events(32'hFFFF + 1, 0);
        sat_access(SAT_FILTER, 0, "one event past 0xFFFF");
        wait_events(32'hFFFF + 100, 0);
        sat_access(SAT_FILTER, 0, "100 events past 0xFFFF");
        filter_event_access(SAT_FILTER, 0, "read at 0xFFFF in an event cycle");
        read_neighbours();
        filter_event_access(SAT_FILTER, 1, "clear at 0xFFFF in an event cycle");
        wait_events(ev_n[SAT_FILTER] + 50, 0);
        read_both("after the clear at 0xFFFF");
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

    task automatic final_count_check();
        if (!scenario_done && eco1_scenario != "count")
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
        end
        $display("BENCH eco1: %0d accesses at a known cycle, %0d of them in an event cycle, launch edges %0.3f ns or more from clk",
                 exact_accesses, event_accesses, closest_edge);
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
