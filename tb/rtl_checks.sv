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
// start that raises issue_valid loads it. From a reset to the next group start it reads
// its reset value.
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
    initial $display("BENCH RTL check in %m: issue_last_group loaded before use, clear after reset");
    always @(negedge rst_n) loaded = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded = 0;
        end else begin
            if (issue_valid && (!loaded || issue_last_group !== expected))
                $fatal(1, "issue_last_group is %b while a group issues, loaded %0d with %b", issue_last_group, loaded, expected);
            if (!loaded && issue_last_group !== 1'b0)
                $fatal(1, "issue_last_group is %b after a reset, before the first group start", issue_last_group);
            if (group_start) begin
                loaded = 1;
                expected = last_start;
            end
        end
    end
endmodule

// filter_lane: the product that a lane accumulates is the sample times the tap that it
// took three cycles earlier, with each stage of the product valid in the cycles
// between, so the accumulate enable runs with the split product. A zero tap's
// stages are not loaded (P1): the lane accumulates its flagged product as zero.
module check_lane_product (
    input wire        clk,
    input wire [15:0] sample,
    input wire [15:0] tap,
    input wire        partial_enable,
    input wire        pair_enable,
    input wire        product_enable,
    input wire        acc_enable,
    input wire [31:0] product
);
    bit        partial_loaded = 0;
    bit        pair_loaded = 0;
    bit        product_loaded = 0;
    bit [31:0] partial_expected;
    bit [31:0] pair_expected;
    bit [31:0] product_expected;
    initial $display("BENCH RTL check in %m: accumulated product from the operands three cycles earlier");
    always @(posedge clk) begin
        if (acc_enable && (!product_loaded || product !== product_expected))
            $fatal(1, "product %08h accumulated, expected %08h (loaded in the cycle before %b)", product,
                   product_expected, product_loaded);
        product_loaded = product_enable && pair_loaded;
        if (product_enable)
            product_expected = pair_expected;
        pair_loaded = pair_enable && partial_loaded;
        if (pair_enable)
            pair_expected = partial_expected;
        partial_loaded = partial_enable;
        if (partial_enable)
            partial_expected = 32'($signed({1'b0, sample}) * $signed(tap));
    end
endmodule

// filter_lane: the split accumulator holds in every cycle the value that it held
// before zero taps were skipped (P1): a shadow copy loads the accumulated product
// in every cycle of acc_enable, as the lane did, and the lane's low half, carry
// and high half must equal it whenever the shadow has loaded since the start.
module check_lane_accumulator (
    input wire        clk,
    input wire        acc_enable,
    input wire        acc_first,
    input wire [31:0] product_used,
    input wire [20:0] acc_low,
    input wire        acc_carry,
    input wire [19:0] acc_high
);
    bit        started = 0;
    bit [20:0] low;
    bit        carry;
    bit [19:0] high;
    bit [21:0] low_sum;
    bit [19:0] product_high;
    initial $display("BENCH RTL check in %m: accumulator as with every product loaded");
    always @(posedge clk) begin
        if (started && {acc_low, acc_carry, acc_high} !== {low, carry, high})
            $fatal(1, "accumulator %06h/%b/%05h, expected %06h/%b/%05h", acc_low, acc_carry, acc_high, low, carry, high);
        if (acc_enable) begin
            product_high = {{9{product_used[31]}}, product_used[31:21]};
            low_sum = {1'b0, low} + {1'b0, product_used[20:0]};
            started = started | acc_first;
            if (acc_first) begin
                low = product_used[20:0];
                carry = 0;
                high = product_high;
            end else begin
                high = high + product_high + {19'd0, carry};
                low = low_sum[20:0];
                carry = low_sum[21];
            end
        end
    end
endmodule

// ramp_filter: the kernel word that the tap registers take equals, in every cycle,
// the output register of a kernel SRAM from which every row read is made (P8):
// a shadow kernel takes the SRAM's writes, and the shadow output register follows
// each read made or left out. Words that were never written are not compared.
module check_kernel_word (
    input wire        clk,
    input wire        kern_men,
    input wire        kern_wen,
    input wire        kern_ren,
    input wire [8:0]  kern_addr,
    input wire [15:0] kern_din,
    input wire        read_skip,
    input wire [15:0] kernel_word
);
    logic [15:0] kernel [512];
    logic [15:0] word_out = 'x;
    logic [15:0] output_reg = 'x;
    initial $display("BENCH RTL check in %m: kernel word as with every row read made");
    always @(posedge clk) begin
        if (!$isunknown(output_reg) && kernel_word !== output_reg)
            $fatal(1, "kernel word %04h, expected %04h", kernel_word, output_reg);
        output_reg = word_out;
        if ((kern_men && kern_ren) || read_skip)
            word_out = kernel[kern_addr];
        if (kern_men && kern_wen)
            kernel[kern_addr] = kern_din;
    end
endmodule

// ramp_filter: a row read that is left out (P8) meets only zero taps: four cycles
// after it, when its sample would be the lanes' factor, every lane's tap is zero.
module check_row_skip #(
    parameter LANES = 4
) (
    input wire                clk,
    input wire                issue_valid,
    input wire                filt_a_ren,
    input wire                factor_row,
    input wire [16*LANES-1:0] taps
);
    bit [4:1] skipped = 0;
    initial $display("BENCH RTL check in %m: row reads left out meet only zero taps");
    always @(posedge clk) begin
        if (skipped[4] && factor_row && taps != 0)
            $fatal(1, "sample of a row read left out meets taps %h", taps);
        skipped = {skipped[3:1], issue_valid && !filt_a_ren};
    end
endmodule

// ramp_filter: a row's kernel read is left out (P8) only for a word that the SRAM took
// as zero since the last rst_n, so the kernel that the SRAM keeps through a reset is
// read in full until it is written again. The words are followed at the SRAM's write
// port, so a write that a reset cuts off after the map has taken it counts as not made.
// The other way round, a row's read of such a word is always left out but at a group's
// first slot, so that no part of the map goes unused, and a read left out keeps the
// SRAM's enable low.
module check_zero_map (
    input wire        clk,
    input wire        rst_n,
    input wire        kern_men,
    input wire        kern_wen,
    input wire        kern_ren,
    input wire        read_row,
    input wire        read_first,
    input wire [8:0]  kern_addr,
    input wire [15:0] kern_din,
    input wire        read_skip
);
    bit [511:0] written_zero = 0;
    initial $display("BENCH RTL check in %m: reads left out only of words written as zero since rst_n");
    always @(negedge rst_n) written_zero = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            written_zero = 0;
        end else begin
            if (read_skip && !written_zero[kern_addr])
                $fatal(1, "kernel read of word %0d left out, which was not written as zero since rst_n", kern_addr);
            if (kern_men && kern_ren && read_row && !read_first && written_zero[kern_addr])
                $fatal(1, "kernel read of word %0d made, which was written as zero since rst_n", kern_addr);
            if (read_skip && kern_men)
                $fatal(1, "kernel read of word %0d left out with the SRAM enabled", kern_addr);
            if (kern_men && kern_wen)
                written_zero[kern_addr] = (kern_din == 16'd0);
        end
    end
endmodule

// gudgeon: while the register file takes the filter as stopped for kernel and CONFIG
// writes, no row buffer is filtering and the lanes hold no operand, factor, partial
// product, product, sum or held result.
module check_filter_stop (
    input wire clk,
    input wire rst_n,
    input wire stopped,
    input wire filtering,
    input wire lanes_active
);
    wire seen;
    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));
    initial $display("BENCH RTL check in %m: no buffer filtering and idle lanes while stopped");
    always @(posedge clk)
        if (rst_n && seen && stopped && (filtering || lanes_active))
            $fatal(1, "filter stopped with a buffer filtering %b and the lanes active %b", filtering, lanes_active);
