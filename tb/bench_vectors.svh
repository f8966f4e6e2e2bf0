    // CASE SELECTION
    string row_case    = "";        // supplies kernel, row sets, det and frow
    string gather_case = "";        // supplies gather sets, band and vox

    // VECTOR MEMORIES
    logic [31:0] row_counts [0:15];
    logic [31:0] gat_counts [0:15];
    logic [51:0] row_regs   [0:REGS_MAX-1];
    logic [51:0] gat_regs   [0:REGS_MAX-1];
    logic [17:0] det_mem    [0:DET_MAX-1];
    logic [17:0] frow_mem   [0:FROW_MAX-1];
    logic [17:0] band_mem   [0:BAND_MAX-1];
    logic [87:0] vox_mem    [0:VOX_MAX-1];

    int n_rows = 0, n_det = 0, n_frow = 0;
    int n_views = 0, n_band = 0, n_vox = 0;
    longint full_enum = 0, roi_enum = 0;

    // REGISTER PROGRAM
    logic [47:0] prog [0:REGS_MAX-1];           // address, data
    int          n_prog = 0;
    bit          prog_row_commit = 0;
    bit          prog_gather_commit = 0;
    logic [47:0] row_group    [0:GROUP_MAX-1][0:63];
    int          row_group_len [0:GROUP_MAX-1];
    int          n_row_groups = 0;
    logic [47:0] gat_group    [0:GROUP_MAX-1][0:63];
    int          gat_group_len [0:GROUP_MAX-1];
    int          n_gat_groups = 0;

    // GEOMETRY PER GATHER VIEW
    logic [31:0] view_set  [0:VIEW_MAX-1][0:13];    // P11..P34, VOL_LO, VOL_HI
    longint      plane_a   [0:VIEW_MAX-1][0:255];
    longint      plane_b   [0:VIEW_MAX-1][0:255];
    longint      plane_c   [0:VIEW_MAX-1][0:255];
    bit          plane_ok  [0:VIEW_MAX-1][0:255];
    int          win_lo    [0:VIEW_MAX-1][0:2];
    int          win_hi    [0:VIEW_MAX-1][0:2];
    bit          expect_geometry = 0;
    bit          expect_det_frame = 0;
    bit          expect_band_frame = 0;

    // VIEW BORROWED FROM A SECOND CASE
    logic [17:0] band_extra [0:256*512-1];
    logic [87:0] vox_extra  [0:65535];
    logic [31:0] set_extra  [0:13];
    int          n_vox_extra = 0;

    // PASS MAP OF THE EXPECTED REQUESTS
    bit          passes_known = 0;
    int          view_start [0:VIEW_MAX];           // first request index of each view
    int          pass_end   [0:VIEW_MAX-1][0:254];  // one past the last request of passes 0..r

    function automatic bit file_exists(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    function automatic bit is_gather_reg(logic [15:0] address);
        return address >= A_GATHER_COMMIT && address <= A_VOL_HI;
    endfunction

    // Register values as they read back, narrowed and extended per register.
    function automatic logic [31:0] reg_value(logic [15:0] address, logic [31:0] data);
        if (address == A_CTRL)               return {31'b0, data[0]};
        if (address == A_CONFIG)             return {27'b0, data[4:0]};
        if (address == 16'h0011 || address == 16'h0012) return {16'b0, data[15:0]};
        if (address == 16'h0013)             return {17'b0, data[14:0]};
        if (address == 16'h0014)             return {19'b0, data[12:0]};
        if (address == 16'h0015)             return {20'b0, data[11:0]};
        if (address >= A_P11 && address <= 16'h002C) begin
            if ((address - A_P11) % 4 == 3)
                return {{4{data[27]}}, data[27:0]};
            return {{12{data[19]}}, data[19:0]};
        end
        if (address == A_VOL_LO || address == A_VOL_HI) return {8'b0, data[23:0]};
        return data;
    endfunction

    // LOADING
    task automatic load_case(string name, bit rows_part, bit gather_part);
        string path;
        string files [0:4];
        int    count;
        path = {cases_dir, "/", name, "/"};
        files[0] = "counts.hex";
        files[1] = "regs.hex";
        files[2] = rows_part ? "det.hex" : "";
        files[3] = rows_part ? "frow.hex" : "";
        files[4] = gather_part ? "vox.hex" : "";
        for (int i = 0; i < 5; i++)
            if (files[i] != "" && !file_exists({path, files[i]})) begin
                mismatch($sformatf("vector file %s%s is missing", path, files[i]));
                finish_bench();
            end
        if (rows_part) begin
            $readmemh({path, "counts.hex"}, row_counts);
            $readmemh({path, "regs.hex"}, row_regs);
            n_rows = row_counts[5];
            n_det  = row_counts[1];
            n_frow = row_counts[2];
            if (n_det != n_rows * 384 || n_frow != n_rows * 512 || n_det > DET_MAX || n_frow > FROW_MAX
                    || row_counts[0] > REGS_MAX) begin
                mismatch($sformatf("case %s: counts do not fit (rows %0d det %0d frow %0d)",
                                   name, n_rows, n_det, n_frow));
                finish_bench();
            end
            if (n_det > 0) begin
                $readmemh({path, "det.hex"}, det_mem);
                $readmemh({path, "frow.hex"}, frow_mem);
            end
        end
        if (gather_part) begin
            $readmemh({path, "counts.hex"}, gat_counts);
            $readmemh({path, "regs.hex"}, gat_regs);
            n_views   = gat_counts[6];
            n_band    = gat_counts[3];
            n_vox     = gat_counts[4];
            full_enum = gat_counts[7];
            roi_enum  = gat_counts[9];
            if (n_band != n_views * 256 * 512 || n_band > BAND_MAX || n_vox > VOX_MAX
                    || n_views > VIEW_MAX || gat_counts[10] != gat_counts[4] || gat_counts[0] > REGS_MAX) begin
                mismatch($sformatf("case %s: counts do not fit (views %0d band %0d vox %0d)",
                                   name, n_views, n_band, n_vox));
                finish_bench();
            end
            if (n_band > 0) begin
                if (!file_exists({path, "band.hex"})) begin
                    mismatch($sformatf("vector file %sband.hex is missing", path));
                    finish_bench();
                end
                $readmemh({path, "band.hex"}, band_mem);
            end
            if (n_vox > 0)
                $readmemh({path, "vox.hex"}, vox_mem);
        end
        count = rows_part ? row_counts[0] : gat_counts[0];
        $display("BENCH case %s: %0d registers, %0d rows, %0d views, %0d voxels", name, count,
                 rows_part ? n_rows : 0, gather_part ? n_views : 0, gather_part ? n_vox : 0);
    endtask

    // PROGRAM AND GROUPS
    // Phase 0 of the row case gives everything but the gather set, phase 0 of the gather
    // case gives the gather set, and the CTRL write that sets RUN goes last.
    task automatic build_program();
        logic [51:0] entry;
        logic [47:0] run_write;
        bit          have_run;
        int          group;
        n_prog = 0;
        have_run = 0;
        run_write = {A_CTRL, 32'h1};
        if (row_case != "")
            for (int i = 0; i < int'(row_counts[0]); i++) begin
                entry = row_regs[i];
                if (entry[51:48] != 0)
                    continue;
                if (entry[47:32] == A_CTRL) begin
                    run_write = entry[47:0];
                    have_run = 1;
                end else if (!is_gather_reg(entry[47:32])) begin
                    prog[n_prog++] = entry[47:0];
                    if (entry[47:32] == A_ROW_COMMIT && entry[0])
                        prog_row_commit = 1;
                end
            end
        if (gather_case != "")
            for (int i = 0; i < int'(gat_counts[0]); i++) begin
                entry = gat_regs[i];
                if (entry[51:48] != 0)
                    continue;
                if (entry[47:32] == A_CTRL && !have_run) begin
                    run_write = entry[47:0];
                end else if (is_gather_reg(entry[47:32])) begin
                    prog[n_prog++] = entry[47:0];
                    if (entry[47:32] == A_GATHER_COMMIT && entry[0])
                        prog_gather_commit = 1;
                end
            end
        prog[n_prog++] = run_write;

        // row groups
        n_row_groups = 0;
        if (row_case != "") begin
            group = 0;
            row_group_len[0] = 0;
            for (int i = 0; i < int'(row_counts[0]); i++) begin
                entry = row_regs[i];
                if (entry[51:48] != 1)
                    continue;
                row_group[group][row_group_len[group]++] = entry[47:0];
                if (entry[47:32] == A_ROW_COMMIT) begin
                    group++;
                    row_group_len[group] = 0;
                end
            end
            n_row_groups = group;
        end

        // gather groups
        n_gat_groups = 0;
        if (gather_case != "") begin
            group = 0;
            gat_group_len[0] = 0;
            for (int i = 0; i < int'(gat_counts[0]); i++) begin
                entry = gat_regs[i];
                if (entry[51:48] != 2)
                    continue;
                gat_group[group][gat_group_len[group]++] = entry[47:0];
                if (entry[47:32] == A_GATHER_COMMIT) begin
                    group++;
                    gat_group_len[group] = 0;
                end
            end
            n_gat_groups = group;
            if (n_views > 0 && n_gat_groups != n_views - 1)
                note($sformatf("gather case has %0d views but %0d later gather sets", n_views, n_gat_groups));
        end
        $display("BENCH program: %0d writes, %0d row sets, %0d gather sets", n_prog, n_row_groups, n_gat_groups);
    endtask

    // PLANES
    function automatic longint rdiv(longint n, longint d);
        longint q;
        if (n >= 0)
            q = (2 * n + d) / (2 * d);
        else
            q = -((2 * (-n) + d) / (2 * d));
        return q;
    endfunction

    function automatic bit fits32(longint n);
        return n <= 64'sd2147483647 && n >= -64'sd2147483648;
    endfunction

    function automatic longint sext(logic [31:0] data, int bits);
        longint value;
        value = longint'(data) & ((64'sd1 <<< bits) - 1);
        if (value >= (64'sd1 <<< (bits - 1)))
            value = value - (64'sd1 <<< bits);
        return value;
    endfunction

    task automatic build_geometry();
        logic [31:0] shadow [0:13];
        logic [47:0] write;
        longint      p2 [0:3];
        longint      p3 [0:3];
        longint      q  [0:3];
        for (int j = 0; j < 14; j++)
            shadow[j] = (j == 13) ? 32'h00FF_FFFF : 32'h0;
        for (int i = 0; i < n_prog; i++) begin
            write = prog[i];
            if (write[47:32] >= A_P11 && write[47:32] <= A_VOL_HI)
                shadow[write[47:32] - A_P11] = write[31:0];
        end
        for (int v = 0; v < n_views && v < VIEW_MAX; v++) begin
            if (v > 0 && v - 1 < n_gat_groups)
                for (int i = 0; i < gat_group_len[v - 1]; i++) begin
                    write = gat_group[v - 1][i];
                    if (write[47:32] >= A_P11 && write[47:32] <= A_VOL_HI)
                        shadow[write[47:32] - A_P11] = write[31:0];
                end
            for (int j = 0; j < 14; j++)
                view_set[v][j] = shadow[j];
            for (int j = 0; j < 4; j++) begin
                p2[j] = sext(shadow[4 + j], j == 3 ? 28 : 20);
                p3[j] = sext(shadow[8 + j], j == 3 ? 28 : 20);
            end
            for (int d = 0; d < 3; d++) begin
                win_lo[v][d] = (shadow[12] >> (8 * d)) & 8'hFF;
                win_hi[v][d] = (shadow[13] >> (8 * d)) & 8'hFF;
            end
            for (int k = 0; k < 256; k++) begin
                for (int j = 0; j < 4; j++)
                    q[j] = p2[j] - k * p3[j];
                plane_ok[v][k] = q[2] > 0 && q[2] < (64'sd1 <<< 23);
                if (plane_ok[v][k]) begin
                    plane_a[v][k] = rdiv(-q[0] * 65536, q[2]);
                    plane_b[v][k] = rdiv(-q[1] * 65536, q[2]);
                    plane_c[v][k] = rdiv(-q[3] * 65536, q[2]);
                    plane_ok[v][k] = fits32(plane_a[v][k]) && fits32(plane_b[v][k]) && fits32(plane_c[v][k]);
                end
                if (!plane_ok[v][k]) begin
                    plane_a[v][k] = 0;
                    plane_b[v][k] = 0;
                    plane_c[v][k] = 0;
                    expect_geometry = 1;
                end
            end
        end
    endtask

    function automatic longint plane_z(int v, int k, int x, int y);
        longint z;
        longint zc;
        z = plane_c[v][k] + plane_a[v][k] * x + plane_b[v][k] * y;
        zc = -((-z) >>> 16);
        if (zc < win_lo[v][2])
            zc = win_lo[v][2];
        if (zc > win_hi[v][2] + 1)
            zc = win_hi[v][2] + 1;
        return zc;
    endfunction

    function automatic bit in_pass(int v, int r, logic [23:0] address);
        int x, y, z;
        x = address[7:0];
        y = address[15:8];
        z = address[23:16];
        if (!plane_ok[v][r] || !plane_ok[v][r + 1])
            return 0;
        if (x < win_lo[v][0] || x > win_hi[v][0] || y < win_lo[v][1] || y > win_hi[v][1])
            return 0;
        return plane_z(v, r, x, y) <= z && z < plane_z(v, r + 1, x, y);
    endfunction

    // The expected requests are split into views and passes by walking them in order,
    // each request taking the first pass at or after the previous one that holds it.
    task automatic build_pass_map();
        int  v, r, found;
        bit  ok;
        ok = n_views > 0;
        v = 0;
        r = 0;
        view_start[0] = 0;
        for (int i = 0; i < VIEW_MAX; i++)
            for (int p = 0; p < 255; p++)
                pass_end[i][p] = 0;
        for (int i = 0; i < n_vox && ok; i++) begin
            found = -1;
            for (int p = r; p < 255 && found < 0; p++)
                if (in_pass(v, p, vox_mem[i][87:64]))
                    found = p;
            if (found < 0 && v + 1 < n_views) begin
                v++;
                view_start[v] = i;
                for (int p = 0; p < 255 && found < 0; p++)
                    if (in_pass(v, p, vox_mem[i][87:64]))
                        found = p;
            end
            if (found < 0) begin
                note($sformatf("request %0d (address %06h) fits no pass of view %0d, pass checks are off",
                               i, vox_mem[i][87:64], v));
                ok = 0;
            end else begin
                r = found;
                pass_end[v][r] = i + 1;
            end
        end
        if (ok && v != n_views - 1) begin
            note($sformatf("requests split into %0d views instead of %0d, pass checks are off", v + 1, n_views));
            ok = 0;
        end
        if (ok) begin
            for (int i = v + 1; i <= VIEW_MAX; i++)
                view_start[i] = n_vox;
            for (int i = 0; i < n_views; i++) begin
                if (pass_end[i][0] == 0)
                    pass_end[i][0] = view_start[i];
                for (int p = 1; p < 255; p++)
                    if (pass_end[i][p] < pass_end[i][p - 1])
                        pass_end[i][p] = pass_end[i][p - 1];
            end
            for (int i = 0; i < n_views; i++)
                $display("BENCH view %0d: requests %0d to %0d", i, view_start[i], view_start[i + 1] - 1);
        end
        passes_known = ok;
    endtask

    // Takes a later view of another case (its band rows, its requests and its whole
    // gather set) for appending to the gather case, so that a view of many voxels in its
    // last passes is followed by a view with another matrix.
    task automatic borrow_view(string name, int view);
        string saved_rows, saved;
        saved_rows = row_case;
        saved = gather_case;
        row_case = "";
        gather_case = name;
        load_case(name, 0, 1);
        build_program();
        build_geometry();
        build_pass_map();
        if (!passes_known || view >= n_views || view_start[view + 1] - view_start[view] > 65536) begin
            mismatch($sformatf("view %0d of case %s cannot be borrowed", view, name));
            finish_bench();
        end
        for (int i = 0; i < 256 * 512; i++)
            band_extra[i] = band_mem[view * 256 * 512 + i];
        n_vox_extra = view_start[view + 1] - view_start[view];
        for (int i = 0; i < n_vox_extra; i++)
            vox_extra[i] = vox_mem[view_start[view] + i];
        for (int j = 0; j < 14; j++)
            set_extra[j] = view_set[view][j];
        gather_case = saved;
        row_case = saved_rows;
        expect_geometry = 0;
        passes_known = 0;
        prog_row_commit = 0;
        prog_gather_commit = 0;
    endtask

    task automatic append_view();
        if (n_views + 1 > VIEW_MAX || n_band + 256 * 512 > BAND_MAX || n_vox + n_vox_extra > VOX_MAX
                || n_gat_groups != n_views - 1) begin
            mismatch("the borrowed view does not fit");
            finish_bench();
        end
        for (int i = 0; i < 256 * 512; i++)
            band_mem[n_band + i] = band_extra[i];
        for (int i = 0; i < n_vox_extra; i++)
            vox_mem[n_vox + i] = vox_extra[i];
        gat_group_len[n_gat_groups] = 15;
        for (int j = 0; j < 14; j++)
            gat_group[n_gat_groups][j] = {A_P11 + 16'(j), set_extra[j]};
        gat_group[n_gat_groups][14] = {A_GATHER_COMMIT, 32'h1};
        n_gat_groups++;
        n_band += 256 * 512;
        n_vox += n_vox_extra;
        n_views++;
        $display("BENCH view %0d appended: %0d requests", n_views - 1, n_vox_extra);
    endtask

    // Narrows the x range of the first gather view. The enumeration order and every voxel's
    // result do not depend on the x range, so the expected requests are those of the case
    // whose column lies in the new range.
    task automatic narrow_window(int columns);
        logic [47:0] write;
        int          kept, x_lo, x_hi;
        x_lo = 0;
        x_hi = 255;
        for (int i = 0; i < n_prog; i++) begin
            if (prog[i][47:32] == A_VOL_LO)
                x_lo = prog[i][7:0];
            if (prog[i][47:32] == A_VOL_HI)
                x_hi = prog[i][7:0];
        end
        if (x_hi > x_lo + columns - 1)
            x_hi = x_lo + columns - 1;
        for (int i = 0; i < n_prog; i++) begin
            write = prog[i];
            if (write[47:32] == A_VOL_LO)
                prog[i][7:0] = x_lo;
            if (write[47:32] == A_VOL_HI)
                prog[i][7:0] = x_hi;
        end
        kept = 0;
        for (int i = 0; i < n_vox; i++)
            if (vox_mem[i][71:64] >= x_lo && vox_mem[i][71:64] <= x_hi)
                vox_mem[kept++] = vox_mem[i];
        $display("BENCH window x %0d to %0d: %0d of %0d requests", x_lo, x_hi, kept, n_vox);
        n_vox = kept;
    endtask

    // FRAMING EXPECTATIONS
    task automatic check_framing();
        for (int i = 0; i < n_det; i++)
            if (det_mem[i][16] != (i % 384 == 383))
                expect_det_frame = 1;
        for (int i = 0; i < n_band; i++)
            if (band_mem[i][16] != (i % 512 == 511) || band_mem[i][17] != (i % 131072 == 0))
                expect_band_frame = 1;
        if (expect_det_frame)
            note("det vectors carry a framing error");
        if (expect_band_frame)
            note("band vectors carry a framing error");
    endtask
