// RTL CHECKS
// The bench stays at the ports because it also runs on netlists, and sign-off refuses a bench that reaches inside
// the design, so these checks are bound in by make check-rtl on every run of the bench on the RTL. A broken fact ends
// the run with $fatal.

module check_reset_seen (
    input wire clk,
    input wire rst_n,
    output bit seen
);
    initial seen = 0;
    always @(negedge rst_n) seen = 1;
    always @(posedge clk) if (!rst_n) seen = 1;
endmodule

// ramp_filter: issue_last_group is used only while issue_valid is high, and the group
// start that raises issue_valid loads it.
module check_filter_last_group (
    input wire clk,
    input wire rst_n,
    input wire group_start,
    input wire last_start,
    input wire issue_valid,
    input wire issue_last_group
);
    bit loaded = 0;
    bit expected = 0;
    initial $display("BENCH RTL check in %m: issue_last_group loaded before use");
    always @(posedge clk) begin
        if (!rst_n) begin
            loaded = 0;
        end else begin
            if (issue_valid && (!loaded || issue_last_group !== expected))
                $fatal(1, "issue_last_group is %b while a group issues, loaded %0d with %b", issue_last_group, loaded, expected);
            if (group_start) begin
                loaded = 1;
                expected = last_start;
            end
        end
    end
endmodule

// intake_fit: S1 of 16 samples of at most 65535 with weights 0 to 15 stays below 2^23,
// in the running sum and in the left capture.
module check_fit_s1 (
    input wire        clk,
    input wire        rst_n,
    input wire [31:0] s1,
    input wire [31:0] left_s1
);
    wire seen;
    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));
    initial $display("BENCH RTL check in %m: S1 below 2^23");
    always @(posedge clk)
        if (rst_n && seen && (s1[31:23] != 9'd0 || left_s1[31:23] != 9'd0))
            $fatal(1, "S1 is %08h and the left capture %08h, above 2^23", s1, left_s1);
endmodule

// intake_sweep: while the sweep is idle the MAC and the math sequence are idle too, so
// its data clock would load nothing there that the row start does not load again.
module check_sweep_idle (
    input wire clk,
    input wire rst_n,
    input wire sweep_idle,
    input wire mac_idle,
    input wire math_idle
);
    wire seen;
    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));
    initial $display("BENCH RTL check in %m: MAC and math sequence idle with the sweep");
    always @(posedge clk)
        if (rst_n && seen && sweep_idle && !(mac_idle && math_idle))
            $fatal(1, "sweep idle with the MAC idle %b and the math sequence idle %b", mac_idle, math_idle);
endmodule

// gather_fifo: no push while the reset is low, and every reset spans a clock edge, so
// spare_valid is clear when it ends. The head register never takes an entry in a cycle
// in which that entry is written, and every retired contribution is the one that went
// out with its request.
module check_fifo (
    input wire        clk,
    input wire        rst_n,
    input wire        push,
    input wire        main_valid,
    input wire [19:0] main_cont,
    input wire        vox_req_ready,
    input wire [5:0]  write_ptr,
    input wire [5:0]  read_ptr_next,
    input wire [19:0] head_next,
    input wire        retire,
    input wire [19:0] head_cont
);
    wire        seen;
    int         edges_in_reset = 0;
    logic [19:0] sent [$];
    logic [19:0] oldest;

    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));
    initial $display("BENCH RTL check in %m: no push in reset, head bypass, retired contributions");

    always @(posedge rst_n) begin
        if (seen && edges_in_reset == 0)
            $fatal(1, "gather reset ended without a clock edge");
        edges_in_reset = 0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            edges_in_reset++;
            if (push)
                $fatal(1, "push while the gather is in reset");
            sent.delete();
        end else if (seen) begin
            if (main_valid && write_ptr == read_ptr_next && head_next !== main_cont)
                $fatal(1, "head takes entry %0d while it is written", write_ptr);
            if (retire) begin
                if (sent.size() == 0) begin
                    $fatal(1, "retire with no contribution outstanding");
                end else begin
                    oldest = sent.pop_front();
                    if (head_cont !== oldest)
                        $fatal(1, "retired contribution %05h, sent %05h", head_cont, oldest);
                end
            end
            if (main_valid && vox_req_ready)
                sent.push_back(main_cont);
        end
    end
endmodule

