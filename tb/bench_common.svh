    // RUN SELECTION
    string       test_name = "workload";
    int unsigned seed = 1;
    string       cases_dir = "tests/cases";
    int          watchdog_cycles = 1_000_000;

    // RANDOM STREAMS
    localparam int RNG_DET = 0, RNG_FROW = 1, RNG_BAND = 2, RNG_VOX = 3;
    localparam int RNG_MISC = 4, RNG_RING = 5, RNG_JUNK = 6, RNG_CLOCK = 7;

    int unsigned rng [0:7];

    function automatic int unsigned rand32(int which);
        int unsigned s;
        s = rng[which];
        s = s ^ (s << 13);
        s = s ^ (s >> 17);
        s = s ^ (s << 5);
        rng[which] = s;
        return s;
    endfunction

    function automatic bit rand_bit(int which);
        int unsigned r;
        r = rand32(which);
        return r[0];
    endfunction

    function automatic logic [15:0] rand16(int which);
        int unsigned r;
        r = rand32(which);
        return r[15:0];
    endfunction

    function automatic logic [7:0] rand8(int which);
        int unsigned r;
        r = rand32(which);
        return r[7:0];
    endfunction

    function automatic bit chance(int which, int permille);
        return (rand32(which) % 1000) < permille;
    endfunction

    function automatic int rand_range(int which, int lo, int hi);
        return lo + int'(rand32(which) % (hi - lo + 1));
    endfunction

    task automatic seed_streams();
        for (int i = 0; i < 8; i++) begin
            rng[i] = (seed * 32'h9E3779B1) ^ (32'h2545F491 * (i + 1));
            if (rng[i] == 0)
                rng[i] = 32'h1234567 + i;
            repeat (8) void'(rand32(i));
        end
    endtask

    // MISMATCH REPORTING
    // Each check reports its first dozen mismatches, named by the text before the first colon.
    int errors = 0;
    int reported [string];

    function automatic void mismatch(string what);
        string kind;
        int    cut;
        errors++;
        cut = 0;
        while (cut < what.len() && what[cut] != ":")
            cut++;
        kind = what.substr(0, cut - 1);
        if (!reported.exists(kind))
            reported[kind] = 0;
        reported[kind] = reported[kind] + 1;
        if (reported[kind] <= 12)
            $display("MISMATCH [%0d] %s", cyc, what);
        else if (reported[kind] == 13)
            $display("MISMATCH [%0d] %s: further reports of this check suppressed", cyc, kind);
    endfunction

    function automatic void note(string what);
        $display("NOTE [%0d] %s", cyc, what);
    endfunction

    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d mismatches in run %s", errors, test_name);
        end
        $finish;
    endtask

    // CLOCKS
    always @(posedge clk) cyc <= cyc + 1;
    always @(posedge ring_clk) ring_cyc <= ring_cyc + 1;

    // The ring clock gets a seed-dependent phase, a period a few ps off 40 ns and a
    // small jitter on every edge, so its phase against clk drifts through the run.
    real clk_half;
    real ring_offset;
    real ring_drift;
    real ring_step;
    int  ring_jitter;

    bit clocks_go = 0;

    initial begin
        wait (clocks_go);
        clk_half = clk_period / 2.0;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        wait (clocks_go);
        ring_jitter = seed % 997;
        ring_offset = ring_jitter * 0.0401;
        ring_jitter = seed % 13;
        ring_drift = (ring_jitter - 6) * 0.0023;
        #(ring_offset);
        forever begin
            ring_jitter = rand32(RNG_CLOCK) % 41;
            ring_step = ring_half + ring_drift + (ring_jitter - 20) * 0.001;
            #(ring_step);
            ring_clk = ~ring_clk;
        end
    end
