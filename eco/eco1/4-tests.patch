diff --git a/doc/verification.rst b/doc/verification.rst
index 136aa47..473e3e1 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -230,3 +230,203 @@ plane loads      gather_enum_plane  all 498 gated register bits of the plane
                                     engine equal what the former datapath       (workload)
                                     block gives from the same signals
 ================ ================== =========================================== ===========================================
+
+ECO 1 saturation counters
+-------------------------
+
+ECO 1 adds the registers FILTER_SATURATED and VOXEL_SATURATED ("ECO 1:
+saturation counters"). The release bench and its cases are unchanged and run on
+the patched design. The counters have a testbench of their own, ``eco1_tb``,
+which is the release bench with a counter checker added
+(``tb/eco1_counters.svh``). Each of its runs therefore also checks every
+filtered sample, request and new voxel value against the vectors.
+
+Model and cases
+~~~~~~~~~~~~~~~
+
+The model flags a filtered sample when rnd(acc, GAIN) lies outside 16 bits and
+a new voxel value when old + cont lies outside 32 bits (plan and specification,
+sections "Ramp filter" and "Per-voxel pipeline"). Both case generators print
+the two counts of every case. ``model/gen_eco1_cases.py`` writes the ECO's
+cases into ``tests/cases/eco1`` of the patched copy when ``make eco1-tree``
+builds it, and adds three files to each case that the testbench reads. For the
+review case rv_saturate it rebuilds the case as the review script does, and
+stops if the requests differ from the committed ones.
+
+============== ====== =========================================================
+file           digits content
+============== ====== =========================================================
+saturated.hex  8      saturated filtered samples, then saturated new voxel
+                      values, over the whole case
+frow_sat.hex   1      1 where the filtered sample on the same line of frow.hex
+                      is saturated
+vox_sat.hex    1      1 where the new value on the same line of vox.hex is
+                      saturated
+============== ====== =========================================================
+
+The counts below are the model's.
+
+============= ======================================================= ========= =========
+case          content                                                 values    saturated
+============= ======================================================= ========= =========
+eco1_filter   One row, kernel h[0] = 16384, h[1] = -8192, h[2] = 1 at 512       257
+              GAIN 13, so that a result is 2x[n] - x[n-1] - x[n+1]
+              + (x[n-2] + x[n+2]) / 8192. Eight probes put results
+              on 32767, 32768, -32768 and -32769, and on the ties
+              +32767.5 and -32768.5 and next to them. Full-scale
+              samples saturate both ends in runs of up to 90.
+eco1_voxel    W = 1.5 everywhere, 18 x 16 columns over z 0 to 255 in  73,728    70,640
+              passes 0 to 3, u across the band's change of sign. Old
+              values are placed against each contribution: 94%
+              saturate by a random margin, 2% by exactly one, 2% sum
+              exactly to the limit and 2% lie in mid-range.
+eco1_mixed    5 x 4 columns over 171 passes (1.5 z a pass), 10% of    5,120     3,076
+              the band at full scale, 60% of the old values placed
+              to saturate and 10% to sum exactly to the limit
+rv_saturate   the review case of saturated planes                     18,432    250
+============= ======================================================= ========= =========
+
+The locked cases, which ``eco1_tb`` does not run, give 0 of 2,048 filtered
+samples and 9,056 of 262,144 new values (workload), 22 of 3,072 samples
+(intake), 243 of 9,037 values (gather_edges) and 69 of 1,658 (gather_corner).
+
+Checker
+~~~~~~~
+
+The checker turns the transfers at the ports into event cycles, as the ECO's
+section "Events" gives them. A flagged sample sent on ``frow_`` in cycle c is a
+filter event in cycle c + 1, and a saturated value on ``vox_out`` is a voxel
+event in its own cycle. With the table of section "Counters" this gives the
+count at the start of every cycle. A compute reset empties both lists, and a
+clear counts only the events from its own cycle on.
+
+Each read and clear is sent so that the cycle in which the register file
+performs it is known, and every read must return exactly the count at the start
+of that cycle. The interface specification gives the response time in ring
+cycles only, so this timing was taken from the ring handshake of release 1.1,
+which the ECO leaves as it is. A request is performed in the ``clk`` cycle that
+begins with the fourth rising edge of ``clk`` after the ``ring_clk`` edge that
+launches it, the third rising edge after its last byte. The testbench sends a
+request only when that edge is planned at least 1 ns from a ``clk`` edge, and
+fails the run when it lands within 0.2 ns of one.
+
+To put an event into the cycle of a request, the testbench holds ``frow_ready``
+low until the filter's output FIFO holds a run of saturated samples and lets
+them go three cycles before that cycle, or it holds back the returns of 51
+outstanding voxel reads and returns them back to back, so that a saturated
+value is on ``vox_out`` in that cycle. Each such access checks that the event
+did fall in its cycle. At the end of a run both registers are read, and the
+events seen since the last reset must equal the model's totals.
+
+The checker was seen to fail. With the clearing write taken to win over an
+event in its cycle, and with a read taken to return the count at the end of its
+cycle, the rows and voxel runs failed with counts one off at every access that
+met an event.
+
+Runs
+~~~~
+
+======= ============================== =================================================
+run     case                           content
+======= ============================== =================================================
+rows    eco1_filter with eco1_mixed    A read, a read and a clear each in the cycle of a
+                                       filter event, reads of six neighbouring addresses
+                                       (0x0006, 0x0007, 0x000C, 0x0104, 0x1004, 0x8005),
+                                       a clear of VOXEL_SATURATED and writes to 0x0006,
+                                       0x0104 and ERROR, a clear in mid-view and a second
+                                       clear in an event cycle. Then ``ring_rst_n`` alone
+                                       for 2 ring cycles, and ``rst_n`` alone for 256
+                                       cycles while both count, released under a read
+                                       of FILTER_SATURATED, then both registers read
+                                       zero. After 20 voxel events both resets together
+                                       at their minimum lengths, released under a read of
+                                       VOXEL_SATURATED. The case then runs whole under
+                                       random back-pressure on every port and one stall
+                                       of 3,000 cycles on ``frow_ready``.
+voxel   eco1_voxel                     A read and a clear each in the cycle of a voxel
+                                       event, the neighbouring addresses, a clear of
+                                       FILTER_SATURATED, then the count held at 0xFFFF:
+                                       a read in an event cycle there, and a clear in an
+                                       event cycle at 0xFFFF.
+sparse  rv_saturate                    Sparse events of saturated planes: a read and a
+                                       clear in mid-view, then reads of both.
+======= ============================== =================================================
+
+Every run ends with exact reads of both registers and the comparison with the
+model. The plusargs are ``+test=corner +cases=DIR +satcases=DIR`` with
+``+rowcase=eco1_filter +gathercase=eco1_mixed +eco1=rows +seed=21``,
+``+gathercase=eco1_voxel +eco1=voxel +seed=22`` and, with the review cases,
+``+gathercase=rv_saturate +eco1=sparse +seed=23``, each with a watchdog.
+
+Results
+~~~~~~~
+
+All three runs pass. The cycles and counts are from the runs themselves, and
+the runtimes from a Verilator build of the patched copy with sign-off's
+options, one run at a time on a shared machine.
+
+======= ========= ============== ================== =================== =======
+run     cycles    known cycle    of them in an      registers at the    runtime
+                  accesses       event cycle        end (model)
+======= ========= ============== ================== =================== =======
+rows    238,286   17             3                  257 and 3,076       6.0 s
+                                                    (257 and 3,076)
+voxel   80,079    10             4                  0 and 2,003         2.6 s
+                                                    (0 and 70,640)
+sparse  209,981   6              0                  0 and 230           4.5 s
+                                                    (0 and 250)
+======= ========= ============== ================== =================== =======
+
+The registers are FILTER_SATURATED and VOXEL_SATURATED. The model's totals
+count every event since the last reset, which the ports saw in full in each
+run. The voxel and sparse runs end below the total because they clear in
+mid-view, the voxel run last at 0xFFFF.
+
+The sign-off coverage and mutant run of the ECO's configuration, with the
+release bench, the review cases and these three runs, passes: lines 95.5%
+(2,092 of 2,191), branches 96.4% (1,048 of 1,087), mutants 28 of 30 and 17 of
+20. No line or branch of the six modules that the ECO changes is left
+uncovered. Its draw has no mutant in the ECO's logic, and its five survivors
+are those of release 1.1 above.
+
+Further draws were made to reach the ECO's logic: seeds 2 and 3 of the same
+configuration, and seeds 1 to 3 of a local copy in which every module other
+than the six changed ones is kept as written. Seeds 2 and 3 miss the bar over
+all modules (24 and 25 of 30), with every survivor outside the ECO's logic.
+These draws ran the testbench before its event monitor was changed to read
+the port models' counters, a change after which all three runs give the same
+cycles and counts. The five draws hold 14 mutants in the new logic:
+
+- caught by eco1_tb, whose runs were the first to fail: 11 (the increment of
+  VOXEL_SATURATED and its enable 5, its stop at 0xFFFF 1, its clear value 2 and
+  address decode 2, and the address decode of FILTER_SATURATED 1);
+- caught by the release bench: 1 (the output register's load from the skid
+  buffer);
+- proved to change no output: 2 (the output register's flag without reset, and
+  the same flag inverted where it loads from the FIFO head);
+- survived: 1, the stop of FILTER_SATURATED at 0xFFFF stuck open, so that
+  the count wraps to zero.
+
+The survivor cannot be reached at the ports in a run. FILTER_SATURATED gains at
+most 512 in a row, a row takes 65,536 cycles at four lanes, so the stop needs
+128 rows, 8.4 million cycles. For the same reason its bits 9 to 15 never rise in
+these runs (the largest value read is 257). The stop of VOXEL_SATURATED is
+caught.
+
+What is not covered
+~~~~~~~~~~~~~~~~~~~
+
+- FILTER_SATURATED at 0xFFFF and above 511, as above.
+- The read at the end of ``rst_n`` was refused with 0xC2 in both resets of the
+  rows run, because the node had not yet seen the compute side ready. The first
+  read that the register file performs comes later and reads zero. RUN is clear
+  until then, so no event can fall in between, but a read in the very first
+  cycle after the reset is not made at the ports.
+- A read or clear of a counter caught by a reset of either domain is not
+  driven. The ringreset run covers that mechanism for a set register.
+- Under random back-pressure the counts are checked at the end of the rows run
+  only. The accesses at a known cycle are all made without it, and the sparse
+  run makes none in an event cycle.
+- The timing of a request rests on the ring handshake of release 1.1. A change
+  there shows as failing reads, not as a silent pass.
+- The runs were not made on the ECO's netlists here.
diff --git a/model/gen_eco1_cases.py b/model/gen_eco1_cases.py
new file mode 100644
index 0000000..540fb13
--- /dev/null
+++ b/model/gen_eco1_cases.py
@@ -0,0 +1,183 @@
+#!/usr/bin/env python3
+import argparse
+import math
+import random
+import sys
+from pathlib import Path
+
+import gen_cases
+import gudgeon_model as model
+import review_cases
+from gen_cases import Case
+
+ROOT = Path(__file__).resolve().parent.parent
+ONE = model.ONE
+INT_MAX = (1 << 31) - 1
+INT_MIN = -(1 << 31)
+
+
+# FILTER CASE
+# With h[0] = 2^14, h[1] = -2^13, h[2] = 1 and GAIN 13 a sample's result is
+# 2*x[n] - x[n-1] - x[n+1] + (x[n-2] + x[n+2]) / 2^13 before rounding, so five
+# weighted samples set it exactly.
+
+FILTER_GAIN = 13
+FILTER_KERNEL = [16384, -8192, 1] + [0] * (model.ROW_LENGTH - 3)
+
+# x[n-2], x[n-1], x[n], x[n+1], x[n+2] and the result they give
+PROBES = [
+    (0, 1, 16384, 0, 0),            # 32767, in range
+    (0, 0, 16384, 0, 0),            # 32768, saturated
+    (2048, 1, 16384, 0, 2048),      # 32767.5 rounds to 32768, saturated
+    (2048, 1, 16384, 0, 2047),      # just below the tie, in range
+    (0, 16384, 0, 16384, 0),        # -32768, in range
+    (0, 16384, 0, 16385, 0),        # -32769, saturated
+    (2048, 16384, 0, 16385, 2048),  # -32768.5 rounds to -32769, saturated
+    (2048, 16384, 0, 16385, 2049),  # just inside the tie, in range
+]
+
+
+def detector_sample(target, address, row):
+    # the detector sample whose cosine-weighted value is exactly target
+    weight = model.cosine_weight(address, row, gen_cases.ROW_SET)
+    guess = target * 32768 // max(weight, 1)
+    for sample in range(max(0, guess - 4), min(model.SAMPLE_MAX, guess + 4) + 1):
+        if model.weigh(sample, weight) == target:
+            return sample
+    raise ValueError(f"no sample weighs {target} at address {address}")
+
+
+def smooth_run(length):
+    return [20000 + round(3000 * math.sin(i / 9)) for i in range(length)]
+
+
+def filter_row(rng):
+    # detector samples; only the probes are set through their weighted values
+    samples = [0] * 6
+    for probe in PROBES:
+        for target in probe:
+            samples.append(detector_sample(target, model.ROW_OFFSET + len(samples), 0))
+        samples += [0, 0, 0]
+    samples += [65535 if i % 2 == 0 else 0 for i in range(48)]
+    samples += smooth_run(30)
+    samples += [0 if i % 2 == 0 else 65535 for i in range(40)]
+    for _ in range(100):
+        pick = rng.random()
+        samples.append(65535 if pick < 0.45 else 0 if pick < 0.9 else rng.randint(0, 65535))
+    samples += [65535 if i % 2 == 0 else 0 for i in range(model.ROW_SAMPLES - 6 - len(samples))] + [0] * 6
+    assert samples[0] <= gen_cases.ROW_SET.threshold and samples[-1] <= gen_cases.ROW_SET.threshold
+    return samples
+
+
+# VOXEL CASES
+# W is 1.5 everywhere and V depends on z alone, so pass r holds the z slices
+# whose detector row lies between r and r + 1. U steps across band column 255.5,
+# where the band changes sign, so both ends of the 32-bit range are reached.
+
+def flat_matrix(u_start, u_per_x, u_per_y, rows_per_z):
+    w = 3 * ONE // 2
+    u_row = [round(1.5 * u_per_x * ONE), round(1.5 * u_per_y * ONE), 0, round(1.5 * u_start * ONE)]
+    v_row = [0, 0, round(w * rows_per_z), 0]
+    return u_row + v_row + [0, 0, 0, w]
+
+
+def signed_band(rng, spread):
+    rows = []
+    for _ in range(model.VIEW_ROWS):
+        row = []
+        for j in range(model.ROW_LENGTH):
+            pick = rng.random()
+            if pick < spread:
+                value = 32767 if j < 256 else -32768
+            else:
+                value = rng.randint(12000, 30000) * (1 if j < 256 else -1)
+            row.append(value)
+        rows.append(row)
+    return rows
+
+
+def limit_volume(visits, rng, shares):
+    # old values placed against the contribution: saturated by a random margin,
+    # by exactly one, summing exactly to the limit, or in mid-range
+    volume = {}
+    for v in visits:
+        if not v.projection.on_detector:
+            continue
+        address = model.voxel_address(v.x, v.y, v.z)
+        pick = rng.random()
+        top = v.cont >= 0
+        limit = INT_MAX if top else INT_MIN
+        margin = abs(v.cont)
+        if pick < shares[0] and margin > 0:
+            gap = rng.randint(0, margin - 1)
+        elif pick < shares[1] and margin > 0:
+            gap = margin - 1
+        elif pick < shares[2]:
+            gap = margin
+        else:
+            volume[address] = rng.randint(-(1 << 30), 1 << 30)
+            continue
+        volume[address] = limit - gap if top else limit + gap
+    return volume
+
+
+class ZeroVolume(dict):
+    def __missing__(self, address):
+        return 0
+
+
+def voxel_case(name, matrix, window, band, rng, shares):
+    # a first pass over a volume of zeros gives each voxel's contribution
+    probe, _ = model.gather_view(matrix, window, band, ZeroVolume())
+    volume = limit_volume(probe, rng, shares)
+    return Case(name, gen_cases.WORKLOAD_GAIN, [], [(matrix, window, band)], volume)
+
+
+# FILES
+
+def write_saturations(folder, results):
+    folder.mkdir(parents=True, exist_ok=True)
+    if not (folder / "GENERATED").exists():
+        (folder / "GENERATED").write_text("Generated by model/gen_eco1_cases.py; do not edit.\n")
+    gen_cases.write_lines(folder, "saturated.hex", [f"{sum(results.filter_saturated):08x}",
+                                                    f"{sum(results.voxel_saturated):08x}"])
+    gen_cases.write_lines(folder, "frow_sat.hex", [f"{int(flag)}" for flag in results.filter_saturated])
+    gen_cases.write_lines(folder, "vox_sat.hex", [f"{int(flag)}" for flag in results.voxel_saturated])
+
+
+def review_saturate():
+    # rebuilt as model/review_cases.py builds it; the committed requests must match
+    for case in review_cases.edge_cases(random.Random(7)):
+        if case.name == "rv_saturate":
+            results = gen_cases.case_results(case)
+            committed = (ROOT / "tests" / "cases" / "review" / "rv_saturate" / "vox.hex").read_text().split()
+            if committed != gen_cases.vox_lines(results.requests):
+                raise SystemExit("rv_saturate: the rebuilt requests differ from tests/cases/review")
+            return results
+    raise SystemExit("rv_saturate is not among the review cases")
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", required=True)
+    args = parser.parse_args()
+    out = Path(args.out)
+    gen_cases.CASES = out
+    rng = random.Random(20260101)
+
+    cases = [Case("eco1_filter", FILTER_GAIN, [filter_row(rng)], kernel=FILTER_KERNEL)]
+    cases.append(voxel_case("eco1_voxel", flat_matrix(215.5, 5, 1 / 64, 1 / 64), model.Window(0, 17, 0, 15, 0, 255),
+                            signed_band(rng, 0.0), rng, (0.94, 0.96, 0.98)))
+    cases.append(voxel_case("eco1_mixed", flat_matrix(252, 2, 1 / 8, 2 / 3), model.Window(0, 4, 0, 3, 0, 255),
+                            signed_band(rng, 0.1), rng, (0.5, 0.6, 0.7)))
+    for case in cases:
+        results = gen_cases.write_case(case, "model/gen_eco1_cases.py")
+        write_saturations(out / case.name, results)
+    results = review_saturate()
+    write_saturations(out / "rv_saturate", results)
+    print(f"rv_saturate: {sum(results.voxel_saturated)} of {len(results.voxel_saturated)} new voxel values saturated")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tb/eco1_counters.svh b/tb/eco1_counters.svh
new file mode 100644
index 0000000..1951f27
--- /dev/null
+++ b/tb/eco1_counters.svh
@@ -0,0 +1,529 @@
+    // SATURATION COUNTERS
+    localparam logic [15:0] A_FILTER_SATURATED = 16'h0004;
+    localparam logic [15:0] A_VOXEL_SATURATED  = 16'h0005;
+    localparam int          SAT_FILTER = 0, SAT_VOXEL = 1;
+    localparam int          EVENTS_MAX = 1 << 18;
+
+    string       eco1_scenario = "count";
+    string       sat_cases = "tests/cases/eco1";
+    logic [3:0]  frow_sat [0:FROW_MAX-1];
+    logic [3:0]  vox_sat  [0:VOX_MAX-1];
+    logic [31:0] row_sat_totals [0:1];
+    logic [31:0] gat_sat_totals [0:1];
+    bit          eco1_loaded = 0;
+    bit          eco1_checked = 0;
+    bit          scenario_done = 0;
+
+    // Event cycles since the last compute reset, and the cycle of the last clearing
+    // write for each counter. Only events at or after that cycle are counted.
+    int ev_cyc   [0:1][0:EVENTS_MAX-1];
+    int ev_n     [0:1] = '{0, 0};
+    int ev_from  [0:1] = '{0, 0};
+    int exact_accesses = 0;
+    real closest_edge = 100.0;          // ns between a launch edge and the nearest clk edge
+    int event_accesses = 0;
+
+    function automatic string sat_name(int which);
+        return which == SAT_FILTER ? "FILTER_SATURATED" : "VOXEL_SATURATED";
+    endfunction
+
+    function automatic logic [15:0] sat_address(int which);
+        return which == SAT_FILTER ? A_FILTER_SATURATED : A_VOXEL_SATURATED;
+    endfunction
+
+    // events in cycles ev_from to cycle - 1, as the register holds them at the start of cycle
+    function automatic int count_at(int which, int cycle);
+        int lo, hi, mid, first, last;
+        lo = 0;
+        hi = ev_n[which];
+        while (lo < hi) begin
+            mid = (lo + hi) / 2;
+            if (ev_cyc[which][mid] < ev_from[which]) lo = mid + 1; else hi = mid;
+        end
+        first = lo;
+        hi = ev_n[which];
+        while (lo < hi) begin
+            mid = (lo + hi) / 2;
+            if (ev_cyc[which][mid] < cycle) lo = mid + 1; else hi = mid;
+        end
+        last = lo;
+        return (last - first > 32'hFFFF) ? 32'hFFFF : last - first;
+    endfunction
+
+    function automatic bit event_in(int which, int cycle);
+        for (int i = ev_n[which] - 1; i >= 0 && ev_cyc[which][i] >= cycle; i--)
+            if (ev_cyc[which][i] == cycle)
+                return 1;
+        return 0;
+    endfunction
+
+    task automatic add_event(int which, int cycle);
+        if (ev_n[which] >= EVENTS_MAX) begin
+            mismatch($sformatf("eco1: more than %0d %s events", EVENTS_MAX, sat_name(which)));
+            return;
+        end
+        ev_cyc[which][ev_n[which]] = cycle;
+        ev_n[which]++;
+    endtask
+
+    // LOADING
+    task automatic load_saturations();
+        string path;
+        row_sat_totals = '{0, 0};
+        gat_sat_totals = '{0, 0};
+        if (row_case != "") begin
+            path = {sat_cases, "/", row_case, "/"};
+            if (!file_exists({path, "saturated.hex"}) || (n_frow > 0 && !file_exists({path, "frow_sat.hex"}))) begin
+                mismatch($sformatf("eco1: saturation flags of %s are missing in %s", row_case, sat_cases));
+                finish_bench();
+            end
+            $readmemh({path, "saturated.hex"}, row_sat_totals);
+            if (n_frow > 0)
+                $readmemh({path, "frow_sat.hex"}, frow_sat, 0, n_frow - 1);
+        end
+        if (gather_case != "") begin
+            path = {sat_cases, "/", gather_case, "/"};
+            if (!file_exists({path, "saturated.hex"}) || (n_vox > 0 && !file_exists({path, "vox_sat.hex"}))) begin
+                mismatch($sformatf("eco1: saturation flags of %s are missing in %s", gather_case, sat_cases));
+                finish_bench();
+            end
+            $readmemh({path, "saturated.hex"}, gat_sat_totals);
+            if (n_vox > 0)
+                $readmemh({path, "vox_sat.hex"}, vox_sat, 0, n_vox - 1);
+        end
+        $display("BENCH eco1: %0d saturated filtered samples and %0d saturated new voxel values expected",
+                 row_sat_totals[SAT_FILTER], gat_sat_totals[SAT_VOXEL]);
+        eco1_loaded = 1;
+    endtask
+
+    // EVENT MONITOR
+    // The port models count a transfer on the falling edge before the rising edge that
+    // makes it, so each new filtered sample or new voxel value shows here as a step of
+    // their counters. A flagged sample sent in cycle c raises the filter event in cycle
+    // c + 1, and a saturated value on vox_out is an event in its own cycle. Values come
+    // back in request order, so the n-th new value belongs to request n.
+    int frow_seen = 0;
+    int vox_seen = 0;
+
+    always @(posedge clk) begin
+        if (fr_idx < frow_seen)
+            frow_seen = fr_idx;
+        if (vx_out_idx < vox_seen)
+            vox_seen = vx_out_idx;
+        if (eco1_loaded) begin
+            for (; frow_seen < fr_idx; frow_seen++)
+                if (frow_seen < n_frow && frow_sat[frow_seen] == 4'h1)
+                    add_event(SAT_FILTER, cyc + 1);
+            for (; vox_seen < vx_out_idx; vox_seen++)
+                if (vox_seen < n_vox && vox_sat[vox_seen] == 4'h1)
+                    add_event(SAT_VOXEL, cyc);
+        end
+    end
+
+    // Both counts are zero from the first cycle of a compute reset, and whatever was in
+    // flight is never counted.
+    always @(negedge rst_n) begin
+        ev_n = '{0, 0};
+        ev_from = '{0, 0};
+    end
+
+    // RING TIMING
+    // A register request is performed in the clk cycle that begins with the fourth rising
+    // edge of clk after the ring_clk rising edge on which the node launches it, the third
+    // after the request's last byte was driven. A request is sent only when that ring
+    // edge lies clear of every clk edge, so that the cycle is known exactly.
+    // The launch edge is planned 1 ns clear of clk and must land at least 0.2 ns clear,
+    // which leaves room for the ring clock's jitter over the ten cycles of a request.
+    localparam real PLAN_MARGIN = 1.0;
+    localparam real EDGE_MARGIN = 0.2;
+
+    real ring_rise_time [0:255];
+    int  ring_rise_cyc  [0:255];
+    real clk_first_rise = -1.0;
+
+    always @(posedge clk)
+        if (clk_first_rise < 0.0)
+            clk_first_rise = $realtime;
+
+    always @(posedge ring_clk) begin
+        ring_rise_time[ring_cyc % 256] = $realtime;
+        ring_rise_cyc[ring_cyc % 256] = cyc;
+    end
+
+    function automatic real clk_phase(real at);
+        real since;
+        since = at - clk_first_rise;
+        return since - clk_period * $floor(since / clk_period);
+    endfunction
+
+    function automatic bit clear_of_clk(real at, real margin);
+        real phase;
+        phase = clk_phase(at);
+        return phase > margin && phase < clk_period - margin;
+    endfunction
+
+    // the cycle in which a request sent now would be performed
+    function automatic int planned_cycle(real launch);
+        return int'($floor((launch - clk_first_rise) / clk_period)) + 1 + 4;
+    endfunction
+
+    // Waits, with the ring held, for a falling ring_clk edge from which a request would
+    // launch clear of clk, and returns the cycle in which it would be performed.
+    task automatic wait_clear_launch(output int cycle);
+        real period, launch;
+        int  last;
+        for (int tries = 0; tries < 8; tries++) begin
+            @(negedge ring_clk);
+            last = (ring_cyc + 255) % 256;
+            period = (ring_rise_time[last] - ring_rise_time[(last + 240) % 256]) / 16.0;
+            // bytes leave on the next eight falling edges, and the launch edge is the
+            // third rising edge after the last of them
+            launch = $realtime + 10.5 * period;
+            if (clear_of_clk(launch, PLAN_MARGIN)) begin
+                cycle = planned_cycle(launch);
+                return;
+            end
+        end
+        cycle = -1;
+    endtask
+
+    // One request to this node from the falling edge where the caller stands. It
+    // returns the cycle in which it was performed, or -1 when its launch edge came too
+    // near a clk edge.
+    task automatic timed_request(logic [7:0] opcode, logic [15:0] address, logic [31:0] data,
+                                 output bit got, output logic [7:0] response, output logic [31:0] value,
+                                 output int cycle);
+        int  launch_edge;
+        real launch;
+        fill_request(8'h00, opcode, address, data);
+        ring_txn(8, 200, got);
+        launch_edge = (pkt_end_cyc + 2) % 256;
+        launch = ring_rise_time[launch_edge];
+        cycle = clear_of_clk(launch, EDGE_MARGIN) ? ring_rise_cyc[launch_edge] + 4 : -1;
+        if (clk_phase(launch) < closest_edge)
+            closest_edge = clk_phase(launch);
+        if (clk_period - clk_phase(launch) < closest_edge)
+            closest_edge = clk_period - clk_phase(launch);
+        if (cycle >= 0 && cycle != planned_cycle(launch))
+            mismatch($sformatf("eco1: launch edge at %0.3f ns taken for cycle %0d, planned %0d", launch,
+                               cycle, planned_cycle(launch)));
+        response = 8'h00;
+        value = 32'h0;
+        if (got) begin
+            response = rx_buf[1];
+            value = rx_data();
+            if (rx_len != 8 || rx_buf[0] !== 8'h00 || {rx_buf[2], rx_buf[3]} !== address)
+                mismatch($sformatf("ring response to %02h at %04h malformed: length %0d", opcode, address, rx_len));
+        end
+        exact_accesses++;
+    endtask
+
+    // READS AND CLEARS AT A KNOWN CYCLE
+    task automatic check_count(int which, int cycle, logic [31:0] value, string what);
+        logic [31:0] expected;
+        expected = count_at(which, cycle);
+        if (value !== expected)
+            mismatch($sformatf("eco1 %s: %s reads %08h in cycle %0d, expected %08h (%0d events since cycle %0d)",
+                               what, sat_name(which), value, cycle, expected, ev_n[which], ev_from[which]));
+    endtask
+
+    task automatic sat_access(int which, bit clear, string what, input int planned = -2);
+        bit          got;
+        logic [7:0]  response;
+        logic [31:0] value;
+        int          cycle;
+        if (planned == -2) begin
+            ring_acquire();
+            wait_clear_launch(planned);
+        end
+        if (planned < 0) begin
+            mismatch($sformatf("eco1 %s: no ring edge clear of clk for the request", what));
+            ring_release();
+            return;
+        end
+        timed_request(clear ? OP_WRITE : OP_READ, sat_address(which), clear ? 32'hFFFF_FFFF : 32'h0,
+                      got, response, value, cycle);
+        ring_release();
+        if (!got) begin
+            mismatch($sformatf("eco1 %s: no response from %s", what, sat_name(which)));
+            return;
+        end
+        if (response !== (clear ? OP_WRITE_DONE : OP_READ_DONE)) begin
+            mismatch($sformatf("eco1 %s: %s answered %02h", what, sat_name(which), response));
+            return;
+        end
+        if (cycle < 0) begin
+            mismatch($sformatf("eco1 %s: the request launched next to a clk edge", what));
+            return;
+        end
+        if (clear)
+            ev_from[which] = cycle;
+        else
+            check_count(which, cycle, value, what);
+    endtask
+
+    task automatic read_both(string what);
+        sat_access(SAT_FILTER, 0, what);
+        sat_access(SAT_VOXEL, 0, what);
+    endtask
+
+    // A register that reads zero next to the counters: unmapped, or the write-only kernel.
+    task automatic read_neighbours();
+        logic [15:0] others [0:5];
+        others = '{16'h0006, 16'h0007, 16'h000C, 16'h0104, 16'h1004, 16'h8005};
+        foreach (others[i])
+            reg_expect(others[i], 32'h0, "eco1 neighbour of the counters");
+    endtask
+
+    // BURSTS OF EVENTS
+    // Holds frow_ready low until the output FIFO holds a run of saturated samples, then
+    // lets them go so that the filter event is high in the cycle of the request.
+    task automatic filter_event_access(int which, bit clear, string what);
+        int start, planned;
+        start = -1;
+        while (start < 0) begin
+            @(negedge clk);
+            #0.5;
+            if (fr_idx + 8 > n_frow) begin
+                mismatch($sformatf("eco1 %s: no run of saturated samples left", what));
+                return;
+            end
+            start = fr_idx;
+            for (int i = 0; i < 8; i++)
+                if (frow_sat[fr_idx + i] != 4'h1)
+                    start = -1;
+        end
+        frow_stall_from = cyc + 1;
+        frow_stall_until = cyc + 1_000_000;
+        wait_cycles(1600);
+        ring_acquire();
+        wait_clear_launch(planned);
+        frow_stall_until = planned - 3;
+        sat_access(which, clear, what, planned);
+        wait_cycles(20);
+        if (!event_in(SAT_FILTER, planned))
+            mismatch($sformatf("eco1 %s: no filter event in cycle %0d of the request", what, planned));
+        event_accesses++;
+    endtask
+
+    // Lets the voxel requests pile up under a long round trip, then returns the held ones
+    // back to back so that a saturated value is on vox_out in the cycle of the request.
+    task automatic voxel_event_access(int which, bit clear, string what);
+        int saved_rt, planned, pick, returns, latency, index, deadline;
+        saved_rt = vox_rt;
+        vox_rt = 200;
+        deadline = cyc + 400;
+        while (vx_outstanding < FIFO_DEPTH && cyc < deadline)
+            @(negedge clk);
+        if (vx_outstanding < FIFO_DEPTH) begin
+            vox_rt = saved_rt;
+            mismatch($sformatf("eco1 %s: only %0d requests outstanding", what, vx_outstanding));
+            return;
+        end
+        ring_acquire();
+        wait_clear_launch(planned);
+        latency = vox_latency >= 0 ? vox_latency : 2;
+        pick = -1;
+        for (int step = 0; step <= 25 && pick < 0; step++)
+            for (int sign = -1; sign <= 1 && pick < 0; sign += 2) begin
+                index = rq_idx[(rq_head + 25 + sign * step) % 256];
+                if (index < n_vox && vox_sat[index] == 4'h1)
+                    pick = 25 + sign * step;
+            end
+        returns = planned - latency - pick;
+        if (pick < 0 || returns <= cyc + 1) begin
+            vox_rt = saved_rt;
+            ring_release();
+            mismatch($sformatf("eco1 %s: no saturated value to place in cycle %0d", what, planned));
+            return;
+        end
+        for (int i = rq_head; i != rq_tail; i++)
+            rq_due[i % 256] = returns;
+        vox_rt = saved_rt;
+        sat_access(which, clear, what, planned);
+        if (!event_in(SAT_VOXEL, planned))
+            mismatch($sformatf("eco1 %s: no voxel event in cycle %0d of the request", what, planned));
+        event_accesses++;
+    endtask
+
+    // RESETS
+    // rst_n rises just after byte 6 of a read of a counter goes out, as in the reset runs,
+    // so the read ends in the first ring cycle after the reset. It is refused, or done
+    // and reads zero.
+    task automatic release_with_count_read(int which);
+        bit got;
+        @(negedge ring_clk);
+        while ((rst_release_cyc - cyc) * clk_period > 7 * 2 * ring_half - 12.0)
+            @(negedge ring_clk);
+        txn_hook = HOOK_RELEASE_RST;
+        txn_hook_byte = 7;
+        fill_request(8'h00, OP_READ, sat_address(which), 32'h0);
+        ring_txn(8, 200, got);
+        if (!got)
+            mismatch($sformatf("eco1: no response to the read of %s at the end of rst_n", sat_name(which)));
+        else if (!(rx_buf[1] === OP_READ_REFUSED || (rx_buf[1] === OP_READ_DONE && rx_data() === 32'h0)))
+            mismatch($sformatf("eco1: read of %s at the end of rst_n answered %02h %08h", sat_name(which),
+                               rx_buf[1], rx_data()));
+        else
+            $display("BENCH eco1: read of %s at the end of rst_n answered %02h %08h", sat_name(which), rx_buf[1],
+                     rx_data());
+    endtask
+
+    task automatic wait_events(int filter_events, int voxel_events);
+        while (ev_n[SAT_FILTER] < filter_events || ev_n[SAT_VOXEL] < voxel_events)
+            @(negedge clk);
+    endtask
+
+    // rst_n alone for its minimum length, or with ring_rst_n for its minimum
+    task automatic count_reset(bit with_ring, int first_read);
+        ring_acquire();
+        if (with_ring)
+            fork
+                pulse_ring_reset(2);
+                compute_reset_assert();
+            join
+        else
+            compute_reset_assert();
+        ring_idle(2);
+        release_with_count_read(first_read);
+        wait_compute_ready();
+        ring_release();
+        sat_access(1 - first_read, 0, "after rst_n");
+        sat_access(first_read, 0, "after rst_n");
+        if (ev_n[SAT_FILTER] != 0 || ev_n[SAT_VOXEL] != 0)
+            mismatch("eco1: events before RUN was set again");
+        program_phase0();
+    endtask
+
+    // SCENARIOS
+    // Traffic of the rest of a run under random back-pressure on every port, and one
+    // long frow_ready stall that fills the filter's output FIFO.
+    task automatic start_stalls();
+        bp_permille[BP_FROW] = 100;
+        bp_burst[BP_FROW] = 3;
+        bp_permille[BP_VOX] = 100;
+        bp_burst[BP_VOX] = 16;
+        bp_permille[BP_BAND] = 50;
+        bp_burst[BP_BAND] = 8;
+        det_gap_permille = 250;
+        frow_stall_from = cyc + 2000;
+        frow_stall_until = cyc + 5000;
+    endtask
+
+    task automatic filter_accesses();
+        sat_access(SAT_FILTER, 0, "mid-view");
+        filter_event_access(SAT_FILTER, 0, "read in an event cycle");
+        read_neighbours();
+        filter_event_access(SAT_FILTER, 1, "clear in an event cycle");
+        sat_access(SAT_VOXEL, 1, "clear of the other counter");
+        reg_write(16'h0006, 32'hFFFF_FFFF);
+        reg_write(16'h0104, 32'hFFFF_FFFF);
+        reg_write(A_ERROR, 32'h0);
+        sat_access(SAT_FILTER, 0, "after writes elsewhere");
+        wait_events(ev_n[SAT_FILTER] + 10, 0);
+        sat_access(SAT_FILTER, 1, "clear in mid-view");
+        filter_event_access(SAT_FILTER, 1, "second clear in an event cycle");
+        wait_events(ev_n[SAT_FILTER] + 5, 0);
+        read_both("mid-view");
+    endtask
+
+    // Accesses at known cycles, then resets while both count, then the whole case again
+    // under stalls, which the final reads count from the last reset.
+    task automatic scenario_rows();
+        wait_events(3, 0);
+        filter_accesses();
+        ring_acquire();
+        pulse_ring_reset(2);
+        ring_idle(4);
+        wait_compute_ready();
+        ring_release();
+        read_both("after ring_rst_n alone");
+        wait_events(ev_n[SAT_FILTER] + 2, ev_n[SAT_VOXEL] + 2);
+        count_reset(0, SAT_FILTER);
+        wait_events(0, 20);
+        count_reset(1, SAT_VOXEL);
+        start_stalls();
+    endtask
+
+    task automatic scenario_voxel();
+        wait_events(0, 1000);
+        sat_access(SAT_VOXEL, 0, "mid-view");
+        voxel_event_access(SAT_VOXEL, 0, "read in an event cycle");
+        read_neighbours();
+        voxel_event_access(SAT_VOXEL, 1, "clear in an event cycle");
+        sat_access(SAT_FILTER, 1, "clear of the other counter");
+        sat_access(SAT_VOXEL, 0, "after a clear of the other counter");
+        while (count_at(SAT_VOXEL, cyc) < 32'hFFFF)
+            @(negedge clk);
+        wait_events(0, ev_n[SAT_VOXEL] + 200);
+        voxel_event_access(SAT_VOXEL, 0, "read at 0xFFFF in an event cycle");
+        read_neighbours();
+        voxel_event_access(SAT_VOXEL, 1, "clear at 0xFFFF in an event cycle");
+        wait_events(0, ev_n[SAT_VOXEL] + 100);
+        sat_access(SAT_VOXEL, 0, "after the clear at 0xFFFF");
+    endtask
+
+    task automatic scenario_sparse();
+        wait_events(0, 20);
+        sat_access(SAT_VOXEL, 0, "mid-view");
+        sat_access(SAT_VOXEL, 1, "clear in mid-view");
+        wait_events(0, ev_n[SAT_VOXEL] + 20);
+        read_both("mid-view");
+    endtask
+
+    // the count of every run, read again every 20,000 cycles and at the end
+    task automatic scenario_count();
+        forever begin
+            wait_cycles(20000);
+            read_both("periodic");
+        end
+    endtask
+
+    task automatic final_count_check();
+        if (!scenario_done && eco1_scenario != "count")
+            mismatch($sformatf("eco1: the streams ended before scenario %s was done", eco1_scenario));
+        read_both("at the end");
+        for (int which = 0; which < 2; which++) begin
+            int expected;
+            expected = which == SAT_FILTER ? row_sat_totals[SAT_FILTER] : gat_sat_totals[SAT_VOXEL];
+            $display("BENCH eco1 %s: %0d events since the last reset, %0d in the model, reads %0d at the end",
+                     sat_name(which), ev_n[which], expected, count_at(which, cyc));
+            if (ev_n[which] != expected)
+                mismatch($sformatf("eco1: %0d %s events seen at the ports, the model gives %0d", ev_n[which],
+                                   sat_name(which), expected));
+        end
+        $display("BENCH eco1: %0d accesses at a known cycle, %0d of them in an event cycle, launch edges %0.3f ns or more from clk",
+                 exact_accesses, event_accesses, closest_edge);
+        eco1_checked = 1;
+    endtask
+
+    initial begin
+        void'($value$plusargs("eco1=%s", eco1_scenario));
+        void'($value$plusargs("satcases=%s", sat_cases));
+        wait (clocks_go);
+        load_saturations();
+        wait (prog_done && det_enable);
+        fork
+            begin
+                case (eco1_scenario)
+                    "rows":   scenario_rows();
+                    "voxel":  scenario_voxel();
+                    "sparse": scenario_sparse();
+                    "count":  scenario_count();
+                    default: begin
+                        mismatch($sformatf("eco1: unknown scenario %s", eco1_scenario));
+                        finish_bench();
+                    end
+                endcase
+                $display("BENCH eco1: scenario %s done at cycle %0d", eco1_scenario, cyc);
+                scenario_done = 1;
+            end
+        join_none
+        wait (streams_finished);
+        final_count_check();
+    end
+
+    // A run that ends before the last count check fails.
+    final
+        if (!eco1_checked)
+            $display("BENCH FAIL: the saturation counters were not checked at the end");
diff --git a/tb/eco1_tb.sv b/tb/eco1_tb.sv
new file mode 100644
index 0000000..004bdbd
--- /dev/null
+++ b/tb/eco1_tb.sv
@@ -0,0 +1,136 @@
+`timescale 1ns/1ps
+
+module eco1_tb;
+
+    /* verilator lint_off WIDTHTRUNC */
+    /* verilator lint_off WIDTHEXPAND */
+    /* verilator lint_off ZERODLY */
+
+    // BENCH CONSTANTS
+    // The sign-off build never overrides LANES and a parameter of the DUT cannot be read
+    // from here, so the row time is checked against the default of four lanes.
+    localparam int LANES      = 4;
+    localparam int ROW_CYCLES = 262144 / LANES;
+
+    localparam int DET_MAX  = 64 * 384;
+    localparam int FROW_MAX = 64 * 512;
+    localparam int BAND_MAX = 4 * 256 * 512;
+    localparam int VOX_MAX  = 1 << 19;
+    localparam int REGS_MAX = 4096;
+    localparam int VIEW_MAX = 4;
+    localparam int GROUP_MAX = 16;
+
+    localparam int FIFO_DEPTH   = 51;       // contribution FIFO, the outstanding request limit
+    localparam int LATENCY_MAX  = 4;        // vox_in to vox_out
+    localparam int RETIRE_SLACK = 24;       // voxels that may sit between band read and request port
+
+    localparam logic [15:0] A_CTRL          = 16'h0000;
+    localparam logic [15:0] A_CONFIG        = 16'h0001;
+    localparam logic [15:0] A_STATUS        = 16'h0002;
+    localparam logic [15:0] A_ERROR         = 16'h0003;
+    localparam logic [15:0] A_ROW_COMMIT    = 16'h0010;
+    localparam logic [15:0] A_THRESHOLD     = 16'h0011;
+    localparam logic [15:0] A_U0            = 16'h0014;
+    localparam logic [15:0] A_GATHER_COMMIT = 16'h0020;
+    localparam logic [15:0] A_P11           = 16'h0021;
+    localparam logic [15:0] A_VOL_LO        = 16'h002D;
+    localparam logic [15:0] A_VOL_HI        = 16'h002E;
+    localparam logic [15:0] A_KERNEL        = 16'h1000;
+    localparam logic [15:0] A_RING_STATUS   = 16'hFF00;
+
+    localparam int ST_STOPPED = 0, ST_ROW_COMMITTED = 1, ST_GATHER_COMMITTED = 2;
+    localparam int ST_INTAKE_BUSY = 3, ST_FILTER_BUSY = 4;
+    localparam int ER_REFUSED = 0, ER_SET_REFUSED = 1, ER_GEOMETRY = 2, ER_DET_FRAME = 3;
+    localparam int ER_BAND_FRAME = 4;
+
+    localparam logic [7:0] OP_WRITE = 8'h01, OP_READ = 8'h02;
+    localparam logic [7:0] OP_WRITE_DONE = 8'h81, OP_READ_DONE = 8'h82;
+    localparam logic [7:0] OP_WRITE_REFUSED = 8'hC1, OP_READ_REFUSED = 8'hC2, OP_UNKNOWN = 8'hC0;
+
+    // CLOCKS AND RESETS
+    real  clk_period  = 8.5;
+    real  ring_half   = 20.0;
+    logic clk         = 1'b0;
+    logic ring_clk    = 1'b0;
+    logic rst_n       = 1'b1;
+    logic ring_rst_n  = 1'b1;
+    int   cyc         = 0;
+    int   ring_cyc    = 0;
+
+    // DUT PORTS
+    logic        scan_en = 1'b0;
+    logic        test_mode = 1'b0;
+    logic [7:0]  scan_in = 8'h00;
+    wire  [7:0]  scan_out;
+    logic        det_valid = 1'b0;
+    logic [15:0] det_data = 16'h0;
+    logic        det_first = 1'b0;
+    logic        det_last = 1'b0;
+    wire         det_ready;
+    wire         frow_valid;
+    logic        frow_ready = 1'b1;
+    wire  [15:0] frow_data;
+    wire         frow_first;
+    wire         frow_last;
+    logic        band_valid = 1'b0;
+    wire         band_ready;
+    logic [15:0] band_data = 16'h0;
+    logic        band_first = 1'b0;
+    logic        band_last = 1'b0;
+    wire         vox_req_valid;
+    logic        vox_req_ready = 1'b0;
+    wire  [23:0] vox_req_addr;
+    logic        vox_in_valid = 1'b0;
+    logic [31:0] vox_in_data = 32'h0;
+    wire         vox_out_valid;
+    wire  [31:0] vox_out_data;
+    logic        ring_in_valid = 1'b0;
+    logic [7:0]  ring_in_data = 8'h0;
+    wire         ring_out_valid;
+    wire  [7:0]  ring_out_data;
+
+    gudgeon dut (
+        .clk            (clk),
+        .rst_n          (rst_n),
+        .scan_en        (scan_en),
+        .test_mode      (test_mode),
+        .scan_in        (scan_in),
+        .scan_out       (scan_out),
+        .det_valid      (det_valid),
+        .det_data       (det_data),
+        .det_first      (det_first),
+        .det_last       (det_last),
+        .det_ready      (det_ready),
+        .frow_valid     (frow_valid),
+        .frow_ready     (frow_ready),
+        .frow_data      (frow_data),
+        .frow_first     (frow_first),
+        .frow_last      (frow_last),
+        .band_valid     (band_valid),
+        .band_ready     (band_ready),
+        .band_data      (band_data),
+        .band_first     (band_first),
+        .band_last      (band_last),
+        .vox_req_valid  (vox_req_valid),
+        .vox_req_ready  (vox_req_ready),
+        .vox_req_addr   (vox_req_addr),
+        .vox_in_valid   (vox_in_valid),
+        .vox_in_data    (vox_in_data),
+        .vox_out_valid  (vox_out_valid),
+        .vox_out_data   (vox_out_data),
+        .ring_clk       (ring_clk),
+        .ring_rst_n     (ring_rst_n),
+        .ring_in_valid  (ring_in_valid),
+        .ring_in_data   (ring_in_data),
+        .ring_out_valid (ring_out_valid),
+        .ring_out_data  (ring_out_data)
+    );
+
+    `include "bench_common.svh"
+    `include "bench_vectors.svh"
+    `include "bench_ring.svh"
+    `include "bench_ports.svh"
+    `include "bench_runs.svh"
+    `include "eco1_counters.svh"
+
+endmodule