// gather_enum_plane: a computation that ends with a valid plane has written the four
// line thresholds in the order tll, tlr, thl, thr.
module check_plane_thresholds (
    input wire       clk,
    input wire       rst_n,
    input wire       busy,
    input wire       plane_valid,
    input wire       thr_write,
    input wire [1:0] sel
);
    bit active = 0;
    int writes = 0;
    initial $display("BENCH RTL check in %m: thresholds written in order, thr last");
    always @(posedge clk) begin
        if (!rst_n) begin
            active = 0;
            writes = 0;
        end else if (busy) begin
            active = 1;
            if (thr_write) begin
                if (int'(sel) != writes)
                    $fatal(1, "threshold %0d written as write %0d of a plane", sel, writes);
                writes++;
            end
        end else begin
            if (active && plane_valid && writes != 4)
                $fatal(1, "plane computation ended after %0d threshold writes", writes);
            active = 0;
            writes = 0;
        end
    end
endmodule

// gather_enumerator: the plane record loads only from an idle engine that has finished
// a computation since the reset.
module check_plane_record (
    input wire clk,
    input wire rst_n,
    input wire record_load,
    input wire engine_busy
);
    bit was_busy = 0;
    bit finished = 0;
    initial $display("BENCH RTL check in %m: plane record loaded from a finished computation");
    always @(posedge clk) begin
        if (!rst_n) begin
            was_busy = 0;
            finished = 0;
        end else begin
            if (record_load && (engine_busy || !finished))
                $fatal(1, "plane record loaded with the engine busy %b, finished %b", engine_busy, finished);
            if (was_busy && !engine_busy)
                finished = 1;
            was_busy = engine_busy;
        end
    end
endmodule

// gather: U, V and W come from bases stepped per line and per column. Every base held
// by the column loop equals p_j1*x + p_j2*y + p_j4 of its column, and on_range,
// fraction, U and V at stages 0, 2 and 5 equal the direct formula of the voxel there.
module check_coordinates (
    input wire        clk,
    input wire        rst_n,
    input wire [19:0] p11,
    input wire [19:0] p12,
    input wire [19:0] p13,
    input wire [27:0] p14,
    input wire [19:0] p21,
    input wire [19:0] p22,
    input wire [19:0] p23,
    input wire [27:0] p24,
    input wire [19:0] p31,
    input wire [19:0] p32,
    input wire [19:0] p33,
    input wire [27:0] p34,
    input wire        a_valid,
    input wire [7:0]  a_x,
    input wire [7:0]  a_y,
    input wire [89:0] a_base,
    input wire        c_valid,
    input wire [7:0]  c_x,
    input wire [7:0]  c_y,
    input wire [89:0] c_base,
    input wire [13:0] load,
    input wire [13:0] valid,
    input wire [23:0] vox_coord,
    input wire        on_range_0,
    input wire [15:0] fraction_0,
    input wire [26:0] col_0,
    input wire [24:0] row_0,
    input wire        on_range_2,
    input wire [15:0] fraction_2,
    input wire [26:0] col_5,
    input wire [24:0] row_5
);
    logic [23:0] coord [0:5];
    longint      u, v, w;

    function automatic logic [26:0] saturated(longint value);
        return (value > 67108863) ? 27'h3ffffff : (value < -67108864) ? 27'h4000000 : value[26:0];
    endfunction

    function automatic logic [24:0] clamped(longint value);
        return (value > 33554431) ? 25'h1ffffff : (value < 0) ? 25'd0 : value[24:0];
    endfunction

    function automatic longint direct(logic [19:0] f1, logic [19:0] f2, logic [19:0] f3, logic [27:0] f4,
                                      logic [7:0] x, logic [7:0] y, logic [7:0] z);
        return longint'($signed(f1)) * longint'(x) + longint'($signed(f2)) * longint'(y)
             + longint'($signed(f3)) * longint'(z) + longint'($signed(f4));
    endfunction

    function automatic bit bases_differ(logic [89:0] base, logic [7:0] x, logic [7:0] y);
        return longint'($signed(base[29:0])) != direct(p11, p12, 20'd0, p14, x, y, 8'd0)
            || longint'($signed(base[59:30])) != direct(p21, p22, 20'd0, p24, x, y, 8'd0)
            || longint'($signed(base[89:60])) != direct(p31, p32, 20'd0, p34, x, y, 8'd0);
    endfunction

    initial $display("BENCH RTL check in %m: stepped coordinate bases and U, V, W equal the direct products");

    always @(posedge clk) begin
        for (int k = 5; k > 0; k--)
            if (load[k]) coord[k] <= coord[k-1];
        if (load[0]) coord[0] <= vox_coord;
    end

    always @(negedge clk) begin
        if (rst_n) begin
            if (a_valid && bases_differ(a_base, a_x, a_y))
                $fatal(1, "column loop stage a: bases %h of column x %0d y %0d", a_base, a_x, a_y);
            if (c_valid && bases_differ(c_base, c_x, c_y))
                $fatal(1, "column loop stage c: bases %h of column x %0d y %0d", c_base, c_x, c_y);
            if (valid[0]) begin
                u = direct(p11, p12, p13, p14, coord[0][7:0], coord[0][15:8], coord[0][23:16]);
                v = direct(p21, p22, p23, p24, coord[0][7:0], coord[0][15:8], coord[0][23:16]);
                w = direct(p31, p32, p33, p34, coord[0][7:0], coord[0][15:8], coord[0][23:16]);
                if (col_0 !== saturated(u) || row_0 !== clamped(v)
                    || on_range_0 !== (w >= 65536 && w < 131072) || fraction_0 !== w[15:0])
                    $fatal(1, "stage 0: col %h row %h on_range %b fraction %04h, voxel %h gives U %0d V %0d W %0d",
                           col_0, row_0, on_range_0, fraction_0, coord[0], u, v, w);
            end
            if (valid[2]) begin
                w = direct(p31, p32, p33, p34, coord[2][7:0], coord[2][15:8], coord[2][23:16]);
                if (on_range_2 !== (w >= 65536 && w < 131072) || fraction_2 !== w[15:0])
                    $fatal(1, "stage 2: on_range %b fraction %04h, W of voxel %h is %0d", on_range_2, fraction_2, coord[2], w);
            end
            if (valid[5]) begin
                u = direct(p11, p12, p13, p14, coord[5][7:0], coord[5][15:8], coord[5][23:16]);
                v = direct(p21, p22, p23, p24, coord[5][7:0], coord[5][15:8], coord[5][23:16]);
                if (col_5 !== saturated(u) || row_5 !== clamped(v))
                    $fatal(1, "stage 5: col %h row %h, voxel %h gives %h and %h", col_5, row_5, coord[5], saturated(u), clamped(v));
            end
        end
    end
endmodule

// gather_enum_base: its copy of the line generator's phase equals the original in every
// cycle.
module check_base_phase (
    input wire clk,
    input wire rst_n,
    input wire phase,
    input wire copy
);
    initial $display("BENCH RTL check in %m: phase copy of the line base units");
    always @(negedge clk)
        if (rst_n && copy !== phase)
            $fatal(1, "phase copy %b, line generator phase %b", copy, phase);
endmodule

bind ramp_filter check_filter_last_group u_check_last_group (
    .clk              (clk),
    .rst_n            (rst_n),
    .group_start      (group_start),
    .last_start       (last_start),
    .issue_valid      (issue_valid),
    .issue_last_group (issue_last_group)
);

bind intake_fit check_fit_s1 u_check_s1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .s1      (s1),
    .left_s1 (left_s1)
);

