# The 133 MHz grade of the same RTL and layout: the grade's limits, and the compute clock at 7.5 ns in the SDC and
# in the bench runs, through a copy of design.json with that period (make grade-design).
include = ["signoff/gudgeon_133.limits.toml", "signoff/gudgeon.sources.toml"]
design = "build/grade_133/design.json"
name = "gudgeon_133"
patience = 3

[files]
synth = "build/flow/synth/gudgeon.v"
def = "build/flow/final/gudgeon.def"
gds = "build/flow/final/gudgeon.gds"

# CORNERS
# The kit's own cell Liberty, which the flow, the own checks and the hand-off models read too. Without these entries
# sign-off reads the open flow platform's copy, an older revision (0.1.3 against 0.1.4) whose cells are faster.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "7.5" }

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The scan chains carry no function in func and get half of each clock's period there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# POWER
# Release 1.5 takes at least 10% off the power of release 1.4 on the same workload run (the design bench's workload,
# typical corner, func, no window). Release 1.4's figures in this grade, from its release run: 53.89 mW, 144,316.8 nJ and 2,677,746 ns. The energy
# may be at most 90% of 1.4's, and the workload must take the same time within 0.1%.
[[goal]]
figure = "power_mw"
max = 48.5

[[goal]]
figure = "workload_energy_nj"
max = 129885

[[goal]]
figure = "workload_ns"
min = 2675067
max = 2680424

# DECKS
# Over 10,000 cells the extra rules are left out, as at a release.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in by the layout flow after the floorplan, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_handshake.req_toggle", "u_ring.u_handshake.ack_toggle", "u_ring.u_handshake.ring_up", "u_ring.u_handshake.compute_up"]
reason = "request and acknowledge toggles and the up flags of the ring handshake's two ends, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_handshake.held_write", "u_ring.u_handshake.held_addr", "u_ring.u_handshake.held_wdata", "u_ring.u_handshake.hold_rdata", "u_ring.u_handshake.hold_refused"]
reason = "request and response words held still while the toggle that announces them passes its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through two-stage reset synchronizers of its own domain, the only one it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every register's reset from the pins"

# REVIEW CASES
# Gather cases of the review of the area recovery (design review, third review): window edges, depth and detector
# edges, negative rounding ties, late and saturated planes.
[[extra_bench]]
top = "gudgeon_tb"
files = ["tb/gudgeon_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +cases=tests/cases/review +gathercase=rv_edges +watchdog=3000000 +seed=11",
            "+test=corner +cases=tests/cases/review +gathercase=rv_signs +watchdog=3000000 +seed=12",
            "+test=corner +cases=tests/cases/review16 +gathercase=rv_saturate +watchdog=3000000 +seed=13"]

# SATURATION COUNTERS
# The counters' own bench, under the rule of ECO 2 that a read clears as a write does: the counts at the ports against
# the model's flags, with reads and clears at known cycles, reads refused and caught by rst_n and cut by ring_rst_n,
# back-pressure, the stop at 0xFFFF of both counters, and both counts sampled through three views.
# The stop run sends 129 rows, about 8.5 million cycles, because FILTER_SATURATED gains at most 512 a row and a row
# takes 65,536 cycles at four lanes.
[[extra_bench]]
top = "eco1_tb"
files = ["tb/eco1_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +cases=tests/cases/eco1 +satcases=tests/cases/eco1 +rowcase=eco1_filter +gathercase=eco1_mixed +eco1=rows +watchdog=350000 +seed=21",
            "+test=corner +cases=tests/cases/eco1 +satcases=tests/cases/eco1 +gathercase=eco1_voxel +eco1=voxel +watchdog=150000 +seed=22",
            "+test=corner +cases=tests/cases/review16 +satcases=tests/cases/eco1 +gathercase=rv_saturate +eco1=sparse +watchdog=350000 +seed=23",
            "+test=corner +cases=tests/cases/eco1 +satcases=tests/cases/eco1 +rowcase=eco1_stop +gathercase=none +eco1=stop +watchdog=9000000 +seed=24",
            "+test=corner +cases=tests/cases/eco2 +satcases=tests/cases/eco2 +rowcase=eco2_views +gathercase=eco2_views +eco1=sample +watchdog=600000 +seed=25"]

# RESETS IN STATES THAT THE DESIGN'S BENCH DOES NOT REACH
# rst_n while the filter issues the last group of a row, with the rounding case whose sums carry into the top slice
# of the output's rounding, and a pulse of rst_n between two clock edges in test mode while requests wait in the
# gather's skid buffer. make check-rtl runs these with the RTL checks bound.
[[extra_bench]]
top = "reset_tb"
files = ["tb/reset_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +cases=tests/cases/rounding +rowcase=rounding_carry +gathercase=none +reset=last_group +watchdog=300000 +seed=31",
            "+test=corner +reset=test_mode +watchdog=60000 +seed=32"]

