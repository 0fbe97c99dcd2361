include = "signoff/pcn_tile.limits.toml"
design = "designs/pcn_tile.json"

[files]
synth = "build/pcn_tile/results/asap7/pcn_tile/base/1_2_yosys.v"
odb = "build/pcn_tile/results/asap7/pcn_tile/base/6_final.odb"
gds = "build/pcn_tile/results/asap7/pcn_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcn_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcn_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
