include = "signoff/pcn_tile.limits.toml"
design = "designs/pcn_tile.json"

[files]
synth = "build/pcn_tile/results/asap7/pcn_tile/base/1_2_yosys.v"
odb = "build/pcn_tile/results/asap7/pcn_tile/eco/6_final.odb"
gds = "build/pcn_tile/results/asap7/pcn_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcn_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcn_tile_shift.sdc"]

# POWER WORKLOAD
# Power is taken over the toggle phase of the workload run, which is the peak load.
# Every probe net toggles each cycle there, and every lane carries a selected probe.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "reserved for a test-mode reset bypass, which the tile does not need while the top supplies its reset"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# PORT BUDGETS
# The tile's share of the top's budgets: the top's probe budget of 0.45 ns plus its
# buffer strip, and one top register stage on each side of the lane and control pins.
# The probes' least delay is that of a BUFx2_ASAP7_75t_L, unloaded at the fast corner
# and derated (8.4 ps). The strip's HB4xp67_ASAP7_75t_L takes about 27 ps, and the
# rest is hold margin at the top. The BUFx2 driver gives slews no sharper than it.
[[timing.port]]
name = "probe*"
input_ns = [0.008, 0.55]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "trace_rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "lane*"
output_ns = [0.0, 0.45]
load_ff = 4

[[timing.port]]
name = "trace_clk"
driver = "BUFx2_ASAP7_75t_L"
