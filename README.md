# Amberjack-PCN

Amberjack-PCN is a probe concentration network for the debug fabric of a prototyping
FPGA. It takes 8,192 probe nets and places a runtime-selected 512 of them on a
valid-qualified trace lane bus, one 512-bit word per cycle of a 1.0 GHz trace clock, in
ASAP7. Eight hardened concentrator tiles (`pcn_tile`) sit on the switchable rail VDD_PRB;
the always-on top (`pcn_top`) holds the AHB-Lite registers, the isolation clamps, eight
delay-line SRAM macros and the lane output registers.

![Routed top](runs/release_1_3.png)

The picture is the routed top of release 1.3 (run `release_1_3_b`): the eight tiles as
hardened blocks in two rows, the eight SRAM macros in the spine under their tiles' lane
pins, the spine's cells and fill in green with the flops darker, and the probe buffer
strips along the north and south edges. runs/release_1_3_tile.png is the tile's final
database of the same run.

## Releases

A release is a commit of main and its release run, `make signoff` in a new clone with an
empty build folder.

| Release | Commit | Release run | Result | Signed off |
| --- | --- | --- | --- | --- |
| 1.0 | `49ce8e7` | `release_1_0` (runs/release_1_0.rst) | SIGNOFF PASS for both levels, every own check passes | yes, against the checks of its time |
| 1.1 | `8824ab6` | `release_1_1` (runs/release_1_1.rst) | SIGNOFF PASS for both levels; flat timing misses setup at SS by 20.4 ps | no |
| 1.2 | `7500964` | `release_1_2` (runs/release_1_2.rst) | SIGNOFF PASS for both levels, every own check passes, flat timing keeps its 10 ps margins | yes |
| 1.3, first attempt | `14d91d5` | `release_1_3_a` (runs/release_1_3_a.rst) | SIGNOFF FAIL at both levels: routing, DRC and LVS, because the ECO stages wrote their databases after an extraction that drops the router's patches | no |
| 1.3 | `12efbbf` | `release_1_3_b` (runs/release_1_3_b.rst) | SIGNOFF PASS for both levels, every own check passes, flat timing keeps its 10 ps margins | yes |

Release 1.3 is the current release. Against release 1.2 it makes three changes.
`PWR.on` = 0 now ends SETTLE once the rail is lost (commit `dd7a6cb`, design review DR-28); in release 1.2 a
rail lost during the settle count holds the block in SETTLE until `fabric_rst_n`. The
isolation crossing's waiver states that the enable also changes while the tiles run,
and a bench test checks that a word clamped at the delay-line write registers never
reaches the lanes (DR-29). And the tile carries 1,431 hold delay cells in place of 3,261, since its scan
chains are ordered by clock branch and its ECO repairs hold to a margin derived from the
measured reroute loss, 14 ps (DR-27, runs/hold_cells.rst); the first release run of
that change failed the layout checks for the cause in its row, which commit `0b10e88`
fixes. The release run `release_1_3_b` was started three times in one clone, the last
time after the top's sign-off had been given more time (runs/release_1_3_b.rst).

Each release stays buildable from its commit. The commits after `12efbbf` change no flow
input, so the release's databases are what the current commit builds. Commit `51d1d71`
writes the release run's figures into runs/signoff.csv, and `f117521` changes the top's
sign-off configuration. It lists the isolation crossing as two entries of scheme
`other`, and the one for the read-back register now says that its word is not cleared
and why that is harmless (DR-29). The top's sign-off with that configuration on the
release's databases, run `top_signoff_crossing` (runs/top_signoff_crossing.rst), gives
SIGNOFF PASS with every figure as recorded. Commit `4c0bab8` adds to the bench a check
that the status outputs are low in the fabric reset (runs/bench_status_reset.rst); the
bench is no flow input, and release 1.3's gate-level runs used the bench without it. The
other commits change only documents and run records. No ECO or metal-change script of a
release is kept outside the flow, since each release was laid out again from its commit.

