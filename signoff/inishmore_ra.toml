# Top-level sign-off configuration
include = "signoff/inishmore_ra.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/inishmore_ra/synth.v"
odb = "build/inishmore_ra/final.odb"
gds = "build/inishmore_ra/final.gds"

# scan_out leaves site 0's lock-up latch, which opens at the falling edge: the block keeps 3.0 ns after that edge
# (the plan's scan budgets)
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 1.10]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.75]
load_ff = 10

# Ports that the specification gives no budget: clock, reset and test
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/inishmore_ra.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/inishmore_ra.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inishmore_ra.shift.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# Hardened partition, placed four times
[[macro]]
name = "ra_site"
lef = "build/ra_site/views/ra_site.lef"
gds = "build/ra_site/final.gds"
lib = { slow = "build/ra_site/views/ra_site_slow.lib", typical = "build/ra_site/views/ra_site_typ.lib", fast = "build/ra_site/views/ra_site_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_site3/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL ties scan_out low. The top's own scan segments now come between the scan_in ports and site 3, which reads its scan_in only while scan_en is high (the partition's own rtl check proves it with scan_en held low)"

# The reset pin clears the two-flop reset synchronizer at once; its release reaches the rest of the top and the
# partitions only through the synchronizer's second stage
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages[*]_reg"]
reason = "rst_n is asynchronous: it clears both synchronizer stages, which release it two clock edges later"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at the scan chain ends, which hold the last bit over the low phase for the next chain segment"
