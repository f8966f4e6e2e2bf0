include = ["signoff/gudgeon.limits.toml", "signoff/gudgeon.sources.toml"]
design = "build/eco1/tree/design.json"
name = "gudgeon_eco1"
patience = 3

[files]
synth = "build/eco1/flow/synth/gudgeon.v"
def = "build/eco1/flow/final/gudgeon.def"
gds = "build/eco1/flow/final/gudgeon.gds"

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

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The scan chains carry no function in func and get half of each clock's period there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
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
from = ["u_ring.u_handshake.req_toggle", "u_ring.u_handshake.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_handshake.held_write", "u_ring.u_handshake.held_addr", "u_ring.u_handshake.held_wdata", "u_ring.u_handshake.hold_rdata", "u_ring.u_handshake.hold_refused"]
reason = "request and response words held still while the toggle that announces them passes its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-stage reset synchronizer of every domain it clears"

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
files = ["build/eco1/tree/tb/gudgeon_tb.sv"]
inc = ["build/eco1/tree/tb"]
plusargs = ["+test=corner +cases=tests/cases/review +gathercase=rv_edges +watchdog=3000000 +seed=11",
            "+test=corner +cases=tests/cases/review +gathercase=rv_signs +watchdog=3000000 +seed=12",
            "+test=corner +cases=tests/cases/review +gathercase=rv_saturate +watchdog=3000000 +seed=13"]

# SATURATION COUNTERS
# The ECO's own bench: the counts at the ports against the model's flags, with reads and clears at known cycles,
# resets in mid-count, back-pressure, and the stop at 0xFFFF. Its cases are generated into the ECO's copy.
[[extra_bench]]
top = "eco1_tb"
files = ["build/eco1/tree/tb/eco1_tb.sv"]
inc = ["build/eco1/tree/tb"]
plusargs = ["+test=corner +cases=build/eco1/tree/tests/cases/eco1 +satcases=build/eco1/tree/tests/cases/eco1 +rowcase=eco1_filter +gathercase=eco1_mixed +eco1=rows +watchdog=350000 +seed=21",
            "+test=corner +cases=build/eco1/tree/tests/cases/eco1 +satcases=build/eco1/tree/tests/cases/eco1 +gathercase=eco1_voxel +eco1=voxel +watchdog=150000 +seed=22",
            "+test=corner +cases=build/eco1/tree/tests/cases/review +satcases=build/eco1/tree/tests/cases/eco1 +gathercase=rv_saturate +eco1=sparse +watchdog=350000 +seed=23"]

