# Enforcer top, revision B0
# The A0 limits are copied here rather than included: an included max_slew_ns cannot be set again,
# [limits] has no key for slew or hold uncertainty, and of two entries for a clock the included one
# binds. Every value is A0's but the two of the aging guard band, each marked B0.
kind = "block"
kit = "asap7"
# ceiling: twice the planned 17,000 cells of the top's own logic
cells = 34000
design = "designs/qer_top.json"

# B0: maximum data transition 110 ps (A0: 150 ps)
[timing]
max_slew_ns = 0.110
# crossings between clk and clk_cfg, and asynchronous resets
max_delay_ns = 0.943

# core clock, 1.06 GHz; B0: hold uncertainty 10 ps (A0: 5 ps)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

# register-port clock, 200 MHz, asynchronous to clk; B0: hold uncertainty 10 ps (A0: 5 ps)
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

# scan shift, 100 MHz, every clock; B0: hold uncertainty 10 ps (A0: 5 ps)
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# descriptors from the packet parser, north edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# verdicts to the traffic manager, south edge
[[timing.port]]
name = "vrd_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# usage reports to the DMA, east end
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# register port, east end, on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# the top's share of the 3% static drop per rail; each slice holds the rest
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload: one descriptor accepted every cycle
[[goal]]
figure = "bench_accepted_per_cycle"
min = 1.0

# fixed verdict latency, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# outline at RTL freeze, unchanged by the ECO: eight slices at 54% utilization in one row,
# channels of at most 12 um, the bands and east end as routed (949.97 x
# 196.56 um), with 1% for a band to grow during closure
[[goal]]
figure = "die_area_um2"
max = 188600


# The slice's B0 views, A0's routed top where the ECO starts, and the ECO's own folder
[vars]
slice_views = "build/qer_slice_b0"
a0 = "build/qer_top"
b0 = "build/qer_top_b0"

# Functional pins keep their budgets in shift mode
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "vrd_*"
modes = ["shift"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Scan pins: the tester gets 40% of the chain's clock period in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# B0 constraints: A0's, then the guard band
[[mode]]
name = "func"
sdc = ["constraints/b0/qer_top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/qer_top_b0_shift.sdc"]

# Memories inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Session slice B0, hardened at its own level, with the verdict of its own B0 run
[[macro]]
name = "qer_slice"
lef = "$slice_views/qer_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/qer_slice_slow.lib", typical = "$slice_views/qer_slice_typical.lib", fast = "$slice_views/qer_slice_fast.lib" }
report = "build/signoff/qer_slice_b0/report.json"

# Register-port request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "the request flop is set on clk_cfg and read by the core only through a two-flop synchronizer"

# Core acknowledge and busy back to the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_engine.core_ack", "u_cmd_engine.core_busy"]
reason = "levels set on clk and read by the clk_cfg side only through two-flop synchronizers"

# Command fields held for the core
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "captured on clk_cfg before the request flop rises and held until the core's acknowledge falls; the core reads them only after its request synchronizer has seen the request"

# Read data held for the register port
[[crossing]]
scheme = "qualified"
from = ["u_cmd_engine.core_rdata"]
reason = "written on clk before the core's acknowledge rises and held until the request falls; the clk_cfg side captures them only after its acknowledge synchronizer has seen the acknowledge"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer in the domain that uses it"

# Scan flops and chains are put in by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan, stitches the chains after global placement and gates every scan port with scan_en at the east edge; the RTL ties scan_out low and leaves the slices' scan_in unread, so scan_in is held low with scan_en"

# Supply fed at the flip-chip bumps, each rail on a 50 um grid, the rails 25 um apart
[[allow]]
what = "constant_output"
names = ["rpt_data[40]", "rpt_data[41]", "rpt_data[42]", "rpt_data[43]", "rpt_data[44]", "rpt_data[45]", "rpt_data[46]", "rpt_data[47]", "rpt_data[60]", "rpt_data[61]"]
reason = "reserved bits of the report word, zero by the interface specification's report format"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port's addresses are byte addresses of 32-bit registers, so the two low bits are ignored by the interface specification's register map"