## Targets and results

Every figure is from the release run `release_1_3_b` on commit `12efbbf`, and the top's
sign-off verdict from run `top_signoff_crossing` on commit `f117521` as well, on the
same databases. The mutant and state-table proofs also run in CI. runs/index.rst lists
the runs and their records. Figures that rest on the SRAM model, which has a typical
view only, are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Lane words in each 1,000 trace cycles | 1000 | 1000 | `release_1_3_b`, sign-off bench `workload` | `12efbbf` |
| Fixed latency, pin to lane, less the delay | at most 10 cycles | 7 | `release_1_3_b`, sign-off bench `workload` | `12efbbf` |
| Mutants caught, all modules | 26 of 30 | 30 of 30 | `release_1_3_b`, sign-off `mutants` | `12efbbf` |
| Mutants caught, control logic | 14 of 20 | 18 of 20; survivor 91 proved equivalent, survivor 106 caught by the state-table proof | `release_1_3_b`, sign-off `mutants`; `make mutant-proofs`, `make pwr-proofs` in CI | `12efbbf` |
| RTL line and branch coverage | 90% each | 99.3% and 98.3% | `release_1_3_b`, sign-off `coverage` | `12efbbf` |
| Bench on the gate netlists | every run passes | top: all 12 runs on the synthesis and the final netlist, each from 4 starts; tile: `workload`, `delays` and `update_align` on both, from 4 starts | `release_1_3_b`, sign-off `gatesim` | `12efbbf` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `release_1_3_b`, `signoff run` | `12efbbf` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with the restated crossing 29 checks, `record` judged and within 2% | `release_1_3_b`, `signoff run`; `top_signoff_crossing`, `make top-signoff` | `12efbbf`; `f117521` |
| Tile setup at SS and hold at FF, routed | no negative slack | +44.3 ps and +10.8 ps | `release_1_3_b`, sign-off `slack` | `12efbbf` |
| Top setup at SS and hold at FF, routed | no negative slack | +102.3 ps and +13.1 ps | `release_1_3_b`, sign-off `slack` | `12efbbf` |
| Flat timing across both levels, 3 corners, 2 modes | 10 ps of setup at SS and of hold at FF | setup +94.6 ps at SS, hold +10.8 ps at FF (a scan step inside each tile copy, the tile's own figure) | `release_1_3_b`, `make flat-timing` | `12efbbf` |
| Flat against each level alone, five worst setup paths | measured | within 6.6 to 7.9 ps of the top's own timing | `release_1_3_b`, `make level-gap` | `12efbbf` |
| Slew at the tile pins, SS | 320 ps | 196.9 ps (`u_tile_6/scan_in[0]`), load 25.4 fF against 92.16 fF | `release_1_3_b`, `make tile-pins` | `12efbbf` |
| Shift endpoints that OpenSTA leaves untimed | none | 0 at both levels, from the hand-off SDC and from constraints/ | `release_1_3_b`, `make handoff` | `12efbbf` |
| Top clock skew, `trace_clk`, SS | sign-off's port skew | 57.8 ps over the registers (38.4 ps in release 1.2), 23.7 ps at port registers | `release_1_3_b`, sign-off `clocks`, `make level-checks` | `12efbbf` |
| Power at peak load | none stated | tile 16.28 mW, top 233.3 mW with the tiles and macros | `release_1_3_b`, sign-off `power` | `12efbbf` |
| Static IR drop at peak, sign-off | tile 0.4%, top 2.0% | tile 0.28%, top 1.74% | `release_1_3_b`, sign-off `ir` | `12efbbf` |
| Static IR drop at 1.25 times peak, top plus tile, workload power | 3% a rail | VDD 1.54%, VDD_PRB 1.07%, VSS 1.68% | `release_1_3_b`, `make ir-report` | `12efbbf` |
| Clamp simulation, final netlist | every lane, status and scan output known | pass: 2,572 trace cycles, 98 STATUS reads, tiles as all-X stubs | `release_1_3_b`, `make clamp-sim` | `12efbbf` |
| Reset X check, final netlist | every output known after reset | pass, 40 control bits known, both reset orders | `release_1_3_b`, `make reset-x-sim` | `12efbbf` |
| Scan shift, every chain | all chains flush | tile 4 of 4, top 33 of 33 | `release_1_3_b`, `make tile-scan-sim top-scan-sim` | `12efbbf` |
| SLVT share | at most 25% a level | tile 0%, top 6.98% | `release_1_3_b`, `make level-checks` | `12efbbf` |
| Channels between tiles | at most 12 um | 9.882 um | `release_1_3_b`, `make level-checks` | `12efbbf` |
| Hold delay cells | none stated | tile 1,431 (3,261 in release 1.2), top 2,401 | `release_1_3_b`, `make tile-hold-cells top-hold-cells` | `12efbbf` |
| Placed cells | about 219,000 | 221,288 in the tiles and 25,703 at the top | `release_1_3_b`, sign-off figures | `12efbbf` |
| Die | about 410 x 312 um | 374.544 x 290.790 um, frozen | `release_1_3_b`, `make level-checks` | `12efbbf` |
| Hand-off views | GDS, LEF, Liberty, netlist, plain SDC, SPEF, UPF | 21 files read back, 0 misses, manifest at `12efbbf` with a clean tree | `release_1_3_b`, `make handoff` | `12efbbf` |

The two IR figures count different loads. Sign-off's `ir` feeds the top at the 1,008 feed
points of its 48 bumps and counts each tile at its own sign-off peak, each SRAM at its
Liberty power plus the 4 mW that the limits add (about 9.6 mW, against the
specification's 4 mW) and the top's cells at their power under the simulated workload.
`make ir-report` feeds the top at the same points and takes every standard cell of both
levels at 1.25 times its power under the workload, from the sign-off runs'
power/instances.tsv, each tile at 1.25 times its sign-off peak and each SRAM at 1.25 times
the specification's 4 mW, and adds the tile's own drop from its M6 pins. It stops when a
sign-off power file is missing. `IR_POWER=timer` takes the timer's power at an assumed
activity instead, for comparison only. Given sign-off's loads, the own analysis matches
sign-off within 0.02 mV at every supply pin of the top (runs/ir_final.rst, on the
databases of `release_1_0`) and within 0.001 mV at every pin of the tile
(runs/ir_tile_trace.rst, on those of `release_1_1`).

## Status

Closed:

- Interface specification (doc/interface.rst), plan with the floorplan, grids and clock
  trees as built (doc/plan.rst), integration notes (doc/integration.rst) and the design
  review table (doc/design_review.rst). The RTL of release 1.3 is that of commit
  `dd7a6cb`, which changed the power-state machine (DR-28); release 1.2's is that of
  `9ca280b`.
- Reference model (model/), full-size RTL of both levels at K = 7 (rtl/) and the SRAM
  macro's own simulation model (sim/).
- Top-level testbench of twelve runs, passing on the RTL and, in `release_1_3_b`, on
  both netlists of each level from all four starts (runs/gatesim.rst describes the
  check). Power is taken over the workload's toggle phase, the peak load. Two runs each
  hold two tests, so that the bench keeps sign-off's twelve runs: `power,iso_capture`
  checks that `trace_valid` is low from the fourth `trace_clk` edge after isolation
  rises, at 16 phases, and `power_faults,settle_rail_loss` checks the SETTLE exit.
  A monitor in every run checks that `stat_irq`, `stat_bist_done` and `stat_bist_fail`
  are low in the fabric reset, and `reset_fabric` has `stat_irq` high when its first
  fabric reset comes (runs/bench_status_reset.rst). That monitor came after release 1.3
  and has run on the RTL and on the top's synthesis netlist from all four starts, not on
  the final netlist.
- Proofs on single modules (scripts/formal, in CI): control mutant 91 is equivalent to
  `pcn_regs` (`make mutant-proofs`), and the power-state machine keeps the interface's
  state table, its transitions and the early exits on `PWR.on` = 0 (`make pwr-proofs`).
  Each proof is seen to fail on a spoiled copy: mutant 106, which the bench cannot see,
  and the machine without the SETTLE exit (`make pwr-proofs-bad`).
- Both levels through clock tree, routing and GDS, with the top's scan (33 chains, each
  scan output gated by `scan_mode`), its bump-fed M7 to M9 mesh and its probe strips of
  hold buffers (runs/strip_hold.rst). Each level has an ECO stage on its routed database
  (`make tile-eco`, `make top-eco`) that repairs hold against the routed extraction
  with the margin that routing again takes back (runs/tile_hold_eco.rst).
- `make handoff`: GDS with every cell defined once, LEF, Liberty for each corner,
  netlists with and without supply pins, SPEF, plain SDC for each level and mode and the
  UPF (with the strip buffers in `PD_PRB`), with a manifest and a check that reads every
  view back.
- The project's own checks, each with a spoiled input that it must fail: flat timing
  with its 10 ps margins, the slew and load at the tile pins, SLVT share, outlines,
  channels, latency, skew and clock-pin slew (scripts/checks), the tile view check, the
  scan shift simulation of both levels (scripts/scan), the four-state clamp and reset
  simulations (scripts/xsim), and the IR drop of each rail at 1.25 times peak with every
  cell at its power under the workload and the tile's and the top's shares summed
  (scripts/ir). `make level-gap` measures flat timing against each level alone on the
  worst paths.
- Slew and load limits at both levels, derived in the plan, and tile views whose input
  checks follow the input's slew and whose pins state their limits. The top's repair and
  sign-off judge the nets into the tile pins, and flat timing reads the worst paths
  within 8 ps of the top's own timing (runs/release_1_2.rst, runs/release_1_3_b.rst).
- Hold delay cells classed by the input they serve at both levels (`make
  tile-hold-cells`, `make top-hold-cells`, runs/hold_cells.rst), and the tile's cut from
  3,261 to 1,431 in release 1.3 by the scan order and the ECO margin. Flat timing reports
  each tile copy's own paths, the level checks judge the clock pins against the SDCs'
  design-wide slew limit (a spoiled SDC fails it), and `make level-gap-branches` has
  traced a path out of a tile and one inside it (runs/release_1_3_a.rst).
- Shift mode holds `scan_en` at the scan flops, so OpenSTA times the registers behind the
  clock gates with the mode files and with the hand-off SDC alike (integration notes,
  Scan mode).

Open and known limits:

- Control mutant 106 (isolation logic of the power-state machine) survives the bench,
  since it drops isolation only outside ON with the tile reset holding every lane at 0,
  and the bench's supply never falls. The state-table proof catches it.
- Flat hold at FF is +10.8 ps in both modes, on a scan step inside each tile copy
  (`u_probe_reg.probe_q[256]`, SI), 0.8 ps above the 10 ps margin; it is the tile's own
  sign-off figure, which its ECO repairs to 14 ps and routing again brings to 10.8 ps.
- The top's `trace_clk` spread over its registers is 57.8 ps at SS, against 38.4 ps in
  release 1.2, and its SLVT share 6.98% against 3.78%; both are within their limits and
  neither was traced to a cause (runs/release_1_3_b.rst).
- `iso_capture` loads the selects once and does not read `CFG_READBACK` while isolation
  rises, and the bench's supply never removes VDD_PRB, so the read-back half of the
  isolation crossing's waiver (its entry for the read-back register, whose word an ack
  error can leave partly clamped in `CFG_READBACK`) is argued in its reason, not tested
  at the ports.