bind intake_sweep check_sweep_idle u_check_idle (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep_idle (phase == PH_IDLE),
    .mac_idle   (mac_state == M_IDLE),
    .math_idle  (math_state == T_IDLE)
);

bind gather_fifo check_fifo u_check_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .main_valid    (main_valid),
    .main_cont     (main_cont),
    .vox_req_ready (vox_req_ready),
    .write_ptr     (write_ptr),
    .read_ptr_next (read_ptr_next),
    .head_next     (head_next),
    .retire        (retire),
    .head_cont     (head_cont)
);

bind gather_enum_plane check_plane_thresholds u_check_thresholds (
    .clk         (clk),
    .rst_n       (rst_n),
    .busy        (busy),
    .plane_valid (plane_valid),
    .thr_write   (thr_write),
    .sel         (sel)
);

bind gather_enumerator check_plane_record u_check_record (
    .clk         (clk),
    .rst_n       (rst_n),
    .record_load (record_load),
    .engine_busy (engine_busy)
);

bind gather check_coordinates u_check_coordinates (
    .clk        (clk),
    .rst_n      (rst_n),
    .p11        (p11),
    .p12        (p12),
    .p13        (p13),
    .p14        (p14),
    .p21        (p21),
    .p22        (p22),
    .p23        (p23),
    .p24        (p24),
    .p31        (p31),
    .p32        (p32),
    .p33        (p33),
    .p34        (p34),
    .a_valid    (u_enum.u_column.a_v),
    .a_x        (u_enum.u_column.a_x),
    .a_y        (u_enum.u_column.a_y),
    .a_base     ({u_enum.u_column.a_base_w, u_enum.u_column.a_base_v, u_enum.u_column.a_base_u}),
    .c_valid    (u_enum.u_column.c_v),
    .c_x        (u_enum.u_column.c_x),
    .c_y        (u_enum.u_column.c_y),
    .c_base     ({u_enum.u_column.c_base_w, u_enum.u_column.c_base_v, u_enum.u_column.c_base_u}),
    .load       (u_pipe.load),
    .valid      (u_pipe.valid),
    .vox_coord  ({enum_z, enum_y, enum_x}),
    .on_range_0 (u_pipe.on_range_0),
    .fraction_0 (u_pipe.fraction_0),
    .col_0      (u_pipe.col_0),
    .row_0      (u_pipe.row_0),
    .on_range_2 (u_pipe.on_range_2),
    .fraction_2 (u_pipe.fraction_2),
    .col_5      (u_pipe.col_5),
    .row_5      (u_pipe.row_5)
);

bind gather_enum_line check_base_phase u_check_phase (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (phase),
    .copy  (u_base.phase)
);
