include = "signoff/pcn_top.limits.toml"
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