- The tile views state a 320 ps limit on the clock pin as on every input, but their clock
  arcs are written at an ideal edge. The tree's slew at the tile pins (64.1 ps at SS) is
  judged by sign-off's clock checks, and flat timing sees what it costs.
- The source UPF is written for the RTL and lists only the tiles in `PD_PRB`. The
  hand-off UPF lists the strip buffers too. No tool of the flow reads UPF 2.1, so the
  hand-off check compares names only.
- The plain SDC names one reference register for each port delay, the one nearest the
  mean clock arrival with SS and FF loaded together. Timed one corner a session, as
  sign-off reads the mode files, the two differed by up to 2.1 ps of worst slack on the
  databases of `release_1_0` (integration notes, Timing budgets).
- The kit's extraction rules hold one model, so one SPEF of each level serves all three
  corners.
- Integration notes, Known limits, lists the rest.

## Test command

```
.ci/run
```

It installs the system packages it uses, checks that the tools are present and runs
`make ci`. That runs the model's unit tests, a check that the committed test cases
equal the generator's output, the equivalence proof of mutant 91 and the state-table
proof of the power-state machine, each with its spoiled copy that must fail, then
two streams side by side:

- `signoff run signoff/pcn_top.toml --only lock,design,bench,mutants,coverage`;
- the tile's flow through global placement, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply pin; the
  tile's floorplan and scan check; `signoff run --early` on the placed tile; the top's
  flow through global placement, with its chains stitched, and its floorplan, scan and
  supply checks; and `signoff run --early` on the placed top.

