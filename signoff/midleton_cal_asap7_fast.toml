include = "signoff/midleton_cal_asap7_fast.limits.toml"
design = "designs/midleton_cal_asap7_fast.json"

[files]
synth = "build/asap7_fast/synth/synth.v"
def = "build/asap7_fast/final.def"
gds = "build/asap7_fast/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/asap7_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7_fast/shift.sdc"]

# BOUNDS AND PORT BUDGETS
# Crossings and reset pins are bounded to one sample period.
[timing]
max_delay_ns = 0.8

# Scan ports leave half of their chain's clock period to the chip, in both modes.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]

# In shift mode the functional ports keep their functional share of the slower period.
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["dither_*"]
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_pct = [0.0, 45.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and are released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_sample_regs.acknowledge", "u_ring_reset_sync.stage2", "u_sample_reset_sync.stage2"]
reason = "request, acknowledge and each domain's reset state cross as single bits through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_addr", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "the request's address, data and direction load only while the handshake is idle and stay until the acknowledge is seen low, also across a ring reset while a write waits out a range switch, and are read once the request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_sample_regs.capture"]
to = ["u_ring_node.hold"]
reason = "the fetch result is held from the acknowledge until the request falls, and the ring side loads it once the acknowledge is synchronized"

# POWER
# The full-load run, over its steady window
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# TARGETS OF THE GRADE
# Utilization at most the specification's 62%, by the formula of the target and by the command's own figure, which
# also counts the taps. Workload power at most release 2.0's energy per sample (13.34 mW at 2.25 GS/s, run r20-asap7)
# at 2.5 GS/s, with 5% on top.
[[goal]]
figure = "utilization_of_core_pct"
value = "100 * cell_area_um2 / core_area_um2"
max = 62.0

[[goal]]
figure = "utilisation_pct"
max = 62.0

[[goal]]
figure = "power_mw"
max = 15.5

[[goal]]
figure = "setup_slack_ns"
min = 0.0
