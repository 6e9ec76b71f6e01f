# Session slice, hardened once and placed eight times
include = "signoff/qer_slice.limits.toml"
design = "designs/qer_slice.json"

# Port budgets at the slice's edge: the top's tap registers take 40% of the period outside every port
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[mode]]
name = "func"
sdc = ["constraints/qer_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qer_slice_shift.sdc"]

# Key and policy tables, one per way
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Bucket and counter tables. The shipped model has the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan flops and chains are put in by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches two chains after global placement; the RTL ties scan_out low"

[files]
synth = "build/qer_slice/synth.v"
def = "build/qer_slice/final.def"
gds = "build/qer_slice/final.gds"

# Power window: the workload run's last phase, in which the slice takes one word in eight cycles on average. The top's
# stream is shared among eight slices and the top counts this power once for each of them, so the full-rate phase
# before it gives the throughput figure and not the power.
[power]
from_ns = "share_start_ns"
to_ns = "share_end_ns"