endmodule

// filter_output: the sign that comes from the lanes with a held sum is the sign of that
// sum, whose high half takes the pending carry.
module check_output_sign (
    input wire        clk,
    input wire        rst_n,
    input wire        in_valid,
    input wire [41:0] in_sum,
    input wire        in_negative
);
    wire        seen;
    wire [20:0] high = {in_sum[41], in_sum[41:22]} + {20'd0, in_sum[0]};
    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));
    initial $display("BENCH RTL check in %m: sign of each held sum");
    always @(posedge clk)
        if (rst_n && seen && in_valid && in_negative !== high[20])
            $fatal(1, "held sum %011h comes with the sign %b", in_sum, in_negative);
endmodule

// filter_output: each result written into the output FIFO is sat16(rnd(acc, GAIN)) of
// the held sum that entered the rounding stages, with its saturation flag.
module check_output_rounding (
    input wire        clk,
    input wire        rst_n,
    input wire [4:0]  gain_shift,
    input wire        in_valid,
    input wire [41:0] in_sum,
    input wire        written,
    input wire [18:0] result
);
    logic [16:0] expected [$];
    wire         seen;
    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));
    initial $display("BENCH RTL check in %m: each result is the rounded and saturated held sum");

    function automatic logic [16:0] rounded(logic [41:0] sum, int gain);
        longint value;
        value = (longint'($signed(sum[41:22])) + longint'(sum[0])) * 64'sd2097152 + longint'(sum[21:1]);
        if (gain > 0)
            value = (value + (64'sd1 <<< (gain - 1)) - (value < 0 ? 64'sd1 : 64'sd0)) >>> gain;
        if (value > 32767)
            return {1'b1, 16'h7FFF};
        if (value < -32768)
            return {1'b1, 16'h8000};
        return {1'b0, value[15:0]};
    endfunction

    always @(negedge rst_n) expected.delete();

    always @(posedge clk) begin
        if (!rst_n || !seen) begin
            expected.delete();
        end else begin
            if (written) begin
                if (expected.size() == 0)
                    $fatal(1, "result %05h written with no held sum in the rounding stages", result);
                else if ({result[18], result[15:0]} !== expected[0])
                    $fatal(1, "result %05h written, expected %05h", {result[18], result[15:0]}, expected[0]);
                else
                    void'(expected.pop_front());
            end
            if (in_valid)
                expected.push_back(rounded(in_sum, gain_shift));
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

// gather_fifo: no push while the reset is low, and in func mode every reset spans a clock
// edge, so spare_valid is clear when it ends. In test mode the pin drives the reset and
// a pulse between two edges must clear it. The head register never takes an entry in a
// cycle in which that entry is written, and every retired contribution is the one that
// went out with its request.
module check_fifo (
    input wire        clk,
    input wire        rst_n,
    input wire        test_mode,
    input wire        spare_valid,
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
        if (seen && edges_in_reset == 0 && !test_mode)
            $fatal(1, "gather reset ended without a clock edge");
        if (seen && spare_valid !== 1'b0)
            $fatal(1, "spare_valid is %b at the end of a gather reset", spare_valid);
        edges_in_reset = 0;
    end

    always @(negedge rst_n) sent.delete();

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
    always @(negedge rst_n) begin
        active = 0;
        writes = 0;
    end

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
    always @(negedge rst_n) begin
        was_busy = 0;
        finished = 0;
    end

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

// Rounding shift of the specification, to nearest with ties away from zero.
function automatic longint check_rnd(longint value, int shift);
    longint magnitude;
    magnitude = ((value < 0 ? -value : value) + (longint'(1) << (shift - 1))) >>> shift;
    return value < 0 ? -magnitude : magnitude;
endfunction

// gather_recip: the stepped reciprocal equals min(rnd(r0*e, 16), 65536) with
// e = rnd(2^33 - W*r0, 16), taken from the fraction that stage 3 holds, and its
// copy equals it.
module check_recip (
    input wire        clk,
    input wire        step_clk,
    input wire        result_clk,
    input wire [15:0] seed_fraction,
    input wire [14:0] recip,
    input wire [14:0] recip_copy
);
    longint expected_4 = -1;
    longint expected_5 = -1;

    function automatic longint direct_recip(logic [15:0] fraction);
        longint w, index, r0, e, r;
        w = 65536 + longint'(fraction);
        index = longint'(fraction) >> 9;
        r0 = ((longint'(1) << 25) + 257 + 2 * index) / (514 + 4 * index);
        e = check_rnd((longint'(1) << 33) - w * r0, 16);
        r = check_rnd(r0 * e, 16);
        return r > 65536 ? 65536 : r;
    endfunction

    initial $display("BENCH RTL check in %m: stepped reciprocal against the direct formula");
    always @(posedge step_clk) expected_4 <= $isunknown(seed_fraction) ? -1 : direct_recip(seed_fraction);
    always @(posedge result_clk) expected_5 <= expected_4;
    always @(posedge clk)
        if (expected_5 >= 0 && (longint'({1'b1, recip}) != expected_5 || recip_copy !== recip))
            $fatal(1, "reciprocal %0d and its copy %0d, direct formula %0d", {1'b1, recip}, {1'b1, recip_copy},
                   expected_5);
endmodule

// gather_pipe: column, fu, fv and on_detector at stage 7 equal rnd(U*rW, 24),
// clamp(rnd(V*rW, 24) - 256*r, 0, 255) and the range test, at full width, from
// the U, V, rW, pass and range that entered stage 6.
module check_coordinates (
    input wire        clk,
    input wire        product_clk,
    input wire        sum_clk,
    input wire        valid,
    input wire [26:0] col,
    input wire [24:0] row,
    input wire [14:0] recip,
    input wire [7:0]  pass,
    input wire        on_range,
    input wire [8:0]  column_7,
    input wire [7:0]  frac_u_7,
    input wire [7:0]  frac_v_7,
    input wire        on_detector_7
);
    longint u, v, t;
    logic   known_6 = 0;
    logic   known_7 = 0;
    logic   on_detector_6;
    logic   on_detector;
    logic [16:0] u_low_6;
    logic [16:0] u_low;
    logic [7:0]  frac_v_6;
    logic [7:0]  frac_v;

    initial $display("BENCH RTL check in %m: u, fv and on_detector against the direct formulas");
    always @(posedge product_clk) begin
        known_6 <= !$isunknown({col, row, recip, pass, on_range});
        u = check_rnd(longint'($signed(col)) * longint'({1'b1, recip}), 24);
        v = check_rnd(longint'(row) * longint'({1'b1, recip}), 24);
        t = v - 256 * longint'(pass);
        on_detector_6 <= on_range && u >= 0 && u < (longint'(1) << 17);
        u_low_6 <= u[16:0];
        frac_v_6 <= t < 0 ? 8'd0 : t > 255 ? 8'd255 : t[7:0];
    end
    always @(posedge sum_clk) begin
        known_7 <= known_6;
        on_detector <= on_detector_6;
        u_low <= u_low_6;
        frac_v <= frac_v_6;
    end
    always @(posedge clk)
        if (valid && known_7) begin
            if (on_detector_7 !== on_detector || frac_v_7 !== frac_v)
                $fatal(1, "on_detector %b fv %0d, direct %b %0d", on_detector_7, frac_v_7, on_detector, frac_v);
            if (on_detector && {column_7, frac_u_7} !== u_low)
                $fatal(1, "u %0d, direct %0d", {column_7, frac_u_7}, u_low);
        end
endmodule

// gather_pipe: the weight at stage 9 equals rnd(rW*rW, 16) of the rW that entered it.
module check_weight (
    input wire        clk,
    input wire        weight_clk,
    input wire        valid,
    input wire [14:0] recip,
    input wire [15:0] weight
);
    longint expected = 0;
    logic   known = 0;
    longint rw;

    initial $display("BENCH RTL check in %m: weight against the direct formula");
    always @(posedge weight_clk) begin
        rw = longint'({1'b1, recip});
        known <= !$isunknown(recip);
        expected <= check_rnd(rw * rw, 16);
    end
    always @(posedge clk)
        if (valid && known && longint'(weight) != expected)
            $fatal(1, "weight %0d, direct formula %0d", weight, expected);
endmodule

// gather_interp: the contribution equals rnd(rnd(val, 8)*w2, 20) with val taken
// from the top and step values and w2 from the weight of stage 12.
module check_contribution (
    input wire               clk,
    input wire               value_clk,
    input wire               contribution_clk,
    input wire signed [23:0] top,
    input wire signed [24:0] step,
    input wire [7:0]         frac_v,
    input wire [15:0]        weight,
    input wire [19:0]        contribution
);
    longint expected_13 = 0;
    longint expected_14 = 0;
    logic   known_13 = 0;
    logic   known_14 = 0;
    longint value, cont;

    initial $display("BENCH RTL check in %m: contribution against the direct formula");
    always @(posedge value_clk) begin
        value = longint'(top) * 256 + longint'(step) * longint'(frac_v);
        cont = check_rnd(check_rnd(value, 8) * longint'(weight), 20);
        known_13 <= !$isunknown({top, step, frac_v, weight});
        expected_13 <= cont;
    end
    always @(posedge contribution_clk) begin
        known_14 <= known_13;
        expected_14 <= expected_13;
    end
    always @(posedge clk)
        if (known_14 && longint'($signed(contribution)) != expected_14)
            $fatal(1, "contribution %0d, direct formula %0d", $signed(contribution), expected_14);
endmodule

// gather: the band fill writes no SRAM that holds a row of a voxel from stage 0 up to
// the band capture stage, so that the retire covers the read and the capture.
module check_band_retire #(
    parameter CAUGHT = 11                // stages 0 to the capture stage
) (
    input wire                  clk,
    input wire                  rst_n,
    input wire [CAUGHT-1:0]     valid,
    input wire [8*CAUGHT-1:0]   pass,
    input wire [17:0]           pipe_base,
    input wire                  fill_active,
    input wire                  fill_we,
    input wire [1:0]            fill_sram
);
    logic [17:0] row;

    initial $display("BENCH RTL check in %m: no fill write to the rows of a voxel up to the capture stage");
    always @(posedge clk)
        if (rst_n && fill_active && fill_we)
            for (int k = 0; k < CAUGHT; k++) begin
                row = pipe_base + 18'(pass[8*k +: 8]);
                if (valid[k] && (fill_sram == row[1:0] || fill_sram == row[1:0] + 2'd1))
                    $fatal(1, "fill writes band SRAM %0d while the voxel of row %0d is at stage %0d", fill_sram, row, k);
            end
endmodule

// gather_enum_plane: every valid plane's coefficients, heights at the window's lower
// corners, line thresholds, crossings and slope equal the direct formulas at full width,
// and the q held at each start are exact.
module check_plane_values (
    input wire        clk,
    input wire        rst_n,
    input wire        init,
    input wire        start,
    input wire        busy,
    input wire [19:0] p21,
    input wire [19:0] p22,
    input wire [19:0] p23,
    input wire [27:0] p24,
    input wire [19:0] p31,
    input wire [19:0] p32,
    input wire [19:0] p33,
    input wire [27:0] p34,
    input wire [7:0]  x_lo,
    input wire [7:0]  x_hi,
    input wire [7:0]  y_lo,
    input wire [7:0]  z_lo,
    input wire [7:0]  z_hi,
    input wire [27:0] q1,
    input wire [27:0] q2,
    input wire [27:0] q3,
    input wire [35:0] q4,
    input wire        plane_valid,
    input wire [31:0] plane_a,
    input wire [31:0] plane_b,
    input wire [23:0] plane_s,
    input wire [40:0] plane_zl,
    input wire [40:0] right_zl,
    input wire [23:0] plane_ul,
    input wire [23:0] plane_uh,
    input wire [8:0]  plane_tll,
    input wire [8:0]  plane_tlr,
    input wire [8:0]  plane_thl,
    input wire [8:0]  plane_thr
);
    int     k = 0;
    int     current = 0;
    int     planes = 0;
    bit     was_busy = 0;
    longint q [4];

    initial $display("BENCH RTL check in %m: plane values equal the direct formulas");

    function automatic longint rdiv(longint n, longint d);
        longint m = n < 0 ? -n : n;
        longint r = (2 * m + d) / (2 * d);
        return n < 0 ? -r : r;
    endfunction

    function automatic bit fits32(longint n);
        return n <= 64'sd2147483647 && n >= -64'sd2147483648;
    endfunction

    function automatic longint threshold(longint n, longint b);
        longint m;
        longint d;
        if (b < 0 ? n >= 0 : n < 0) return 0;
        if (b == 0) return 256;
        m = b < 0 ? -n - 1 : n;
        d = b < 0 ? -b : b;
        if ((m >>> 8) >= d) return 256;
        return m / d + 1;
    endfunction

    function automatic longint crossing(longint n, longint a, bit high);
        longint m = n < 0 ? -n : n;
        longint d = a < 0 ? -a : a;
        longint u = ((m <<< 14) / d) & 64'hffffff;
        longint margin = (high ? a < 0 : a >= 0) ? -512 : 512;
        return ((n < 0) != (a < 0) ? margin - u : margin + u) & 64'hffffff;
    endfunction

    function automatic longint slope(longint a, longint b);
        longint m = b < 0 ? -b : b;
        longint d = a < 0 ? -a : a;
        longint u = ((m <<< 14) / d) & 64'hffffff;
        return ((b < 0) == (a < 0) ? -u : u) & 64'hffffff;
    endfunction

    task automatic compare(string name, longint got, longint want);
        if (got != want)
            $fatal(1, "plane %0d %s is %0d, the direct formula gives %0d", current, name, got, want);
    endtask

    always @(negedge rst_n) begin
        k = 0;
        was_busy = 0;
    end

    always @(posedge clk) begin
        longint a;
        longint b;
        longint c;
        longint zl;
        longint rzl;
        longint lo;
        longint hi;
        bit     valid;
        if (!rst_n) begin
            k = 0;
            was_busy = 0;
        end else begin
            if (init)
                k = 0;
            if (was_busy && !busy) begin
                valid = q[2] > 0 && q[2] < (longint'(1) <<< 23);
                if (valid) begin
                    a = rdiv(-q[0] * 65536, q[2]);
                    b = rdiv(-q[1] * 65536, q[2]);
                    c = rdiv(-q[3] * 65536, q[2]);
                    valid = fits32(a) && fits32(b) && fits32(c);
                end
                compare("validity", longint'(plane_valid), longint'(valid));
                if (valid) begin
                    planes++;
                    zl = c + a * longint'(x_lo) + b * longint'(y_lo) - 1;
                    rzl = c + a * longint'(x_hi) + b * longint'(y_lo) - 1;
                    lo = longint'(z_lo) * 65536 - 1;
                    hi = longint'(z_hi) * 65536 - 1;
                    compare("a", longint'($signed(plane_a)), a);
                    compare("b", longint'($signed(plane_b)), b);
                    compare("height at x_lo", longint'($signed(plane_zl)), zl);
                    compare("height at x_hi", longint'($signed(right_zl)), rzl);
                    compare("tll", longint'(plane_tll), threshold(lo - zl, b));
                    compare("tlr", longint'(plane_tlr), threshold(lo - rzl, b));
                    compare("thl", longint'(plane_thl), threshold(hi - zl, b));
                    compare("thr", longint'(plane_thr), threshold(hi - rzl, b));
                    compare("ul", longint'(plane_ul), a == 0 ? 0 : crossing(lo - zl, a, 0));
                    compare("uh", longint'(plane_uh), a == 0 ? 0 : crossing(hi - zl, a, 1));
                    compare("s", longint'(plane_s), a == 0 ? 0 : slope(a, b));
                end
            end
            if (start && !busy) begin
                current = k;
                q[0] = longint'($signed(p21)) - k * longint'($signed(p31));
                q[1] = longint'($signed(p22)) - k * longint'($signed(p32));
                q[2] = longint'($signed(p23)) - k * longint'($signed(p33));
                q[3] = longint'($signed(p24)) - k * longint'($signed(p34));
                compare("q1", longint'($signed(q1)), q[0]);
                compare("q2", longint'($signed(q2)), q[1]);
                compare("q3", longint'($signed(q3)), q[2]);
                compare("q4", longint'($signed(q4)), q[3]);
                k++;
            end
            was_busy = busy;
        end
    end
endmodule

// gather_enum_line: the two line start heights of every descriptor equal the line's
// heights at x_lo, loaded with the pass, stepped by b per line and by a per column.
module check_line_starts (
    input wire        clk,
    input wire        rst_n,
    input wire        load,
    input wire [41:0] load_zl0,
    input wire [41:0] load_zl1,
    input wire [31:0] a0,
    input wire [31:0] b0,
    input wire [31:0] a1,
    input wire [31:0] b1,
    input wire [7:0]  x_lo,
    input wire [7:0]  y_lo,
    input wire        desc_valid,
    input wire [7:0]  desc_xs,
    input wire [7:0]  desc_y,
    input wire [40:0] desc_z0,
    input wire [40:0] desc_z1
);
    bit     loaded = 0;
    longint zl0;
    longint zl1;

    initial $display("BENCH RTL check in %m: line start heights equal the direct formula");

    always @(negedge rst_n) loaded = 0;

    always @(posedge clk) begin
        longint lines;
        longint columns;
        longint want0;
        longint want1;
        if (!rst_n) begin
            loaded = 0;
        end else begin
            if (desc_valid) begin
                lines = longint'(desc_y) - longint'(y_lo);
                columns = longint'(desc_xs) - longint'(x_lo);
                want0 = zl0 + longint'($signed(b0)) * lines + longint'($signed(a0)) * columns;
                want1 = zl1 + longint'($signed(b1)) * lines + longint'($signed(a1)) * columns;
                if (!loaded || longint'($signed(desc_z0)) != want0 || longint'($signed(desc_z1)) != want1)
                    $fatal(1, "line y %0d from x %0d starts at %0d and %0d, the direct formula gives %0d and %0d",
                           desc_y, desc_xs, $signed(desc_z0), $signed(desc_z1), want0, want1);
            end
            if (load) begin
                loaded = 1;
                zl0 = longint'($signed(load_zl0));
                zl1 = longint'($signed(load_zl1));
            end
        end
    end
endmodule

// gather_enum_column: every stepped height equals the descriptor's start plus a times
// the columns stepped, and each z bound is the clamped ceiling of that height.
module check_column_heights (
    input wire        clk,
    input wire        rst_n,
    input wire        desc_take,
    input wire [7:0]  desc_xs,
    input wire [40:0] desc_z0,
    input wire [40:0] desc_z1,
    input wire        a_v,
    input wire [7:0]  a_x,
    input wire [31:0] a_a0,
    input wire [31:0] a_a1,
    input wire [40:0] a_z0,
    input wire [40:0] a_z1,
    input wire [7:0]  z_lo,
    input wire [7:0]  z_hi,
    input wire [8:0]  zs,
    input wire [8:0]  ze
);
    longint start0;
    longint start1;
    longint first;

    initial $display("BENCH RTL check in %m: stepped heights and z bounds");

    function automatic longint bound(longint height_m1, longint lo, longint hi);
        longint up = -((-(height_m1 + 1)) >>> 16);
        return up < lo ? lo : up > hi + 1 ? hi + 1 : up;
    endfunction

    always @(posedge clk) begin
        longint want0;
        longint want1;
        if (rst_n && a_v) begin
            want0 = start0 + longint'($signed(a_a0)) * (longint'(a_x) - first);
            want1 = start1 + longint'($signed(a_a1)) * (longint'(a_x) - first);
            if (longint'($signed(a_z0)) != want0 || longint'($signed(a_z1)) != want1)
                $fatal(1, "column x %0d holds heights %0d and %0d, the direct formula gives %0d and %0d",
                       a_x, $signed(a_z0), $signed(a_z1), want0, want1);
            if (longint'(zs) != bound(want0, z_lo, z_hi) || longint'(ze) != bound(want1, z_lo, z_hi))
                $fatal(1, "column x %0d has z bounds %0d and %0d, the direct formula gives %0d and %0d",
                       a_x, zs, ze, bound(want0, z_lo, z_hi), bound(want1, z_lo, z_hi));
        end
        if (desc_take) begin
            start0 = longint'($signed(desc_z0));
            start1 = longint'($signed(desc_z1));
            first = longint'(desc_xs);
        end
    end
endmodule

// gather: U, V and W come from bases stepped per line and per column. Every base held
// by the column loop equals p_j1*x + p_j2*y + p_j4 of its column, the sums U, V and W
// at stage 0 are exact, and on_range, fraction, U and V at stages 1, 2 and 5 equal the
// direct formula of the voxel there.
module check_stepped_coordinates (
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
    input wire [14:0] load,
    input wire [14:0] valid,
    input wire [23:0] vox_coord,
    input wire [92:0] sum_0,
    input wire        on_range_1,
    input wire [15:0] fraction_1,
    input wire [26:0] col_1,
    input wire [24:0] row_1,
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
                if (longint'($signed(sum_0[30:0])) != u || longint'($signed(sum_0[61:31])) != v
                    || longint'($signed(sum_0[92:62])) != w)
                    $fatal(1, "stage 0: sums %h, voxel %h gives U %0d V %0d W %0d", sum_0, coord[0], u, v, w);
            end
            if (valid[1]) begin
                u = direct(p11, p12, p13, p14, coord[1][7:0], coord[1][15:8], coord[1][23:16]);
                v = direct(p21, p22, p23, p24, coord[1][7:0], coord[1][15:8], coord[1][23:16]);
                w = direct(p31, p32, p33, p34, coord[1][7:0], coord[1][15:8], coord[1][23:16]);
                if (col_1 !== saturated(u) || row_1 !== clamped(v)
                    || on_range_1 !== (w >= 65536 && w < 131072) || fraction_1 !== w[15:0])
                    $fatal(1, "stage 1: col %h row %h on_range %b fraction %04h, voxel %h gives U %0d V %0d W %0d",
                           col_1, row_1, on_range_1, fraction_1, coord[1], u, v, w);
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

// gather_fifo: the FIFO and the skid buffer hold at most 51 contributions together, so
// the entry at write_ptr is never the head while the main skid entry is valid.
module check_fifo_occupancy (
    input wire       clk,
    input wire       rst_n,
    input wire [5:0] fifo_count,
    input wire       main_valid,
    input wire       spare_valid
);
    initial $display("BENCH RTL check in %m: FIFO count plus skid entries at most 51");
    always @(negedge clk)
        if (rst_n && fifo_count + main_valid + spare_valid > 51)
            $fatal(1, "FIFO count %0d with skid entries %b%b", fifo_count, main_valid, spare_valid);
endmodule

// gather_fifo: while a contribution is outstanding, the head register holds the entry at
// read_ptr, which the head keeps when no contribution is retired.
module check_fifo_head (
    input wire        clk,
    input wire        rst_n,
    input wire [5:0]  fifo_count,
    input wire [19:0] head_cont,
    input wire [19:0] head_entry
);
    initial $display("BENCH RTL check in %m: head register holds the entry at the read pointer");
    always @(negedge clk)
        if (rst_n && fifo_count != 6'd0 && head_cont !== head_entry)
            $fatal(1, "head register %05h, entry at the read pointer %05h", head_cont, head_entry);
endmodule

// gather_band_fill: band_ready is high only while a slot is free, so the slot that takes
// the band inputs while ready is high never holds a sample.
module check_band_slots (
    input wire       clk,
    input wire       rst_n,
    input wire       ready,
    input wire [1:0] count
);
    initial $display("BENCH RTL check in %m: band slot free while ready");
    always @(negedge clk)
        if (rst_n && ready && count == 2'd2)
            $fatal(1, "band_ready high with both slots full");
endmodule

// gather_enum_plane: each register on a gate of its own loads in exactly the cycles, and
// with exactly the value, of the engine's former datapath block on the engine clock.
// The expected value is formed at each clock edge from the engine's signals before the
// edge and compared at the next one.
module check_plane_loads (
    input wire        clk,
    input wire        rst_n,
    input wire        engine_on,
    input wire        init,
    input wire [4:0]  state,
    input wire [1:0]  sel,
    input wire [1:0]  mphase,
    input wire [40:0] alu_sum,
    input wire        a_zero,
    input wire        thr_write,
    input wire [8:0]  thr_value,
    input wire [19:0] p21,
    input wire [19:0] p22,
    input wire [19:0] p23,
    input wire [27:0] p24,
    input wire [7:0]  x_lo,
    input wire [7:0]  x_hi,
    input wire [7:0]  y_lo,
    input wire [27:0] q1,
    input wire [27:0] q2,
    input wire [27:0] q3,
    input wire [35:0] q4,
    input wire [40:0] acc,
    input wire [39:0] mcand,
    input wire [7:0]  mplier,
    input wire [2:0]  cnt,
    input wire [40:0] plane_zl,
    input wire [40:0] right_zl,
    input wire [31:0] den,
    input wire [31:0] plane_a,
    input wire [31:0] plane_b,
    input wire [23:0] plane_ul,
    input wire [23:0] plane_uh,
    input wire [23:0] plane_s,
    input wire [8:0]  plane_tll,
    input wire [8:0]  plane_tlr,
    input wire [8:0]  plane_thl,
    input wire [8:0]  plane_thr
);
    localparam S_CHECK = 5'd1, S_ABSQ = 5'd2, S_INCQ = 5'd5, S_SIGNQ = 5'd6, S_MACC = 5'd7, S_ABSB = 5'd8,
               S_NTHR = 5'd9, S_ABSA = 5'd12, S_NU = 5'd13, S_ABSN = 5'd14, S_FINU = 5'd17, S_SB = 5'd18,
               S_FINS = 5'd21, S_STEP = 5'd22;
    localparam WIDTH = 28 * 3 + 36 + 41 + 40 + 8 + 3 + 41 * 2 + 32 * 3 + 24 * 3 + 9 * 4;

    wire seen;
    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));

    logic [27:0] e_q1, e_q2, e_q3;
    logic [35:0] e_q4;
    logic [40:0] e_acc, e_zl, e_right;
    logic [39:0] e_mcand;
    logic [7:0]  e_mplier;
    logic [2:0]  e_cnt;
    logic [31:0] e_den, e_a, e_b;
    logic [23:0] e_ul, e_uh, e_s;
    logic [8:0]  e_tll, e_tlr, e_thl, e_thr;
    logic [WIDTH-1:0] expected;
    bit armed = 0;

    wire [WIDTH-1:0] actual = {q1, q2, q3, q4, acc, mcand, mplier, cnt, plane_zl, right_zl, den, plane_a, plane_b,
                               plane_ul, plane_uh, plane_s, plane_tll, plane_tlr, plane_thl, plane_thr};

    initial $display("BENCH RTL check in %m: gated plane registers load as the engine's datapath did");

    always @(posedge clk) begin
        if (armed && rst_n)
            for (int i = 0; i < WIDTH; i++)
                if (expected[i] !== 1'bx && actual[i] !== expected[i])
                    $fatal(1, "plane register bit %0d (of %0d, from the top of q1) is %b, the former datapath gives %b, state %0d sel %0d",
                           WIDTH - 1 - i, WIDTH, actual[i], expected[i], state, sel);

        {e_q1, e_q2, e_q3, e_q4, e_acc, e_mcand, e_mplier, e_cnt, e_zl, e_right, e_den, e_a, e_b,
         e_ul, e_uh, e_s, e_tll, e_tlr, e_thl, e_thr} = actual;
        if (engine_on) begin
            if (init) begin
                e_q1 = {{8{p21[19]}}, p21};
                e_q2 = {{8{p22[19]}}, p22};
                e_q3 = {{8{p23[19]}}, p23};
                e_q4 = {{8{p24[27]}}, p24};
            end
            case (state)
                S_CHECK: e_den = {4'd0, q3};
                S_ABSQ, S_INCQ, S_NTHR, S_NU, S_ABSN, S_SB: e_acc = alu_sum;
                S_SIGNQ: begin
                    if (sel == 2'd0) e_a = alu_sum[31:0];
                    if (sel == 2'd1) e_b = alu_sum[31:0];
                    if (sel == 2'd2) begin
                        e_acc = alu_sum;
                        e_mcand = {{8{plane_b[31]}}, plane_b};
                        e_mplier = y_lo;
                        e_cnt = 3'd7;
                    end
                end
                S_MACC: begin
                    e_acc = alu_sum;
                    e_mcand = {mcand[38:0], 1'b0};
                    e_mplier = {1'b0, mplier[7:1]};
                    e_cnt = cnt - 3'd1;
                    if (cnt == 3'd0) begin
                        e_cnt = 3'd7;
                        e_mcand = {{8{plane_a[31]}}, plane_a};
                        if (mphase == 2'd0) e_mplier = x_lo;
                        if (mphase == 2'd1) begin
                            e_zl = alu_sum;
                            e_mplier = x_hi - x_lo;
                        end
                        if (mphase == 2'd2) e_right = alu_sum;
                    end
                end
                S_ABSB: e_den = alu_sum[31:0];
                S_ABSA: begin
                    e_den = alu_sum[31:0];
                    if (a_zero) begin
                        e_ul = 24'd0;
                        e_uh = 24'd0;
                        e_s = 24'd0;
                    end
                end
                S_FINU: if (sel[0]) e_uh = alu_sum[23:0]; else e_ul = alu_sum[23:0];
                S_FINS: e_s = alu_sum[23:0];
                S_STEP: case (sel)
                    2'd0: e_q1 = alu_sum[27:0];
                    2'd1: e_q2 = alu_sum[27:0];
                    2'd2: e_q3 = alu_sum[27:0];
                    default: e_q4 = alu_sum[35:0];
                endcase
                default: ;
            endcase
            if (thr_write) case (sel)
                2'd0: e_tll = thr_value;
                2'd1: e_tlr = thr_value;
                2'd2: e_thl = thr_value;
                default: e_thr = thr_value;
            endcase
        end
        expected = {e_q1, e_q2, e_q3, e_q4, e_acc, e_mcand, e_mplier, e_cnt, e_zl, e_right, e_den, e_a, e_b,
                    e_ul, e_uh, e_s, e_tll, e_tlr, e_thl, e_thr};
        armed = rst_n && seen;
    end
endmodule

// intake_sweep: the registers on the sweep's data clock hold while the sweep is idle
// and no row starts, since a row start loads every value that the sweep reads.
module check_sweep_hold #(
    parameter WIDTH = 1
) (
    input wire             clk,
    input wire             rst_n,
    input wire             idle,
    input wire             start,
    input wire [WIDTH-1:0] state
);
    wire             seen;
    bit              armed = 0;
    logic [WIDTH-1:0] held;
    check_reset_seen u_seen (.clk(clk), .rst_n(rst_n), .seen(seen));
    initial $display("BENCH RTL check in %m: sweep registers hold while idle");
    always @(negedge rst_n) armed = 0;
    always @(posedge clk) begin
        if (armed && state !== held)
            $fatal(1, "sweep registers changed while the sweep was idle with no start");
        armed = rst_n && seen && idle && !start;
        held = state;
    end
endmodule

// gather_enum_base: while the units form the y part of a pass start, the line registers
// take a clock in the first cycle of a line only. In the second cycle they hold the base
// that the first loaded, because the bases move only with the line generator, in that
// second cycle.
module check_base_line (
    input wire        clk,
    input wire        rst_n,
    input wire        init,
    input wire        phase,
    input wire        line_enable,
    input wire [86:0] lines,
    input wire [86:0] bases
);
    initial $display("BENCH RTL check in %m: line registers clocked in the first cycle of a pass start only");
    always @(posedge clk) begin
        if (rst_n && init && phase) begin
            if (line_enable !== 1'b0)
                $fatal(1, "line registers clocked in the second cycle of a pass start");
            if (lines !== bases)
                $fatal(1, "line registers %022h differ from the bases %022h in the second cycle of a pass start", lines, bases);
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

bind filter_lane check_lane_product u_check_product (
    .clk            (clk),
    .sample         (sample),
    .tap            (tap),
    .partial_enable (partial_enable),
    .pair_enable    (pair_enable),
    .product_enable (product_enable),
    .acc_enable     (acc_enable),
    .product        (product_used)
);

bind ramp_filter check_kernel_word u_check_kernel_word (
    .clk         (clk),
    .kern_men    (kern_men),
    .kern_wen    (kern_wen),
    .kern_ren    (kern_ren),
    .kern_addr   (kern_addr),
    .kern_din    (kern_din),
    .read_skip   (read_skip),
    .kernel_word (kernel_word)
);

bind ramp_filter check_row_skip #(.LANES(LANES)) u_check_row_skip (
    .clk         (clk),
    .issue_valid (issue_valid),
    .filt_a_ren  (filt_a_ren),
    .factor_row  (factor_row),
    .taps        (taps)
);

bind ramp_filter check_zero_map u_check_zero_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .kern_men   (kern_men),
    .kern_wen   (kern_wen),
    .kern_ren   (kern_ren),
    .read_row   (read_row),
    .read_first (read_first),
    .kern_addr  (kern_addr),
    .kern_din   (kern_din),
    .read_skip  (read_skip)
);

bind filter_lane check_lane_accumulator u_check_accumulator (
    .clk          (clk),
    .acc_enable   (acc_enable),
    .acc_first    (acc_first),
    .product_used (product_used),
    .acc_low      (acc_low),
    .acc_carry    (acc_carry),
    .acc_high     (acc_high)
);

bind gudgeon check_filter_stop u_check_filter_stop (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stopped      (u_regs.stopped),
    .filtering    (u_intake.buffer_state[0] == 2'd3 || u_intake.buffer_state[1] == 2'd3),
    .lanes_active (u_filter.operand_row || u_filter.factor_row || u_filter.partial_row || u_filter.pair_row
                   || u_filter.product_row || u_filter.acc_full || u_filter.hold_count != 4'd0)
);

bind filter_output check_output_sign u_check_sign (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sum      (in_sum),
    .in_negative (in_negative)
);

bind filter_output check_output_rounding u_check_rounding (
    .clk        (clk),
    .rst_n      (rst_n),
    .gain_shift (gain_shift),
    .in_valid   (in_valid),
    .in_sum     (in_sum),
    .written    (biased_valid),
    .result     (result)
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

bind gudgeon check_fifo u_check_fifo (
    .clk           (clk),
    .rst_n         (u_gather.u_fifo.rst_n),
    .test_mode     (test_mode),
    .spare_valid   (u_gather.u_fifo.spare_valid),
    .push          (u_gather.u_fifo.push),
    .main_valid    (u_gather.u_fifo.main_valid),
    .main_cont     (u_gather.u_fifo.main_cont),
    .vox_req_ready (u_gather.u_fifo.vox_req_ready),
    .write_ptr     (u_gather.u_fifo.write_ptr),
    .read_ptr_next (u_gather.u_fifo.read_ptr_next),
    .head_next     (u_gather.u_fifo.head_next),
    .retire        (u_gather.u_fifo.retire),
    .head_cont     (u_gather.u_fifo.head_cont)
);

bind intake_sweep check_sweep_hold #(
    .WIDTH (1 + 16 + 17 + 16 + 17 + 42 + 26 + 33 + 1 + 7 + 13 + 7 + 10 + 10 + 10 + 32 + 9 + 1 + 2 + 9 + 16 + 1 + 1
            + 3 + 16 + 1 + 1)
) u_check_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .idle  (phase == PH_IDLE),
    .start (start),
    .state ({negative, edge_left, slope_left, edge_right, slope_right, slope_neg, k_factor, edge_slope, slope_ready,
             extension_distance, extension_square, extension_written, root_next, read_next, weight_next, radicand,
             radicand_tag, radicand_valid, math_state, math_tag, sample, sample_valid, sample_pending, read_pipe,
             weight, weight_valid, weight_zero})
);

bind gather_enum_base check_base_line u_check_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .init        (init),
    .phase       (phase),
    .line_enable (u_line_gate.enable),
    .lines       ({g_unit[2].line, g_unit[1].line, g_unit[0].line}),
    .bases       ({g_unit[2].base[28:0], g_unit[1].base[28:0], g_unit[0].base[28:0]})
);

bind gather_fifo check_fifo_occupancy u_check_occupancy (
    .clk         (clk),
    .rst_n       (rst_n),
    .fifo_count  (fifo_count),
    .main_valid  (main_valid),
    .spare_valid (spare_valid)
);

bind gather_fifo check_fifo_head u_check_head (
    .clk        (clk),
    .rst_n      (rst_n),
    .fifo_count (fifo_count),
    .head_cont  (head_cont),
    .head_entry (entries[20 * read_ptr +: 20])
);

bind gather_band_fill check_band_slots u_check_slots (
    .clk   (clk),
    .rst_n (rst_n),
    .ready (ready),
    .count (count)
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

bind gather_recip check_recip u_check_recip (
    .clk           (result_clk),
    .step_clk      (step_clk),
    .result_clk    (result_clk),
    .seed_fraction (seed_fraction),
    .recip         (recip),
    .recip_copy    (recip_copy)
);

bind gather_pipe check_coordinates u_check_coordinates (
    .clk           (clk),
    .product_clk   (stage_clk[6]),
    .sum_clk       (stage_clk[7]),
    .valid         (valid[7]),
    .col           (col_5),
    .row           (row_5),
    .recip         (recip_5),
    .pass          (pass[8*5 +: 8]),
    .on_range      (on_range_5),
    .column_7      (column_7),
    .frac_u_7      (frac_u_7),
    .frac_v_7      (frac_v_7),
    .on_detector_7 (on_detector_7)
);

bind gather_pipe check_weight u_check_weight (
    .clk        (clk),
    .weight_clk (stage_clk[9]),
    .valid      (valid[9]),
    .recip      (recip_8),
    .weight     (weight_9)
);

bind gather_interp check_contribution u_check_contribution (
    .clk              (stage_clk[3]),
    .value_clk        (stage_clk[2]),
    .contribution_clk (stage_clk[3]),
    .top              (top_12),
    .step             (step_12),
    .frac_v           (frac_v_12),
    .weight           (weight_12),
    .contribution     (contribution)
);

bind gather_enum_plane check_plane_values u_check_values (
    .clk         (clk),
    .rst_n       (rst_n),
    .init        (init),
    .start       (start),
    .busy        (busy),
    .p21         (p21),
    .p22         (p22),
    .p23         (p23),
    .p24         (p24),
    .p31         (p31),
    .p32         (p32),
    .p33         (p33),
    .p34         (p34),
    .x_lo        (x_lo),
    .x_hi        (x_hi),
    .y_lo        (y_lo),
    .z_lo        (z_lo),
    .z_hi        (z_hi),
    .q1          (q1),
    .q2          (q2),
    .q3          (q3),
    .q4          (q4),
    .plane_valid (plane_valid),
    .plane_a     (plane_a),
    .plane_b     (plane_b),
    .plane_s     (plane_s),
    .plane_zl    (plane_zl),
    .right_zl    (right_zl),
    .plane_ul    (plane_ul),
    .plane_uh    (plane_uh),
    .plane_tll   (plane_tll),
    .plane_tlr   (plane_tlr),
    .plane_thl   (plane_thl),
    .plane_thr   (plane_thr)
);

bind gather_enum_line check_line_starts u_check_starts (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .load_zl0   (load_zl0),
    .load_zl1   (load_zl1),
    .a0         (pa0),
    .b0         (pb0),
    .a1         (a1),
    .b1         (b1),
    .x_lo       (x_lo),
    .y_lo       (y_lo),
    .desc_valid (desc_valid),
    .desc_xs    (desc_xs),
    .desc_y     (desc_y),
    .desc_z0    (desc_z0),
    .desc_z1    (desc_z1)
);

bind gather_enum_column check_column_heights u_check_heights (
    .clk       (clk),
    .rst_n     (rst_n),
    .desc_take (desc_take),
    .desc_xs   (desc_xs),
    .desc_z0   (desc_z0),
    .desc_z1   (desc_z1),
    .a_v       (a_v),
    .a_x       (a_x),
    .a_a0      (a_a0),
    .a_a1      (a_a1),
    .a_z0      (a_z0),
    .a_z1      (a_z1),
    .z_lo      (z_lo),
    .z_hi      (z_hi),
    .zs        (zs),
    .ze        (ze)
);

bind gather check_band_retire #(
    .CAUGHT (11)
) u_check_band_retire (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (u_pipe.valid[10:0]),
    .pass        (u_pipe.pass),
    .pipe_base   (pipe_base),
    .fill_active (fill_active),
    .fill_we     (fill_we),
    .fill_sram   (fill_sram)
);

bind gather check_stepped_coordinates u_check_stepped_coordinates (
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
    .sum_0      ({u_pipe.depth_0, u_pipe.row_sum_0, u_pipe.col_sum_0}),
    .on_range_1 (u_pipe.on_range_1),
    .fraction_1 (u_pipe.fraction_1),
    .col_1      (u_pipe.col_1),
    .row_1      (u_pipe.row_1),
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

bind gather_enum_plane check_plane_loads u_check_loads (
    .clk        (clk),
    .rst_n      (rst_n),
    .engine_on  (busy | start | init),
    .init       (init),
    .state      (state),
    .sel        (sel),
    .mphase     (mphase),
    .alu_sum    (alu_sum),
    .a_zero     (a_zero),
    .thr_write  (thr_write),
    .thr_value  (thr_value),
    .p21        (p21),
    .p22        (p22),
    .p23        (p23),
    .p24        (p24),
    .x_lo       (x_lo),
    .x_hi       (x_hi),
    .y_lo       (y_lo),
    .q1         (q1),
    .q2         (q2),
    .q3         (q3),
    .q4         (q4),
    .acc        (acc),
    .mcand      (mcand),
    .mplier     (mplier),
    .cnt        (cnt),
    .plane_zl   (plane_zl),
    .right_zl   (right_zl),
    .den        (den),
    .plane_a    (plane_a),
    .plane_b    (plane_b),
    .plane_ul   (plane_ul),
    .plane_uh   (plane_uh),
    .plane_s    (plane_s),
    .plane_tll  (plane_tll),
    .plane_tlr  (plane_tlr),
    .plane_thl  (plane_thl),
    .plane_thr  (plane_thr)
);

// CHECKS OF ECO 1 AND ECO 2

// register_file: each saturation count follows its table: every read or write of its
// address that the register file performs clears it and keeps the event of that cycle,
// and the count stops at 0xFFFF. A read of a count returns the count at the start of its
// cycle, and the handshake holds that value from the next cycle on.
// The performed request is found from the ring handshake, not from reg_ack, the flop that
// the RTL's clear uses too: a new toggle at the request synchronizer's output is performed
// two clk edges later if the compute end was up at the first edge and the ring side's
// ready flag was high at the second, unless the handshake's compute side or the register
// file is reset in between.
module check_saturation_counts (
    input wire        clk,
    input wire        rst_n,
    input wire        handshake_rst_n,
    input wire        compute_up,
    input wire        ring_ready,
    input wire        req_sync,
    input wire        reg_write,
    input wire [15:0] reg_addr,
    input wire [31:0] reg_rdata,
    input wire [31:0] hold_rdata,
    input wire        filter_event,
    input wire        voxel_event,
    input wire [15:0] filter_count,
    input wire [15:0] voxel_count
);
    bit        toggle_seen = 0;
    bit        arrived = 0;
    bit        taken = 0;
    bit [15:0] filter_expected = 0;
    bit [15:0] voxel_expected = 0;
    bit        count_read = 0;
    bit [15:0] read_value = 0;
    bit        known = 0;
    initial $display("BENCH RTL check in %m: saturation counts follow their table, cleared by each request that the handshake delivers");

    function automatic bit [15:0] next_count(bit [15:0] count, bit clear, bit event_high);
        if (clear) return {15'd0, event_high};
        if (event_high && count != 16'hFFFF) return count + 16'd1;
        return count;
    endfunction

    // REQUEST FROM THE HANDSHAKE
    always @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            toggle_seen <= 0;
            arrived <= 0;
        end else begin
            toggle_seen <= req_sync;
            arrived <= compute_up && req_sync != toggle_seen;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            taken <= 0;
        else
            taken <= arrived && ring_ready;
    end

    // COUNTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_expected <= 0;
            voxel_expected <= 0;
            count_read <= 0;
            known <= 1;
        end else if (known) begin
            if (filter_count !== filter_expected || voxel_count !== voxel_expected)
                $fatal(1, "saturation counts %04h and %04h, expected %04h and %04h", filter_count, voxel_count,
                       filter_expected, voxel_expected);
            if (count_read && hold_rdata !== {16'd0, read_value})
                $fatal(1, "handshake holds %08h after a read of a count, count %04h", hold_rdata, read_value);
            if (taken && !reg_write && reg_addr == 16'h0004 && reg_rdata !== {16'd0, filter_expected})
                $fatal(1, "read of FILTER_SATURATED returns %08h, count %04h", reg_rdata, filter_expected);
            if (taken && !reg_write && reg_addr == 16'h0005 && reg_rdata !== {16'd0, voxel_expected})
                $fatal(1, "read of VOXEL_SATURATED returns %08h, count %04h", reg_rdata, voxel_expected);
            count_read <= taken && !reg_write && (reg_addr == 16'h0004 || reg_addr == 16'h0005);
            read_value <= reg_addr == 16'h0004 ? filter_expected : voxel_expected;
            filter_expected <= next_count(filter_expected, taken && reg_addr == 16'h0004, filter_event);
            voxel_expected <= next_count(voxel_expected, taken && reg_addr == 16'h0005, voxel_event);
        end
    end
endmodule

// filter_output: the event is high exactly in the cycle after a flagged sample is
// taken on frow_, and a flagged sample sits at a rail.
module check_filter_event (
    input wire        clk,
    input wire        rst_n,
    input wire        frow_valid,
    input wire        frow_ready,
    input wire        flag,
    input wire [15:0] frow_data,
    input wire        event_high
);
    bit sent = 0;
    initial $display("BENCH RTL check in %m: filter saturation event once per flagged sample sent");
    always @(negedge rst_n) sent <= 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent <= 0;
        end else begin
            if (event_high !== sent)
                $fatal(1, "filter saturation event %b, expected %b", event_high, sent);
            if (frow_valid && flag && frow_data != 16'h7FFF && frow_data != 16'h8000)
                $fatal(1, "flagged sample %04h is not at a rail", frow_data);
            sent <= frow_valid && frow_ready && flag;
        end
    end
endmodule

// gather_voxel: the event is high exactly while a saturated value is on vox_out.
module check_voxel_event (
    input wire        clk,
    input wire        rst_n,
    input wire        retire,
    input wire [32:0] sum,
    input wire        vox_out_valid,
    input wire [31:0] vox_out_data,
    input wire        event_high
);
    bit expected = 0;
    initial $display("BENCH RTL check in %m: voxel saturation event with each saturated value sent");
    always @(negedge rst_n) expected <= 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            expected <= 0;
        end else begin
            if (event_high !== expected)
                $fatal(1, "voxel saturation event %b, expected %b", event_high, expected);
            if (event_high && (!vox_out_valid || (vox_out_data != 32'h7FFFFFFF && vox_out_data != 32'h80000000)))
                $fatal(1, "voxel saturation event with vox_out %b %08h", vox_out_valid, vox_out_data);
            expected <= retire && (sum[32] != sum[31]);
        end
    end
endmodule

bind gudgeon check_saturation_counts u_check_saturation_counts (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_rst_n (u_ring.compute_end_rst_n),
    .compute_up      (u_ring.u_handshake.compute_up),
    .ring_ready      (u_ring.u_handshake.ring_ready),
    .req_sync        (u_ring.u_handshake.req_sync),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_rdata       (reg_rdata),
    .hold_rdata      (u_ring.u_handshake.hold_rdata),
    .filter_event    (u_regs.filter_saturated),
    .voxel_event     (u_regs.voxel_saturated),
    .filter_count    (u_regs.filter_saturated_count),
    .voxel_count     (u_regs.voxel_saturated_count)
);

bind filter_output check_filter_event u_check_filter_event (
    .clk        (clk),
    .rst_n      (rst_n),
    .frow_valid (frow_valid),
    .frow_ready (frow_ready),
    .flag       (frow_saturated),
    .frow_data  (frow_data),
    .event_high (saturated_sent)
);

bind gather_voxel check_voxel_event u_check_voxel_event (
    .clk           (clk),
    .rst_n         (rst_n),
    .retire        (retire),
    .sum           (sum),
    .vox_out_valid (vox_out_valid),
    .vox_out_data  (vox_out_data),
    .event_high    (saturated_sent)
);
