    // KERNEL REWRITES BETWEEN ROWS
    // rewrites.hex of the row case holds the number of rewrites, then for each the first
    // row that the new kernel filters and its 512 words. Ahead of that row the detector
    // source waits, the rows before it leave on frow_, RUN is cleared, and the kernel is
    // written while STATUS reads STOPPED. RUN is then set again and the row goes out.
    localparam int REWRITE_MAX = 4;
    localparam int REWRITE_LINES = 1 + REWRITE_MAX * 513;

    logic [31:0] rewrite_mem [0:REWRITE_LINES-1];
    int          rewrite_count = 0;
    int          rewrites_done = 0;

    task automatic stop_filter();
        logic [31:0] status;
        bit          stopped;
        host_write({A_CTRL, 32'h0});
        stopped = 0;
        for (int i = 0; i < 50 && !stopped; i++) begin
            reg_read(A_STATUS, status);
            stopped = status[ST_STOPPED];
        end
        if (!stopped)
            mismatch($sformatf("kernel: STATUS reads %08h after RUN was cleared, STOPPED stays 0", status));
        else if (status[ST_INTAKE_BUSY] || status[ST_FILTER_BUSY])
            mismatch($sformatf("kernel: STATUS reads %08h when stopped", status));
    endtask

    task automatic rewrite_kernel(int index);
        int base;
        int row;
        base = 1 + index * 513;
        row = rewrite_mem[base];
        det_gate_row = row;
        det_gate_open = 0;
        while (fr_idx < row * 512)
            @(negedge clk);
        stop_filter();
        for (int k = 0; k < 512; k++)
            host_write({A_KERNEL + 16'(k), rewrite_mem[base + 1 + k]});
        host_write({A_CTRL, 32'h1});
        $display("BENCH kernel: rewritten before row %0d, cycle %0d", row, cyc);
        det_gate_open = 1;
        rewrites_done++;
    endtask

    initial begin
        string path;
        wait (clocks_go);
        path = {cases_dir, "/", row_case, "/rewrites.hex"};
        if (row_case == "" || !file_exists(path)) begin
            mismatch($sformatf("kernel: no rewrites for the row case in %s", path));
            finish_bench();
        end
        $readmemh(path, rewrite_mem);
        rewrite_count = rewrite_mem[0];
        if (rewrite_count < 1 || rewrite_count > REWRITE_MAX) begin
            mismatch($sformatf("kernel: %0d rewrites in %s", rewrite_count, path));
            finish_bench();
        end
        for (int i = 0; i < rewrite_count; i++)
            if (rewrite_mem[1 + i * 513] < 1 || rewrite_mem[1 + i * 513] >= n_rows
                    || (i > 0 && rewrite_mem[1 + i * 513] <= rewrite_mem[1 + (i - 1) * 513])) begin
                mismatch($sformatf("kernel: rewrite %0d before row %0d of %0d", i, rewrite_mem[1 + i * 513], n_rows));
                finish_bench();
            end
        det_gate_row = rewrite_mem[1];
        wait (prog_done && det_enable);
        for (int i = 0; i < rewrite_count; i++)
            rewrite_kernel(i);
    end

    initial begin
        wait (streams_finished);
        if (rewrites_done != rewrite_count)
            mismatch($sformatf("kernel: %0d of %0d rewrites made before the streams ended", rewrites_done, rewrite_count));
    end