## Sign-off

`make signoff` builds both levels to GDS, each with its ECO stage on the routed database
(`make tile-eco`, `make top-eco`), then writes and reads back the hand-off views, runs
`signoff run` on `pcn_tile` and then `pcn_top`, the flat timing with its margins of 10 ps,
the gap between flat timing and each level alone on the five worst setup paths
(`make level-gap`), the level figures, the slew and load at the tiles' pins
(`make tile-pins`), the view check on views without pin limits, which must fail, the scan
shift simulations of both levels, the slew of the top's `scan_en` tree with routed
parasitics, the clamp and reset simulations on the final netlist and the IR report of
both levels, and fails on any miss. The hand-off comes first, so that its manifest names
the commit before `SIGNOFF_RECORD=--record` writes the sign-off figures into
runs/signoff.csv. A run took 4 hours 5 minutes for `release_1_2`; on the slower machine
of `release_1_3_b` the flows alone took about six hours and the steps after them
3 hours 14 minutes from the hand-off on. It runs outside CI.

Outside `make signoff`: `make tile-hold-cells` and `make top-hold-cells` class each
level's hold delay cells by the input they serve (runs/hold_cells.rst), and
`make level-gap-branches` traces one flat path out of a tile and one inside it against
each level alone.

## Hand-off views

