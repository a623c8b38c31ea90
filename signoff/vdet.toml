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
# One view a corner, so both modes are timed with the partition's functional views
lib = { slow = "build/handoff/vdet_engine/vdet_engine_func_slow.lib", typical = "build/handoff/vdet_engine/vdet_engine_func_typ.lib", fast = "build/handoff/vdet_engine/vdet_engine_func_fast.lib" }

# Committed views of the top, copied from the hand-off by make views
[[rebuilt]]
committed = "views/vdet/*.lib"
built = "build/handoff/vdet/*.lib"

[[rebuilt]]
committed = "views/vdet/vdet.lef"
built = "build/handoff/vdet/vdet.lef"

# Spare cell map, from the final database
[[rebuilt]]
committed = "views/vdet/vdet.spares.csv"
built = "build/handoff/vdet/vdet.spares.csv"

# The top is fed from the system interconnect along its south edge, at eight points a net on the
# southmost TopMetal2 strap of that net. The power-grid stage picks them and writes them in this form.
[power]
sources.VDD = [["TopMetal2", 368.82, 41.12], ["TopMetal2", 1075.74, 41.12], ["TopMetal2", 1782.66, 41.12], ["TopMetal2", 2489.58, 41.12], ["TopMetal2", 3196.50, 41.12], ["TopMetal2", 3903.42, 41.12], ["TopMetal2", 4610.34, 41.12], ["TopMetal2", 5317.26, 41.12]]
sources.VSS = [["TopMetal2", 368.82, 21.12], ["TopMetal2", 1075.74, 21.12], ["TopMetal2", 1782.66, 21.12], ["TopMetal2", 2489.58, 21.12], ["TopMetal2", 3196.50, 21.12], ["TopMetal2", 3903.42, 21.12], ["TopMetal2", 4610.34, 21.12], ["TopMetal2", 5317.26, 21.12]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes from one clock tree to another, open while the launching clock is low"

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

# Reset ports
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
to = ["u_clk_rst.u_core_sync.stage", "u_clk_rst.u_axi_sync.stage"]
modes = ["func"]
reason = "the core and AXI reset ports are sampled as data by two-stage synchronizers, which assert the domains' resets synchronously"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_engine*.core_rst_n"]
modes = ["func"]
reason = "each partition samples the reset port with its own two-stage synchronizer, which the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi_regs.axi_rvalid", "u_axi_regs.axi_bvalid"]
modes = ["func"]
reason = "the AXI reset port clears the two response valids as it falls, as AXI asks of a slave in reset, and the AXI domain's synchronized reset, ANDed with the port, releases them on axi_clk"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_clk_rst.u_pix_sync.stage"]
modes = ["func"]
reason = "the pixel reset is asserted asynchronously and released through its synchronizer"

# Reset bridges of the pixel FIFO
[[crossing]]
scheme = "reset"
from = ["u_clk_rst.core_port_later", "u_clk_rst.u_core_sync.stage[1]"]
to = ["u_pix_cdc.u_core_rst_bridge.stage"]
modes = ["func"]
reason = "a core reset clears the FIFO's write side through a reset synchronizer in the pixel domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_pix_sync.stage[1]"]
to = ["u_pix_cdc.u_pix_rst_bridge.stage"]
modes = ["func"]
reason = "a pixel reset is sampled as data on core_clk and stops the FIFO's pops and clears its read pointer synchronously, two stages before the write pointer that it clears can pass the pointer's synchronizers"

# Pixel FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_pix_cdc.write_gray"]
to = ["u_pix_cdc.g_gray_sync*"]
modes = ["func"]
stages = 4
reason = "the FIFO's write pointer crosses in Gray code through four-stage synchronizers; the clear of a pixel reset, which is not a Gray step, reaches the read side only while the sampled pixel reset blocks it"

[[crossing]]
scheme = "qualified"
from = ["u_pix_cdc.g_entry*"]
to = ["u_pix_cdc.fifo_data", "u_pix_cdc.fifo_frame_start", "u_pix_cdc.fifo_line_start"]
modes = ["func"]
reason = "an entry is read only after the synchronized write pointer shows it written, and it holds until the pointer wraps"

# The top holds over 10,000 cells, so its decks run the main rules as a release does; the partitions
# run the extra rules in their own sign-off. The GDS holds the project's own fill, so the kit's density
# rules run too.
[decks]
extra_rules = false
density = true