[power]
# Bump feed points, written by scripts/power_sources.py from the top's placed DEF
sources.VDD = [
  ["M9", 12.932, 5.040],
  ["M9", 12.932, 9.040],
  ["M9", 12.932, 13.040],
  ["M9", 12.932, 17.040],
  ["M9", 12.932, 21.040],
  ["M9", 12.932, 55.040],
  ["M9", 12.932, 59.040],
  ["M9", 12.932, 63.040],
  ["M9", 12.932, 67.040],
  ["M9", 12.932, 71.040],
  ["M9", 12.932, 105.040],
  ["M9", 12.932, 109.040],
  ["M9", 12.932, 113.040],
  ["M9", 12.932, 117.040],
  ["M9", 12.932, 121.040],
  ["M9", 12.932, 155.040],
  ["M9", 12.932, 159.040],
  ["M9", 12.932, 163.040],
  ["M9", 12.932, 167.040],
  ["M9", 12.932, 171.040],
  ["M9", 62.932, 5.040],
  ["M9", 62.932, 9.040],
  ["M9", 62.932, 13.040],
  ["M9", 62.932, 17.040],
  ["M9", 62.932, 21.040],
  ["M9", 62.932, 55.040],
  ["M9", 62.932, 59.040],
  ["M9", 62.932, 63.040],
  ["M9", 62.932, 67.040],
  ["M9", 62.932, 71.040],
  ["M9", 62.932, 105.040],
  ["M9", 62.932, 109.040],
  ["M9", 62.932, 113.040],
  ["M9", 62.932, 117.040],
  ["M9", 62.932, 121.040],
  ["M9", 62.932, 155.040],
  ["M9", 62.932, 159.040],
  ["M9", 62.932, 163.040],
  ["M9", 62.932, 167.040],
  ["M9", 62.932, 171.040],
  ["M9", 112.932, 5.040],
  ["M9", 112.932, 9.040],
  ["M9", 112.932, 13.040],
  ["M9", 112.932, 17.040],
  ["M9", 112.932, 21.040],
  ["M9", 112.932, 55.040],
  ["M9", 112.932, 59.040],
  ["M9", 112.932, 63.040],
  ["M9", 112.932, 67.040],
  ["M9", 112.932, 71.040],
  ["M9", 112.932, 105.040],
  ["M9", 112.932, 109.040],
  ["M9", 112.932, 113.040],
  ["M9", 112.932, 117.040],
  ["M9", 112.932, 121.040],
  ["M9", 112.932, 155.040],
  ["M9", 112.932, 159.040],
  ["M9", 112.932, 163.040],
  ["M9", 112.932, 167.040],
  ["M9", 112.932, 171.040],
  ["M9", 162.932, 5.040],
  ["M9", 162.932, 9.040],
  ["M9", 162.932, 13.040],
  ["M9", 162.932, 17.040],
  ["M9", 162.932, 21.040],
  ["M9", 162.932, 55.040],
  ["M9", 162.932, 59.040],
  ["M9", 162.932, 63.040],
  ["M9", 162.932, 67.040],
  ["M9", 162.932, 71.040],
  ["M9", 162.932, 105.040],
  ["M9", 162.932, 109.040],
  ["M9", 162.932, 113.040],
  ["M9", 162.932, 117.040],
  ["M9", 162.932, 121.040],
  ["M9", 162.932, 155.040],
  ["M9", 162.932, 159.040],
  ["M9", 162.932, 163.040],
  ["M9", 162.932, 167.040],
  ["M9", 162.932, 171.040],
  ["M9", 212.932, 5.040],
  ["M9", 212.932, 9.040],
  ["M9", 212.932, 13.040],
  ["M9", 212.932, 17.040],
  ["M9", 212.932, 21.040],
  ["M9", 212.932, 55.040],
  ["M9", 212.932, 59.040],
  ["M9", 212.932, 63.040],
  ["M9", 212.932, 67.040],
  ["M9", 212.932, 71.040],
  ["M9", 212.932, 105.040],
  ["M9", 212.932, 109.040],
  ["M9", 212.932, 113.040],
  ["M9", 212.932, 117.040],
  ["M9", 212.932, 121.040],
  ["M9", 212.932, 155.040],
  ["M9", 212.932, 159.040],
  ["M9", 212.932, 163.040],
  ["M9", 212.932, 167.040],
  ["M9", 212.932, 171.040],
  ["M9", 262.932, 5.040],
  ["M9", 262.932, 9.040],
  ["M9", 262.932, 13.040],
  ["M9", 262.932, 17.040],
  ["M9", 262.932, 21.040],
  ["M9", 262.932, 55.040],
  ["M9", 262.932, 59.040],
  ["M9", 262.932, 63.040],
  ["M9", 262.932, 67.040],
  ["M9", 262.932, 71.040],
  ["M9", 262.932, 105.040],
  ["M9", 262.932, 109.040],
  ["M9", 262.932, 113.040],
  ["M9", 262.932, 117.040],
  ["M9", 262.932, 121.040],
  ["M9", 262.932, 155.040],
  ["M9", 262.932, 159.040],
  ["M9", 262.932, 163.040],
  ["M9", 262.932, 167.040],
  ["M9", 262.932, 171.040],
  ["M9", 312.932, 5.040],
  ["M9", 312.932, 9.040],
  ["M9", 312.932, 13.040],
  ["M9", 312.932, 17.040],
  ["M9", 312.932, 21.040],
  ["M9", 312.932, 55.040],
  ["M9", 312.932, 59.040],
  ["M9", 312.932, 63.040],
  ["M9", 312.932, 67.040],
  ["M9", 312.932, 71.040],
  ["M9", 312.932, 105.040],
  ["M9", 312.932, 109.040],
  ["M9", 312.932, 113.040],
  ["M9", 312.932, 117.040],
  ["M9", 312.932, 121.040],
  ["M9", 312.932, 155.040],
  ["M9", 312.932, 159.040],
  ["M9", 312.932, 163.040],
  ["M9", 312.932, 167.040],
  ["M9", 312.932, 171.040],
  ["M9", 362.932, 5.040],
  ["M9", 362.932, 9.040],
  ["M9", 362.932, 13.040],
  ["M9", 362.932, 17.040],
  ["M9", 362.932, 21.040],
  ["M9", 362.932, 55.040],
  ["M9", 362.932, 59.040],
  ["M9", 362.932, 63.040],
  ["M9", 362.932, 67.040],
  ["M9", 362.932, 71.040],
  ["M9", 362.932, 105.040],
  ["M9", 362.932, 109.040],
  ["M9", 362.932, 113.040],
  ["M9", 362.932, 117.040],
  ["M9", 362.932, 121.040],
  ["M9", 362.932, 155.040],
  ["M9", 362.932, 159.040],
  ["M9", 362.932, 163.040],
  ["M9", 362.932, 167.040],
  ["M9", 362.932, 171.040],
  ["M9", 412.932, 5.040],
  ["M9", 412.932, 9.040],
  ["M9", 412.932, 13.040],
  ["M9", 412.932, 17.040],
  ["M9", 412.932, 21.040],
  ["M9", 412.932, 55.040],
  ["M9", 412.932, 59.040],
  ["M9", 412.932, 63.040],
  ["M9", 412.932, 67.040],
  ["M9", 412.932, 71.040],
  ["M9", 412.932, 105.040],
  ["M9", 412.932, 109.040],
  ["M9", 412.932, 113.040],
  ["M9", 412.932, 117.040],
  ["M9", 412.932, 121.040],
  ["M9", 412.932, 155.040],
  ["M9", 412.932, 159.040],
  ["M9", 412.932, 163.040],
  ["M9", 412.932, 167.040],
  ["M9", 412.932, 171.040],
  ["M9", 462.932, 5.040],
  ["M9", 462.932, 9.040],
  ["M9", 462.932, 13.040],
  ["M9", 462.932, 17.040],
  ["M9", 462.932, 21.040],
  ["M9", 462.932, 55.040],
  ["M9", 462.932, 59.040],
  ["M9", 462.932, 63.040],
  ["M9", 462.932, 67.040],
  ["M9", 462.932, 71.040],
  ["M9", 462.932, 105.040],
  ["M9", 462.932, 109.040],
  ["M9", 462.932, 113.040],
  ["M9", 462.932, 117.040],
  ["M9", 462.932, 121.040],
  ["M9", 462.932, 155.040],
  ["M9", 462.932, 159.040],
  ["M9", 462.932, 163.040],
  ["M9", 462.932, 167.040],
  ["M9", 462.932, 171.040],
  ["M9", 512.932, 5.040],
  ["M9", 512.932, 9.040],
  ["M9", 512.932, 13.040],
  ["M9", 512.932, 17.040],
  ["M9", 512.932, 21.040],
  ["M9", 512.932, 55.040],
  ["M9", 512.932, 59.040],
  ["M9", 512.932, 63.040],
  ["M9", 512.932, 67.040],
  ["M9", 512.932, 71.040],
  ["M9", 512.932, 105.040],
  ["M9", 512.932, 109.040],
  ["M9", 512.932, 113.040],
  ["M9", 512.932, 117.040],
  ["M9", 512.932, 121.040],
  ["M9", 512.932, 155.040],
  ["M9", 512.932, 159.040],
  ["M9", 512.932, 163.040],
  ["M9", 512.932, 167.040],
  ["M9", 512.932, 171.040],
  ["M9", 562.932, 5.040],
  ["M9", 562.932, 9.040],
  ["M9", 562.932, 13.040],
  ["M9", 562.932, 17.040],
  ["M9", 562.932, 21.040],
  ["M9", 562.932, 55.040],
  ["M9", 562.932, 59.040],
  ["M9", 562.932, 63.040],
  ["M9", 562.932, 67.040],
  ["M9", 562.932, 71.040],
  ["M9", 562.932, 105.040],
  ["M9", 562.932, 109.040],
  ["M9", 562.932, 113.040],
  ["M9", 562.932, 117.040],
  ["M9", 562.932, 121.040],
  ["M9", 562.932, 155.040],
  ["M9", 562.932, 159.040],
  ["M9", 562.932, 163.040],
  ["M9", 562.932, 167.040],
  ["M9", 562.932, 171.040],
  ["M9", 612.932, 5.040],
  ["M9", 612.932, 9.040],
  ["M9", 612.932, 13.040],
  ["M9", 612.932, 17.040],
  ["M9", 612.932, 21.040],
  ["M9", 612.932, 55.040],
  ["M9", 612.932, 59.040],
  ["M9", 612.932, 63.040],
  ["M9", 612.932, 67.040],
  ["M9", 612.932, 71.040],
  ["M9", 612.932, 105.040],
  ["M9", 612.932, 109.040],
  ["M9", 612.932, 113.040],
  ["M9", 612.932, 117.040],
  ["M9", 612.932, 121.040],
  ["M9", 612.932, 155.040],
  ["M9", 612.932, 159.040],
  ["M9", 612.932, 163.040],
  ["M9", 612.932, 167.040],
  ["M9", 612.932, 171.040],
  ["M9", 662.932, 5.040],
  ["M9", 662.932, 9.040],
  ["M9", 662.932, 13.040],
  ["M9", 662.932, 17.040],
  ["M9", 662.932, 21.040],
  ["M9", 662.932, 55.040],
  ["M9", 662.932, 59.040],
  ["M9", 662.932, 63.040],
  ["M9", 662.932, 67.040],
  ["M9", 662.932, 71.040],
  ["M9", 662.932, 105.040],
  ["M9", 662.932, 109.040],
  ["M9", 662.932, 113.040],
  ["M9", 662.932, 117.040],
  ["M9", 662.932, 121.040],
  ["M9", 662.932, 155.040],
  ["M9", 662.932, 159.040],
  ["M9", 662.932, 163.040],
  ["M9", 662.932, 167.040],
  ["M9", 662.932, 171.040],
  ["M9", 712.932, 5.040],
  ["M9", 712.932, 9.040],
  ["M9", 712.932, 13.040],
  ["M9", 712.932, 17.040],
  ["M9", 712.932, 21.040],
  ["M9", 712.932, 55.040],
  ["M9", 712.932, 59.040],
  ["M9", 712.932, 63.040],
  ["M9", 712.932, 67.040],
  ["M9", 712.932, 71.040],
  ["M9", 712.932, 105.040],
  ["M9", 712.932, 109.040],
  ["M9", 712.932, 113.040],
  ["M9", 712.932, 117.040],
  ["M9", 712.932, 121.040],
  ["M9", 712.932, 155.040],
  ["M9", 712.932, 159.040],
  ["M9", 712.932, 163.040],
  ["M9", 712.932, 167.040],
  ["M9", 712.932, 171.040],
  ["M9", 762.932, 5.040],
  ["M9", 762.932, 9.040],
  ["M9", 762.932, 13.040],
  ["M9", 762.932, 17.040],
  ["M9", 762.932, 21.040],
  ["M9", 762.932, 55.040],
  ["M9", 762.932, 59.040],
  ["M9", 762.932, 63.040],
  ["M9", 762.932, 67.040],
  ["M9", 762.932, 71.040],
  ["M9", 762.932, 105.040],
  ["M9", 762.932, 109.040],
  ["M9", 762.932, 113.040],
  ["M9", 762.932, 117.040],
  ["M9", 762.932, 121.040],
  ["M9", 762.932, 155.040],
  ["M9", 762.932, 159.040],
  ["M9", 762.932, 163.040],
  ["M9", 762.932, 167.040],
  ["M9", 762.932, 171.040],
  ["M9", 812.932, 5.040],
  ["M9", 812.932, 9.040],
  ["M9", 812.932, 13.040],
  ["M9", 812.932, 17.040],
  ["M9", 812.932, 21.040],
  ["M9", 812.932, 55.040],
  ["M9", 812.932, 59.040],
  ["M9", 812.932, 63.040],
  ["M9", 812.932, 67.040],
  ["M9", 812.932, 71.040],
  ["M9", 812.932, 105.040],
  ["M9", 812.932, 109.040],
  ["M9", 812.932, 113.040],
  ["M9", 812.932, 117.040],
  ["M9", 812.932, 121.040],
  ["M9", 812.932, 155.040],
  ["M9", 812.932, 159.040],
  ["M9", 812.932, 163.040],
  ["M9", 812.932, 167.040],
  ["M9", 812.932, 171.040],
  ["M9", 862.932, 5.040],
  ["M9", 862.932, 9.040],
  ["M9", 862.932, 13.040],
  ["M9", 862.932, 17.040],
  ["M9", 862.932, 21.040],
  ["M9", 862.932, 55.040],
  ["M9", 862.932, 59.040],
  ["M9", 862.932, 63.040],
  ["M9", 862.932, 67.040],
  ["M9", 862.932, 71.040],
  ["M9", 862.932, 105.040],
  ["M9", 862.932, 109.040],
  ["M9", 862.932, 113.040],
  ["M9", 862.932, 117.040],
  ["M9", 862.932, 121.040],
  ["M9", 862.932, 155.040],
  ["M9", 862.932, 159.040],
  ["M9", 862.932, 163.040],
  ["M9", 862.932, 167.040],
  ["M9", 862.932, 171.040],
  ["M9", 912.932, 5.040],
  ["M9", 912.932, 9.040],
  ["M9", 912.932, 13.040],
  ["M9", 912.932, 17.040],
  ["M9", 912.932, 21.040],
  ["M9", 912.932, 55.040],
  ["M9", 912.932, 59.040],
  ["M9", 912.932, 63.040],
  ["M9", 912.932, 67.040],
  ["M9", 912.932, 71.040],
  ["M9", 912.932, 105.040],
  ["M9", 912.932, 109.040],
  ["M9", 912.932, 113.040],
  ["M9", 912.932, 117.040],
  ["M9", 912.932, 121.040],
  ["M9", 912.932, 155.040],
  ["M9", 912.932, 159.040],
  ["M9", 912.932, 163.040],
  ["M9", 912.932, 167.040],
  ["M9", 912.932, 171.040],
]
sources.VSS = [
  ["M9", 37.932, 30.040],
  ["M9", 37.932, 34.040],
  ["M9", 37.932, 38.040],
  ["M9", 37.932, 42.040],
  ["M9", 37.932, 46.040],
  ["M9", 37.932, 80.040],
  ["M9", 37.932, 84.040],
  ["M9", 37.932, 88.040],
  ["M9", 37.932, 92.040],
  ["M9", 37.932, 96.040],
  ["M9", 37.932, 130.040],
  ["M9", 37.932, 134.040],
  ["M9", 37.932, 138.040],
  ["M9", 37.932, 142.040],
  ["M9", 37.932, 146.040],
  ["M9", 37.932, 180.040],
  ["M9", 37.932, 184.040],
  ["M9", 37.932, 188.040],
  ["M9", 37.932, 192.040],
  ["M9", 87.932, 30.040],
  ["M9", 87.932, 34.040],
  ["M9", 87.932, 38.040],
  ["M9", 87.932, 42.040],
  ["M9", 87.932, 46.040],
  ["M9", 87.932, 80.040],
  ["M9", 87.932, 84.040],
  ["M9", 87.932, 88.040],
  ["M9", 87.932, 92.040],
  ["M9", 87.932, 96.040],
  ["M9", 87.932, 130.040],
  ["M9", 87.932, 134.040],
  ["M9", 87.932, 138.040],
  ["M9", 87.932, 142.040],
  ["M9", 87.932, 146.040],
  ["M9", 87.932, 180.040],
  ["M9", 87.932, 184.040],
  ["M9", 87.932, 188.040],
  ["M9", 87.932, 192.040],
  ["M9", 137.932, 30.040],
  ["M9", 137.932, 34.040],
  ["M9", 137.932, 38.040],
  ["M9", 137.932, 42.040],
  ["M9", 137.932, 46.040],
  ["M9", 137.932, 80.040],
  ["M9", 137.932, 84.040],
  ["M9", 137.932, 88.040],
  ["M9", 137.932, 92.040],
  ["M9", 137.932, 96.040],
  ["M9", 137.932, 130.040],
  ["M9", 137.932, 134.040],
  ["M9", 137.932, 138.040],
  ["M9", 137.932, 142.040],
  ["M9", 137.932, 146.040],
  ["M9", 137.932, 180.040],
  ["M9", 137.932, 184.040],
  ["M9", 137.932, 188.040],
  ["M9", 137.932, 192.040],
  ["M9", 187.932, 30.040],
  ["M9", 187.932, 34.040],
  ["M9", 187.932, 38.040],
  ["M9", 187.932, 42.040],
  ["M9", 187.932, 46.040],
  ["M9", 187.932, 80.040],
  ["M9", 187.932, 84.040],
  ["M9", 187.932, 88.040],
  ["M9", 187.932, 92.040],
  ["M9", 187.932, 96.040],
  ["M9", 187.932, 130.040],
  ["M9", 187.932, 134.040],
  ["M9", 187.932, 138.040],
  ["M9", 187.932, 142.040],
  ["M9", 187.932, 146.040],
  ["M9", 187.932, 180.040],
  ["M9", 187.932, 184.040],
  ["M9", 187.932, 188.040],
  ["M9", 187.932, 192.040],
  ["M9", 237.932, 30.040],
  ["M9", 237.932, 34.040],
  ["M9", 237.932, 38.040],
  ["M9", 237.932, 42.040],
  ["M9", 237.932, 46.040],
  ["M9", 237.932, 80.040],
  ["M9", 237.932, 84.040],
  ["M9", 237.932, 88.040],
  ["M9", 237.932, 92.040],
  ["M9", 237.932, 96.040],
  ["M9", 237.932, 130.040],
  ["M9", 237.932, 134.040],
  ["M9", 237.932, 138.040],
  ["M9", 237.932, 142.040],
  ["M9", 237.932, 146.040],
  ["M9", 237.932, 180.040],
  ["M9", 237.932, 184.040],
  ["M9", 237.932, 188.040],
  ["M9", 237.932, 192.040],
  ["M9", 287.932, 30.040],
  ["M9", 287.932, 34.040],
  ["M9", 287.932, 38.040],
  ["M9", 287.932, 42.040],
  ["M9", 287.932, 46.040],
  ["M9", 287.932, 80.040],
  ["M9", 287.932, 84.040],
  ["M9", 287.932, 88.040],
  ["M9", 287.932, 92.040],
  ["M9", 287.932, 96.040],
  ["M9", 287.932, 130.040],
  ["M9", 287.932, 134.040],
  ["M9", 287.932, 138.040],
  ["M9", 287.932, 142.040],
  ["M9", 287.932, 146.040],
  ["M9", 287.932, 180.040],
  ["M9", 287.932, 184.040],
  ["M9", 287.932, 188.040],
  ["M9", 287.932, 192.040],
  ["M9", 337.932, 30.040],
  ["M9", 337.932, 34.040],
  ["M9", 337.932, 38.040],
  ["M9", 337.932, 42.040],
  ["M9", 337.932, 46.040],
  ["M9", 337.932, 80.040],
  ["M9", 337.932, 84.040],
  ["M9", 337.932, 88.040],
  ["M9", 337.932, 92.040],
  ["M9", 337.932, 96.040],
  ["M9", 337.932, 130.040],
  ["M9", 337.932, 134.040],
  ["M9", 337.932, 138.040],
  ["M9", 337.932, 142.040],
  ["M9", 337.932, 146.040],
  ["M9", 337.932, 180.040],
  ["M9", 337.932, 184.040],
  ["M9", 337.932, 188.040],
  ["M9", 337.932, 192.040],
  ["M9", 387.932, 30.040],
  ["M9", 387.932, 34.040],
  ["M9", 387.932, 38.040],
  ["M9", 387.932, 42.040],
  ["M9", 387.932, 46.040],
  ["M9", 387.932, 80.040],
  ["M9", 387.932, 84.040],
  ["M9", 387.932, 88.040],
  ["M9", 387.932, 92.040],
  ["M9", 387.932, 96.040],
  ["M9", 387.932, 130.040],
  ["M9", 387.932, 134.040],
  ["M9", 387.932, 138.040],
  ["M9", 387.932, 142.040],
  ["M9", 387.932, 146.040],
  ["M9", 387.932, 180.040],
  ["M9", 387.932, 184.040],
  ["M9", 387.932, 188.040],
  ["M9", 387.932, 192.040],
  ["M9", 437.932, 30.040],
  ["M9", 437.932, 34.040],
  ["M9", 437.932, 38.040],
  ["M9", 437.932, 42.040],
  ["M9", 437.932, 46.040],
  ["M9", 437.932, 80.040],
  ["M9", 437.932, 84.040],
  ["M9", 437.932, 88.040],
  ["M9", 437.932, 92.040],
  ["M9", 437.932, 96.040],
  ["M9", 437.932, 130.040],
  ["M9", 437.932, 134.040],
  ["M9", 437.932, 138.040],
  ["M9", 437.932, 142.040],
  ["M9", 437.932, 146.040],
  ["M9", 437.932, 180.040],
  ["M9", 437.932, 184.040],
  ["M9", 437.932, 188.040],
  ["M9", 437.932, 192.040],
  ["M9", 487.932, 30.040],
  ["M9", 487.932, 34.040],
  ["M9", 487.932, 38.040],
  ["M9", 487.932, 42.040],
  ["M9", 487.932, 46.040],
  ["M9", 487.932, 80.040],
  ["M9", 487.932, 84.040],
  ["M9", 487.932, 88.040],
  ["M9", 487.932, 92.040],
  ["M9", 487.932, 96.040],
  ["M9", 487.932, 130.040],
  ["M9", 487.932, 134.040],
  ["M9", 487.932, 138.040],
  ["M9", 487.932, 142.040],
  ["M9", 487.932, 146.040],
  ["M9", 487.932, 180.040],
  ["M9", 487.932, 184.040],
  ["M9", 487.932, 188.040],
  ["M9", 487.932, 192.040],
  ["M9", 537.932, 30.040],
  ["M9", 537.932, 34.040],
  ["M9", 537.932, 38.040],
  ["M9", 537.932, 42.040],
  ["M9", 537.932, 46.040],
  ["M9", 537.932, 80.040],
  ["M9", 537.932, 84.040],
  ["M9", 537.932, 88.040],
  ["M9", 537.932, 92.040],
  ["M9", 537.932, 96.040],
  ["M9", 537.932, 130.040],
  ["M9", 537.932, 134.040],
  ["M9", 537.932, 138.040],
  ["M9", 537.932, 142.040],
  ["M9", 537.932, 146.040],
  ["M9", 537.932, 180.040],
  ["M9", 537.932, 184.040],
  ["M9", 537.932, 188.040],
  ["M9", 537.932, 192.040],
  ["M9", 587.932, 30.040],
  ["M9", 587.932, 34.040],
  ["M9", 587.932, 38.040],
  ["M9", 587.932, 42.040],
  ["M9", 587.932, 46.040],
  ["M9", 587.932, 80.040],
  ["M9", 587.932, 84.040],
  ["M9", 587.932, 88.040],
  ["M9", 587.932, 92.040],
  ["M9", 587.932, 96.040],
  ["M9", 587.932, 130.040],
  ["M9", 587.932, 134.040],
  ["M9", 587.932, 138.040],
  ["M9", 587.932, 142.040],
  ["M9", 587.932, 146.040],
  ["M9", 587.932, 180.040],
  ["M9", 587.932, 184.040],
  ["M9", 587.932, 188.040],
  ["M9", 587.932, 192.040],
  ["M9", 637.932, 30.040],
  ["M9", 637.932, 34.040],
  ["M9", 637.932, 38.040],
  ["M9", 637.932, 42.040],
  ["M9", 637.932, 46.040],
  ["M9", 637.932, 80.040],
  ["M9", 637.932, 84.040],
  ["M9", 637.932, 88.040],
  ["M9", 637.932, 92.040],
  ["M9", 637.932, 96.040],
  ["M9", 637.932, 130.040],
  ["M9", 637.932, 134.040],
  ["M9", 637.932, 138.040],
  ["M9", 637.932, 142.040],
  ["M9", 637.932, 146.040],
  ["M9", 637.932, 180.040],
  ["M9", 637.932, 184.040],
  ["M9", 637.932, 188.040],
  ["M9", 637.932, 192.040],
  ["M9", 687.932, 30.040],
  ["M9", 687.932, 34.040],
  ["M9", 687.932, 38.040],
  ["M9", 687.932, 42.040],
  ["M9", 687.932, 46.040],
  ["M9", 687.932, 80.040],
  ["M9", 687.932, 84.040],
  ["M9", 687.932, 88.040],
  ["M9", 687.932, 92.040],
  ["M9", 687.932, 96.040],
  ["M9", 687.932, 130.040],
  ["M9", 687.932, 134.040],
  ["M9", 687.932, 138.040],
  ["M9", 687.932, 142.040],
  ["M9", 687.932, 146.040],
  ["M9", 687.932, 180.040],
  ["M9", 687.932, 184.040],
  ["M9", 687.932, 188.040],
  ["M9", 687.932, 192.040],
  ["M9", 737.932, 30.040],
  ["M9", 737.932, 34.040],
  ["M9", 737.932, 38.040],
  ["M9", 737.932, 42.040],
  ["M9", 737.932, 46.040],
  ["M9", 737.932, 80.040],
  ["M9", 737.932, 84.040],
  ["M9", 737.932, 88.040],
  ["M9", 737.932, 92.040],
  ["M9", 737.932, 96.040],
  ["M9", 737.932, 130.040],
  ["M9", 737.932, 134.040],
  ["M9", 737.932, 138.040],
  ["M9", 737.932, 142.040],
  ["M9", 737.932, 146.040],
  ["M9", 737.932, 180.040],
  ["M9", 737.932, 184.040],
  ["M9", 737.932, 188.040],
  ["M9", 737.932, 192.040],
  ["M9", 787.932, 30.040],
  ["M9", 787.932, 34.040],
  ["M9", 787.932, 38.040],
  ["M9", 787.932, 42.040],
  ["M9", 787.932, 46.040],
  ["M9", 787.932, 80.040],
  ["M9", 787.932, 84.040],
  ["M9", 787.932, 88.040],
  ["M9", 787.932, 92.040],
  ["M9", 787.932, 96.040],
  ["M9", 787.932, 130.040],
  ["M9", 787.932, 134.040],
  ["M9", 787.932, 138.040],
  ["M9", 787.932, 142.040],
  ["M9", 787.932, 146.040],
  ["M9", 787.932, 180.040],
  ["M9", 787.932, 184.040],
  ["M9", 787.932, 188.040],
  ["M9", 787.932, 192.040],
  ["M9", 837.932, 30.040],
  ["M9", 837.932, 34.040],
  ["M9", 837.932, 38.040],
  ["M9", 837.932, 42.040],
  ["M9", 837.932, 46.040],
  ["M9", 837.932, 80.040],
  ["M9", 837.932, 84.040],
  ["M9", 837.932, 88.040],
  ["M9", 837.932, 92.040],
  ["M9", 837.932, 96.040],
  ["M9", 837.932, 130.040],
  ["M9", 837.932, 134.040],
  ["M9", 837.932, 138.040],
  ["M9", 837.932, 142.040],
  ["M9", 837.932, 146.040],
  ["M9", 837.932, 180.040],
  ["M9", 837.932, 184.040],
  ["M9", 837.932, 188.040],
  ["M9", 837.932, 192.040],
  ["M9", 887.932, 30.040],
  ["M9", 887.932, 34.040],
  ["M9", 887.932, 38.040],
  ["M9", 887.932, 42.040],
  ["M9", 887.932, 46.040],
  ["M9", 887.932, 80.040],
  ["M9", 887.932, 84.040],
  ["M9", 887.932, 88.040],
  ["M9", 887.932, 92.040],
  ["M9", 887.932, 96.040],
  ["M9", 887.932, 130.040],
  ["M9", 887.932, 134.040],
  ["M9", 887.932, 138.040],
  ["M9", 887.932, 142.040],
  ["M9", 887.932, 146.040],
  ["M9", 887.932, 180.040],
  ["M9", 887.932, 184.040],
  ["M9", 887.932, 188.040],
  ["M9", 887.932, 192.040],
  ["M9", 937.932, 30.040],
  ["M9", 937.932, 34.040],
  ["M9", 937.932, 38.040],
  ["M9", 937.932, 42.040],
  ["M9", 937.932, 46.040],
  ["M9", 937.932, 80.040],
  ["M9", 937.932, 84.040],
  ["M9", 937.932, 88.040],
  ["M9", 937.932, 92.040],
  ["M9", 937.932, 96.040],
  ["M9", 937.932, 130.040],
  ["M9", 937.932, 134.040],
  ["M9", 937.932, 138.040],
  ["M9", 937.932, 142.040],
  ["M9", 937.932, 146.040],
  ["M9", 937.932, 180.040],
  ["M9", 937.932, 184.040],
  ["M9", 937.932, 188.040],
  ["M9", 937.932, 192.040],
]
# End of bump feed points

# RTL is frozen, so A0's synthesized netlist stands; the layout is the ECO's
[files]
synth = "build/qer_top/synth.v"
def = "$b0/final.def"
gds = "$b0/final.gds"

# B0 is an ECO on A0's routed top: slices, clock tree, ports and logic stay as A0 has them
# Placement is left out because a cell that the ECO resizes may have to shift to fit: 4 of the 38
# resized on the R32 top did, which the check counts as moved. scripts/eco_count.py holds every
# change to 3% of the instances.
[frozen]
start = "$a0/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "revision B0 is a timing ECO on the routed A0 top"
