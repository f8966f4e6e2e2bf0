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
