include = ["signoff/pcn_top.limits.toml", "signoff/pcn_top.sources.toml"]
design = "designs/pcn_top.json"

[files]
synth = "build/pcn_top/results/asap7/pcn_top/base/1_2_yosys.v"
odb = "build/pcn_top/results/asap7/pcn_top/base/6_final.odb"
gds = "build/pcn_top/results/asap7/pcn_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcn_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[macro]]
name = "pcn_tile"
gds = "build/pcn_tile/results/asap7/pcn_tile/base/6_final.gds"
lef = "build/pcn_top/tile_views/pcn_tile.lef"
lib = { slow = "build/pcn_top/tile_views/pcn_tile_slow.lib", typical = "build/pcn_top/tile_views/pcn_tile_typical.lib", fast = "build/pcn_top/tile_views/pcn_tile_fast.lib" }

# PORT BUDGETS
# The locked limits give the functional budgets of the probe, lane and AHB ports.
# These entries add the drivers and loads, the ports that the limits leave out, and
# the shift mode, where every port keeps its functional budget or the scan one.
[[timing.port]]
name = "probe*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "trace_lane*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "trace_valid"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "prb_pwr_req"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
