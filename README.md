# Amberjack-PCN

Amberjack-PCN is a probe concentration network for the debug fabric of a prototyping
FPGA. It takes 8,192 probe nets and places a runtime-selected 512 of them on a
valid-qualified trace lane bus, one 512-bit word per cycle of a 1.0 GHz trace clock, in
ASAP7. Eight hardened concentrator tiles (`pcn_tile`) sit on the switchable rail VDD_PRB;
the always-on top (`pcn_top`) holds the AHB-Lite registers, the isolation clamps, eight
delay-line SRAM macros and the lane output registers.

![Placed top](runs/top_trial_place.png)

The picture is the top after detailed placement (run `top_trial_place`): the eight tiles
as hardened blocks in two rows, the eight SRAM macros in the spine under their tiles'
lane pins, and the probe buffer strips along the north and south edges.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and their records.
The function figures are from commit `79010fc`, the tile's from `95867cd` and the top's
from the commit that adds its flow. Figures before routing have ideal clocks and are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane words in each 1,000 trace cycles | 1000 | 1000 | bench `workload` |
| Fixed latency, pin to lane, less the delay | at most 10 cycles | 7 | bench `workload` |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | `signoff --only mutants` |
| Mutants caught, control logic | 14 of 20 | 19 of 20 | `signoff --only mutants` |
| RTL line and branch coverage | 90% each | 99.3% and 98.3% | `signoff --only coverage` |
| Placed cells a tile | nearest 26,000 (K from 6 to 10) | 25,492 at K = 7 | `tile_k7_lvt_rvt` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `tile_route`, sign-off |
| Tile setup at SS, 1.0 GHz, routed | no negative slack | +37.9 ps | `tile_route`, sign-off |
| Tile hold at FF, routed | no negative slack | +5.0 ps | `tile_route`, sign-off |
| Tile IR drop at the workload | 0.4% (the tile's share) | 0.30% (VDD), 0.18% (VSS) | `tile_route`, sign-off |
| Tile power, peak workload | estimate 16 mW at 1.25 times peak | 9.9 mW at peak, typical corner | `tile_route`, sign-off |
| SLVT share | at most 25% a level | tile 0%, top 3.8% | `tile_route`, `top_trial_place` |
| Tile starting utilization | 52% | 52.0% | `tile_k7_lvt_rvt` |
| Top setup at SS after placement | within 5% of the period (-50 ps) | +193.4 ps (estimate) | `top_trial_place` |
| Top hold at FF after placement | repaired after the tree | -15.7 ps at SRAM pins (estimate) | `top_trial_place` |
| Channels between tiles | at most 12 um | 9.9 um | `top_trial_place` |
| Die | about 410 x 312 um | 374.5 x 290.8 um | `top_trial_place` |

The tile is signed off: `signoff run signoff/pcn_tile.toml` gave SIGNOFF PASS on the
routed tile at commit `5a45c5c` (runs/tile_route.rst). Not measured yet:
the top's clock tree, routing, IR drop, power, DRC and LVS, flat timing across the
hierarchy, and the top's own sign-off run.

## Status

Closed:

- Interface specification (doc/interface.rst), plan with floorplan and clocking
  (doc/plan.rst), integration notes (doc/integration.rst) and the design review table
  (doc/design_review.rst).
- Reference model (model/) and full-size RTL of both levels at K = 7 (rtl/), with the
  SRAM macro's own simulation model (sim/).
- Top-level testbench of twelve runs, all passing under the sign-off command, with
  mutants and coverage above their bars.
- Constraints by level and mode, and the flows of both levels through detailed
  placement at 1.0 GHz within 5% of the period at the slow corner.
- The tile through clock tree, routing, GDS and its hand-off views, signed off with
  SIGNOFF PASS.
- Four-state clamp and reset simulations (scripts/xsim/) and the scan shift simulation
  of the tile's four chains (scripts/scan/).

Open:

- The top's scan stitching, clock tree, routing, GDS, IR analysis and its full sign-off
  run. Its hold at the SRAM pins is repaired only after the tree. A first clock tree
  trial balanced the registers against the tiles with chains of delay buffers and read
  -960 ps of setup; it is not in the flow.
- The placer spreads the 513 lane output registers along the spine instead of holding
  them at the east end, as the floorplan intends. A placement group would fence them,
  but check_placement stops on any group with members here.
- The top's tile views come from the placed tile with ideal clocks; the routed tile's
  views (build/pcn_tile/views, `make tile-views`) are not yet used by the top.
- Flat timing across the hierarchy and the top's scan shift simulation, which wait for
  the top's routed and stitched database.
- RTL freeze has not been declared.
- Two surviving mutants, both above the bars. A start of BIST that does not pulse its
  fail-flag clear survives, because the bench's stuck-bit fault is the same in every run,
  so a flag left from an earlier run is never wrong. A hold register of the delays that
  loads on every cycle but the arm survives, because no port shows the value of the
  cycle before the arm write. Neither has a test yet.
- The tile's flow SDC holds `scan_en` to a ten-cycle setup so that repair does not build
  its tree for 1 GHz. Its reason is that the specification makes `scan_en` static in each
  mode; no testbench assertion covers it, and sign-off's own modes hold `scan_en` by case
  analysis instead.

## Test command

```
.ci/run
```

It installs the system packages it uses, checks that the tools are present and runs
`make ci`. That runs the model's unit tests and a check that the committed test cases
equal the generator's output, then two streams side by side:

- `signoff run signoff/pcn_top.toml --only lock,design,bench,mutants,coverage`;
- the tile's flow through global placement, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply pin; the
  tile's floorplan and scan check; `signoff run --early` on the placed tile; the top's
  flow through global placement with its floorplan and supply checks; and
  `signoff run --early` on the placed top.

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the installed sign-off command. It is the project's sign-off, and only a
  SIGNOFF PASS from it is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3.11 (the model and generator use the standard library only).

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module a file |
| sim/ | simulation model of the `fakeregfile_64x64` macro |
| tb/ | top-level testbench |
| model/ | reference model, test-case generator and its tests |
| tests/cases/ | test inputs written by model/gen_cases.py |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks for each level |
| upf/ | power intent |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, plan, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
