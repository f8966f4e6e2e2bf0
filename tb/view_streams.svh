    // VIEW CASES
    // A gather case whose band stream may carry framing errors, so that its views need not
    // be whole. The design's loader takes whole views only, so the case is loaded here once
    // the run has been set up with +gathercase=none. error.hex gives the ERROR bits at the
    // end, and drops.hex the runs of samples that the fill must take at once because it
    // drops them after a framing error.
    localparam int DROP_MAX = 16;

    string       view_case = "";
    logic [31:0] view_error [0:0];
    logic [31:0] drop_mem [0:2*DROP_MAX];
    int          n_drops = 0;
    int          drop_seen = 0;
    int          drop_stalls = 0;
    bit          view_loaded = 0;

    task automatic view_file(string path, string name);
        if (!file_exists({path, name})) begin
            mismatch($sformatf("view: vector file %s%s is missing", path, name));
            finish_bench();
        end
    endtask

    task automatic load_view_case();
        string path;
        path = {cases_dir, "/", view_case, "/"};
        view_file(path, "counts.hex");
        view_file(path, "regs.hex");
        view_file(path, "band.hex");
        view_file(path, "vox.hex");
        view_file(path, "error.hex");
        view_file(path, "drops.hex");
        $readmemh({path, "counts.hex"}, gat_counts);
        n_views   = gat_counts[6];
        n_band    = gat_counts[3];
        n_vox     = gat_counts[4];
        full_enum = gat_counts[7];
        roi_enum  = gat_counts[9];
        if (n_band < 2 * 512 || n_band > BAND_MAX || n_vox > VOX_MAX || n_views < 1 || n_views > VIEW_MAX
                || gat_counts[10] != gat_counts[4] || gat_counts[0] > REGS_MAX) begin
            mismatch($sformatf("view: case %s: counts do not fit (views %0d band %0d vox %0d)",
                               view_case, n_views, n_band, n_vox));
            finish_bench();
        end
        $readmemh({path, "regs.hex"}, gat_regs);
        $readmemh({path, "band.hex"}, band_mem, 0, n_band - 1);
        if (n_vox > 0)
            $readmemh({path, "vox.hex"}, vox_mem, 0, n_vox - 1);
        $readmemh({path, "error.hex"}, view_error);
        $readmemh({path, "drops.hex"}, drop_mem);
        n_drops = drop_mem[0];
        if (n_drops > DROP_MAX) begin
            mismatch($sformatf("view: case %s has %0d dropped runs", view_case, n_drops));
            finish_bench();
        end
        $display("BENCH view case %s: %0d band samples, %0d views run, %0d voxels, %0d dropped runs, ERROR %02h at the end",
                 view_case, n_band, n_views, n_vox, n_drops, view_error[0]);

        gather_case = view_case;
        build_program();
        build_geometry();
        expect_geometry = view_error[0][ER_GEOMETRY];
        expect_band_frame = view_error[0][ER_BAND_FRAME];
        build_pass_map();
        if (!passes_known) begin
            mismatch($sformatf("view: the requests of %s do not follow the passes of its views", view_case));
            finish_bench();
        end

        // The retire check takes stream row k as row k mod 256 of view k / 256, which holds
        // for whole views only.
        if (expect_band_frame) begin
            for (int v = 0; v < VIEW_MAX; v++)
                for (int p = 0; p < 255; p++)
                    pass_end[v][p] = 0;
            note("view: band retire checks are off, the stream's views are not whole");
        end
        vx_cap = -1;
        view_loaded = 1;
    endtask

    function automatic bit dropped(int index);
        for (int d = 0; d < n_drops; d++)
            if (index >= drop_mem[1 + 2 * d] && index < drop_mem[2 + 2 * d])
                return 1;
        return 0;
    endfunction

    function automatic bit first_dropped(int index);
        for (int d = 0; d < n_drops; d++)
            if (index == drop_mem[1 + 2 * d])
                return 1;
        return 0;
    endfunction

    // A sample still held at the rising edge was not taken in that cycle. The fill sees an error a cycle after it
    // takes the sample in error, so the first dropped sample of a run may wait that one cycle.
    int drop_waits = 0;
    always @(posedge clk)
        if (view_loaded && rst_n === 1'b1 && band_valid && dropped(bd_src)) begin
            if (!bd_holding) begin
                drop_seen++;
                drop_waits = 0;
            end else begin
                drop_stalls++;
                drop_waits++;
                if (!first_dropped(bd_src) || drop_waits > 1)
                    mismatch($sformatf("band: sample %0d, dropped after a framing error, waits for band_ready",
                                       bd_src));
            end
        end

    initial begin
        void'($value$plusargs("viewcase=%s", view_case));
        wait (clocks_go);
        if (view_case == "" || gather_case != "") begin
            mismatch("view: the run needs +viewcase and +gathercase=none");
            finish_bench();
        end
        load_view_case();
        wait (streams_finished);
        $display("BENCH view: %0d dropped samples taken, %0d cycles in which one waited", drop_seen, drop_stalls);
        if (n_drops > 0 && drop_seen == 0)
            mismatch("view: no dropped sample was seen");
    end
