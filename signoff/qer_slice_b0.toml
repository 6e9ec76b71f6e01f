# Session slice, revision B0
# The A0 limits are copied here rather than included: an included max_slew_ns cannot be set again,
# [limits] has no key for slew or hold uncertainty, and of two entries for clk the included one binds.
# Every value is A0's but the two of the aging guard band, each marked B0.
kind = "block"
kit = "asap7"
# ceiling: twice the planned 20,000 cells of one slice
cells = 40000
design = "designs/qer_slice.json"

# A0's routed slice, where the ECO starts, and the ECO's own folder
[vars]
a0 = "build/qer_slice"
b0 = "build/qer_slice_b0"

# B0: maximum data transition 110 ps (A0: 150 ps)
[timing]
max_slew_ns = 0.110

# core clock, 1.06 GHz; B0: hold uncertainty 10 ps (A0: 5 ps)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

# scan shift, 100 MHz; B0: hold uncertainty 10 ps (A0: 5 ps)
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# the slice's share of the 3% static drop per rail; the top holds the rest
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power window as A0's: the workload run's last phase, one word in eight cycles on average (A0's configuration gives
# the reason). Release 1.0 ran without it, so S7 read the power of the whole workload run, 79.9 mW against 76.7 mW.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
from_ns = "share_start_ns"
to_ns = "share_end_ns"

# outline at the specification's 54% slice utilization, unchanged by the ECO
[[goal]]
figure = "die_area_um2"
max = 17230

# Port budgets at the slice's edge: the top's tap registers take 40% of the period outside every port
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# B0 constraints: A0's, then the guard band
[[mode]]
name = "func"
sdc = ["constraints/b0/qer_slice_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/qer_slice_b0_shift.sdc"]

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

# RTL is frozen, so A0's synthesized netlist stands; the layout is the ECO's
[files]
synth = "build/qer_slice/synth.v"
def = "$b0/final.def"
gds = "$b0/final.gds"

# B0 is an ECO on A0's routed slice: the clock tree, ports and logic stay as A0 has them
# The base layers are left out because the ECO refills the rows around its new cells. Placement is
# left out because a resized cell may shift to fit, as hold6403 did by 0.108 um on the S5 slice;
# scripts/eco_count.py holds every change, moves included, to 3% of the instances.
[frozen]
start = "$a0/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "revision B0 is a timing ECO on the routed A0 slice"

