# Partition sign-off configuration
include = "signoff/ra_site.limits.toml"
design = "designs/ra_site.json"
patience = 3

[files]
synth = "build/ra_site/synth.v"
odb = "build/ra_site/final.odb"
gds = "build/ra_site/final.gds"

# Partition port budgets, ours: derived in the plan from the top's registers in the cross. The scan ports come
# first: scan_out leaves a lock-up latch that opens at the falling edge, so it keeps 0.8 ns inside after that
# edge, and scan_in has 2.5 ns inside (the plan's scan budgets)
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.35, 5.95]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.30]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.35, 37.25]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.95]
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.35, 29.75]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.35, 5.45]
output_ns = [0.0, 5.45]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.35, 36.75]
output_ns = [0.0, 36.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/ra_site.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ra_site.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ra_site.shift.sdc"]

# SRAMs: own behavioural models with fault injection for the bench
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# The top never offers a partition a word while the partition is in reset, so its readys in reset and in the
# edges of its release are only seen from a bench of its own
[[extra_bench]]
top = "ra_site_tb"
files = ["tb/ra_site_tb.sv"]
plusargs = ["+test=reset"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at the scan chain ends, which hold the last bit over the low phase for the next chain segment"
