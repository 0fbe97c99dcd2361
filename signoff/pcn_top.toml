include = ["signoff/pcn_top.limits.toml", "signoff/pcn_top.sources.toml"]
design = "designs/pcn_top.json"
# patience multiplies every tool's time-out. The top's exceptions audit runs in one
# OpenSTA session for each mode, over about 35,000 SDC commands and 8,878 ports, and
# needs more than the hour that the default of 3 gives it on a 2.0 GHz core.
patience = 6

[files]
synth = "build/pcn_top/results/asap7/pcn_top/base/1_2_yosys.v"
odb = "build/pcn_top/results/asap7/pcn_top/eco/6_final.odb"
gds = "build/pcn_top/results/asap7/pcn_top/eco/6_final.gds"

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
gds = "build/pcn_tile/results/asap7/pcn_tile/eco/6_final.gds"
lef = "build/pcn_top/tile_views/pcn_tile.lef"
lib = { slow = "build/pcn_top/tile_views/pcn_tile_slow.lib", typical = "build/pcn_top/tile_views/pcn_tile_typical.lib", fast = "build/pcn_top/tile_views/pcn_tile_fast.lib" }

# POWER WORKLOAD
# Power is taken over the toggle phase of the workload run, which is the peak load.
# Every probe net toggles each cycle there, and every lane carries a selected probe.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes every burst as single transfers, gives every access the same protection and tells a transfer from IDLE and BUSY by htrans[1] alone, as the interface states"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["prb_pwr_ack"]
to = ["u_pwr_ctrl.u_ack_sync.sync_q"]
reason = "the rail acknowledge is asynchronous and passes a two-flop pcn_sync into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["tile_rst_n_q[0]", "u_capture_ctrl.armed", "u_cfg_engine.busy", "u_cfg_engine.cmd_ack", "u_lane_out.trace_valid", "u_mbist.done_toggle", "u_pwr_ctrl.tile_reset", "u_regs.arm", "u_regs.cmd_req"]
reason = "status levels and request and acknowledge toggles, each through a pcn_sync of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pwr_ctrl.iso_q"]
to = ["u_power_sync.sync_q"]
reason = "the isolation enable reaches the trace side's power state through a pcn_sync"

[[crossing]]
scheme = "reset"
from = ["trace_rst_n"]
to = ["u_trace_flag_sync.sync_q", "u_trace_rst_sync.sync_q"]
reason = "trace_rst_n is asserted asynchronously and released through the trace reset synchronizer and the fabric-side flag synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_rst_trace_sync.sync_q"]
reason = "fabric_rst_n also clears the trace-side copy of the fabric reset, released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_word", "u_regs.cmd_tile", "u_regs.cmd_update", "u_regs.cmd_mask", "u_regs.cmd_bist"]
to = ["u_cfg_engine.word_q", "u_cfg_engine.tile_q", "u_cfg_engine.state", "u_cfg_engine.mask_q", "u_cfg_engine.bist_start"]
reason = "command fields are held in the fabric domain from the request toggle to its acknowledge, and the engine loads them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.capture_hold", "u_regs.delay_hold"]
to = ["u_capture_ctrl.mask_q", "u_capture_ctrl.delay"]
reason = "the holding registers are loaded at the arm write and static while armed, and the trace side samples them after the synchronized arm"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_engine.readback", "u_mbist.fail_mask"]
to = ["u_regs.readback_q", "u_regs.bist_mask_q", "u_regs.stat_bist_fail"]
reason = "readback word and fail mask are static from before the acknowledge or done toggle until the next command, and the fabric side loads them after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_pwr_ctrl.iso_q"]
to = ["u_delay_line_*.wdata_q"]
reason = "the isolation enable also changes while the tiles run, on an ack error and asynchronously at fabric_rst_n, so the delay-line write registers can take a clamp output as it changes; such a word is cleared before it reaches the read-data register or trace_lane, by the synchronized isolation enable and after fabric_rst_n also by capture_en, so trace_valid is low in every word from the fourth trace_clk edge after isolation rises (3 + d edges after the first edge at which a write register can take a clamped sample; one edge of margin at delay 0). The bench test iso_capture checks this at the ports at many phases of the trace_clk cycle, with delay 0"

[[crossing]]
scheme = "other"
from = ["u_pwr_ctrl.iso_q"]
to = ["u_cfg_engine.readback"]
reason = "the isolation enable also changes while the tiles run, on an ack error and asynchronously at fabric_rst_n, so the configuration engine's read-back register can take the read-back tile's clamped cfg_out as it changes, and that word is not cleared: an ack error does not stop a word that is shifting, the held CFG_DATA write ends with OKAY and the word is copied into CFG_READBACK, with 0 in every bit taken after the clamp closed. No user relies on that word, since the chains are lost with the rail and the recovery after an ack error reloads every chain. The bit taken as the clamp changed stays in the 32-bit read-back register, moving along it while the shift goes on, and the fabric copies the word only after the engine's acknowledge, toggled on or after that bit's edge, has passed its three-stage synchronizer, so the bit has settled to 0 or 1 long before it is copied. After fabric_rst_n the engine's state and the fabric's read-back word are reset, and the next word into the read-back tile shifts all 32 bits of the read-back register before any copy, so a bit taken at fabric_rst_n never reaches CFG_READBACK. This entry is argued here and not tested at the ports"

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