`make handoff` builds the hand-off views into build/handoff/ from the final databases
(the ECO variant of each level) and reads each back with `make handoff-check`.
MANIFEST.tsv there lists every file with the commit and the database that made it. The
Liberty views time each input check against the input's slew and state a slew limit on
every input and a load limit on every output, the ends of their tables. The
constraints are plain SDC, one file for each level and mode, generated from the final
database by scripts/handoff/write_sdc.tcl. The check refuses any command outside SDC 2.1
in them and times each level in each mode at SS and FF from them and from constraints/,
and it compares every kit cell in both GDS files with the kit's GDS.
`make handoff-check-spoiled`, `make handoff-check-sdc-spoiled` and
`make handoff-check-gds-spoiled` show the check failing on spoiled copies. The
integration notes (doc/integration.rst) describe each view.

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the installed sign-off command. It is the project's sign-off, and only a
  SIGNOFF PASS from it is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys with `read_slang`, SymbiYosys with ABC, Verilator, Icarus Verilog and KLayout.
- Python 3.11 (the model and generator use the standard library only).

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module a file |
| sim/ | simulation model of the `fakeregfile_64x64` macro |
| tb/ | top-level testbench |
| model/ | reference model, test-case generator and its tests |
| tests/cases/ | test inputs written by the project |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks for each level |
| upf/ | power intent |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, bump sources and the pending list |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, plan, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
