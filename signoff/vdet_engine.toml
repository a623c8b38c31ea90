include = "signoff/vdet_engine.limits.toml"
design = "designs/vdet_engine.json"

[files]
synth = "build/vdet_engine/synth.v"
def = "build/vdet_engine/final.def"
gds = "build/vdet_engine/final.gds"

# The GDS holds the project's own fill on every layer but TopMetal2, which the top's supply straps
# cross, so the partition alone can't meet the global TopMetal2 minimum (0% against 25%, run fill-r1).
# The kit's density rules run in the top's sign-off, which reads the four partitions inside it.
[decks]
density = false

[[mode]]
name = "func"
sdc = ["constraints/vdet_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdet_engine.shift.sdc"]

# The kit's SRAM models delay their inputs through specify blocks, which a reading without delays
# (mutants) leaves undriven, so a plain functional model of the same ports stands in.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# The flow platform's copy of this view sets an output load limit that no driver meets, so the kit's own is named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Port budgets of the spine: the partition's constraints give the top 4.2 ns of the period on each side,
# with sg13g2_buf_4 as driver and 10 fF as load.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# The bench runs the partition inside the top, whose line store uses this memory.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

# Committed views of the partition, copied from the hand-off by make views
[[rebuilt]]
committed = "views/vdet_engine/*.lib"
built = "build/handoff/vdet_engine/*.lib"

[[rebuilt]]
committed = "views/vdet_engine/vdet_engine.lef"
built = "build/handoff/vdet_engine/vdet_engine.lef"

# Spare cell map, from the final database
[[rebuilt]]
committed = "views/vdet_engine/vdet_engine.spares.csv"
built = "build/handoff/vdet_engine/vdet_engine.spares.csv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Reset synchronizer, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "the reset port is sampled as data by the partition's own synchronizer"

# Reset bypass, shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode drives the internal reset from the port and the tester holds it inactive while shifting"