# POWER CHANGES OF RELEASE 1.5
# Kernels with zero words in the middle, with none and with every word zero, each over a row truncated at both ends
# and a row with runs of zero samples (tests/cases/power15). The kernel bench rewrites the kernel between rows, with a
# shorter one and then with zeros. The reset bench strikes rst_n in the last group of the second row, and the rows run
# again on the kernel that the SRAM kept, with the zero map cleared.
[[extra_bench]]
top = "gudgeon_tb"
files = ["tb/gudgeon_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +cases=tests/cases/power15 +rowcase=pw_middle +gathercase=none +watchdog=400000 +seed=41",
            "+test=corner +cases=tests/cases/power15 +rowcase=pw_dense +gathercase=none +watchdog=400000 +seed=42",
            "+test=corner +cases=tests/cases/power15 +rowcase=pw_zero +gathercase=none +watchdog=400000 +seed=43"]

[[extra_bench]]
top = "kernel_tb"
files = ["tb/kernel_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +cases=tests/cases/power15 +rowcase=pw_rewrite +gathercase=none +watchdog=900000 +seed=44"]

[[extra_bench]]
top = "reset_tb"
files = ["tb/reset_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +cases=tests/cases/power15 +rowcase=pw_middle +gathercase=none +reset=last_group +watchdog=700000 +seed=45"]

# VIEW CASES OF RELEASE 1.6
# Band streams with framing errors (tests/cases/views): a view cut by band_last early, by band_last missing on sample
# 511 and by band_first on a later row, each followed by a whole view, and views cut in rows 0 and 1 ahead of a whole
# view, with every dropped sample taken at once. A whole view of a matrix whose planes leave 32 bits from plane 13, and
# one whose planes are steeper than 2^23 in q3 from plane 63.
[[extra_bench]]
top = "view_tb"
files = ["tb/view_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +cases=tests/cases/views +gathercase=none +viewcase=vw_planes +watchdog=400000 +seed=51",
            "+test=corner +cases=tests/cases/views +gathercase=none +viewcase=vw_last_early +watchdog=400000 +seed=52",
            "+test=corner +cases=tests/cases/views +gathercase=none +viewcase=vw_last_missing +watchdog=400000 +seed=53",
            "+test=corner +cases=tests/cases/views +gathercase=none +viewcase=vw_first_late +watchdog=400000 +seed=54",
            "+test=corner +cases=tests/cases/views +gathercase=none +viewcase=vw_short +watchdog=400000 +seed=55",
            "+test=corner +cases=tests/cases/views +gathercase=none +viewcase=vw_steep +watchdog=400000 +seed=56"]

# RUN AND BAND FRAMING AT THE PORTS
# RUN cleared 10 to 1,500 cycles into a row, in the sweep after a row's last sample, and while a row is filtered with
# the next one full: every row taken in leaves on frow_ and STATUS reads STOPPED within the row's bound, and RUN set
# again goes on. RUN cleared with rows 0 to 3 of a view in the band and its gather set committed after: the view runs
# passes 0 to 2. Band framing errors ahead of a view (row 0 without band_last, band_last early, band_first on row 2, a
# row of 101 samples and then nothing) and inside a running view: the fill takes the rest of the input at once, a view
# cut before its row 2 never starts, and a view cut at row m runs passes 0 to m - 2. make stream-tests runs the row case
# at eight lanes as well.
[[extra_bench]]
top = "stream_tb"
files = ["tb/stream_tb.sv"]
inc = ["tb"]
plusargs = ["+test=corner +rowcase=intake +gathercase=none +stop=row +watchdog=800000 +seed=51",
            "+test=corner +rowcase=intake +gathercase=none +stop=sweep +watchdog=800000 +seed=52",
            "+test=corner +rowcase=intake +gathercase=none +stop=waiting +watchdog=700000 +seed=53",
            "+test=corner +gathercase=gather_corner +stop=gather +watchdog=250000 +seed=54",
            "+test=corner +gathercase=gather_corner +band=overrun +watchdog=250000 +seed=61",
            "+test=corner +gathercase=gather_corner +band=short +watchdog=250000 +seed=62",
            "+test=corner +gathercase=gather_corner +band=refirst +watchdog=250000 +seed=63",
            "+test=corner +gathercase=gather_corner +band=unfinished +watchdog=300000 +seed=64",
            "+test=corner +gathercase=gather_edges +band=cut +watchdog=400000 +seed=65"]