# FROZEN LAYOUT
# The start is the routed database of release 1.1 before metal fill, as the ECO stage reads it.
[frozen]
start = "build/flow/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the read multiplexer of bits 15:0 of the ring handshake's read data is built again from the patched netlist, and the cells of the old one that drive nothing are removed; no other start cell moves or goes"
# REMOVED CELLS, written by scripts/eco_frozen_except.py (make eco1-frozen-except)
except = [
    "_043850_", "_043851_", "_043852_", "_043861_", "_043868_", "_043869_",
    "_043874_", "_043875_", "_043921_", "_043924_", "_043925_", "_043928_",
    "_043929_", "_043931_", "_043932_", "_043933_", "_043934_", "_043935_",
    "_043936_", "_043937_", "_043938_", "_043939_", "_043940_", "_043941_",
    "_043942_", "_043965_", "_043966_", "_043967_", "_043968_", "_043975_",
    "_043977_", "_043986_", "_043987_", "_043988_", "_043989_", "_043990_",
    "_043991_", "_043992_", "_043993_", "_043994_", "_043995_", "_044000_",
    "_044005_", "_044006_", "_044009_", "_044010_", "_044013_", "_044016_",
    "_044017_", "_044022_", "_044025_", "_044027_", "_044030_", "_044033_",
    "_044034_", "_044035_", "_044037_", "_044038_", "_044039_", "_044040_",
    "_044041_", "_044043_", "_044046_", "_044047_", "_044049_", "_044050_",
    "_044051_", "_044052_", "_044054_", "_044055_", "_044056_", "_044057_",
    "_044058_", "_044059_", "_044062_", "_044063_", "_044064_", "_044065_",
    "_044066_", "_044068_", "_044069_", "_044070_", "_044071_", "_044072_",
    "_044073_", "_044074_", "_044075_", "_044076_", "_044077_", "_044078_",
    "_044079_", "_044080_", "_044082_", "_044083_", "_044085_", "_044088_",
    "_044090_", "_044091_", "_044092_", "_044093_", "_044094_", "_044095_",
    "_044096_", "_044098_", "_044099_", "_044102_", "_044103_", "_044104_",
    "_044105_", "_044107_", "_044108_", "_044117_", "_044118_", "_044119_",
    "_044120_", "_044121_", "_044122_", "_044123_", "_044124_", "_044126_",
    "_044130_", "_044131_", "_044132_", "_044133_", "_044134_", "_044135_",
    "_044136_", "_044137_", "_044138_", "_044139_", "_044140_", "_044142_",
    "_044143_", "_044144_", "_044145_", "_044146_", "_044147_", "_044148_",
    "_044149_", "_044150_", "_044151_", "_044152_", "_044153_", "_044154_",
    "_044155_", "_044156_", "_044158_", "_044159_", "_044160_", "_044161_",
    "_044162_", "_044163_", "_044164_", "_044165_", "_044166_", "_044167_",
    "_044169_", "_044170_", "_044171_", "_044172_", "_044173_", "_044175_",
    "_044176_", "_044177_", "_044178_", "_044179_", "_044180_", "_044181_",
    "_044182_", "_044183_", "_044184_", "_044185_", "_044186_", "_044187_",
    "_044188_", "_044189_", "_044191_", "_044192_", "_044193_", "_044194_",
    "_044195_", "_044196_", "_044197_", "_044198_", "_044199_", "_044200_",
    "_044201_", "_044202_", "_044203_", "_044204_", "_044205_", "_044207_",
    "_044208_", "_044209_", "_044210_", "_044211_", "_044212_", "_044213_",
    "_044214_", "_044215_", "_044216_", "_044217_", "_044218_", "_044219_",
    "_044220_", "_044221_", "_044223_", "_044224_", "_044225_", "_044226_",
    "_044227_", "_044228_", "_044229_", "_044230_", "_044231_", "_044232_",
    "_044233_", "_044234_", "_044235_", "_044236_", "_044237_", "_044238_",
    "_044239_", "_044241_", "_044242_", "_044243_", "_044244_", "_044245_",
    "_044246_", "_044247_", "_044248_", "_044250_", "_044251_", "_044252_",
    "_044253_", "_044254_", "_044255_", "_044256_", "_044258_", "_044259_",
    "_044260_", "_044261_", "_044262_", "_044263_", "_044264_", "_044265_",
    "_044266_", "_044267_", "_044268_", "_044269_", "_044270_", "_044271_",
    "_044272_", "_044275_", "_044276_", "_044277_", "_044278_", "_044279_",
    "_044280_", "_044281_", "_044282_", "_044283_", "_044284_", "_044285_",
    "_044286_", "_044287_", "_044288_", "_044289_", "_044290_", "_044291_",
    "_044292_", "_044293_", "_044295_", "_044296_", "_044297_", "_044298_",
    "fanout10519", "fanout10521", "fanout10564", "fanout10565", "fanout10566", "fanout11008",
    "fanout11054", "fanout9034", "fanout9675", "fanout9676", "fanout9720", "fanout9762",
    "fanout9763", "fanout9764", "fanout9777", "rebuffer4624", "rebuffer4625", "rebuffer4637",
    "rebuffer4795", "rebuffer4799", "rebuffer4800", "rebuffer4801", "rebuffer4802", "rebuffer4803",
    "rebuffer4948", "rebuffer4951", "rebuffer4952", "rebuffer4953", "rebuffer4954", "rebuffer4958",
    "rebuffer4959", "rebuffer4960", "rebuffer4961", "rebuffer4962", "rebuffer4965", "rebuffer4967",
    "rebuffer4968", "rebuffer4969", "rebuffer8495", "rebuffer8496", "rebuffer8498", "rebuffer8499",
    "rebuffer8500", "rebuffer8516", "rebuffer8517",
]
# END OF REMOVED CELLS

# ECO TARGETS
# Derived in the ECO's plan from the patched synthesis: 40 registers and 987 cells of copied cones, with room for
# the clock leaves, repair buffers and diodes; at most the 471 cells of the old cones removed; no start cell
# resized or moved; and the nets of the new cells with those of the start whose pins change.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 471

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
