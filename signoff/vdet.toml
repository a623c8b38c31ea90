include = "signoff/vdet.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 3

[files]
synth = "build/vdet/synth.v"
def = "build/vdet/final.def"
gds = "build/vdet/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdet.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdet.shift.sdc"]

# The flow platform's copy of this view sets an output load limit that no driver meets, so the kit's own is named.
# The kit's SRAM models delay their inputs through specify blocks, which a reading without delays
# (mutants) leaves undriven, so a plain functional model of the same ports stands in.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "vdet_engine"
lef = "build/vdet_engine/vdet_engine.lef"
gds = "build/vdet_engine/final.gds"
lib = { slow = "build/vdet_engine/vdet_engine_slow.lib", typical = "build/vdet_engine/vdet_engine_typ.lib", fast = "build/vdet_engine/vdet_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first global placement"

# Drivers and loads of every port, as the constraints state them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in functional mode, against core_clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Tester ports in shift mode, against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
