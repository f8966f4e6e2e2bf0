kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "frow_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "band_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vox_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
# The 360-view scan at 7.5 ns: the cycles of release 1.2 (51,858 ms at 8.5 ns) take 45,757 ms at the faster clock, and about 1% is left for added pipeline stages.
[[goal]]
figure = "bench_scan_ms"
max = 46200

[[goal]]
figure = "bench_voxel_latency_cycles"
max = 4

[[goal]]
figure = "bench_intake_stall_cycles"
max = 0

# OUTLINE
# The outline of release 1.1, kept by the faster grade: 1284.96 x 1924.02 um, 54% utilization of the freeze's synthesis, 1.5 : 1 taller than wide.
[[goal]]
figure = "die_area_um2"
max = 2472290

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.49
max = 1.51
