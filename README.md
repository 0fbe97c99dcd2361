# Amberjack-PCN

Amberjack-PCN is a probe concentration network for the debug fabric of a prototyping
FPGA. It takes 8,192 probe nets and places a runtime-selected 512 of them on a
valid-qualified trace lane bus, one 512-bit word per cycle of a 1.0 GHz trace clock, in
ASAP7. Eight hardened concentrator tiles (`pcn_tile`) sit on the switchable rail VDD_PRB;
the always-on top (`pcn_top`) holds the AHB-Lite registers, the isolation clamps, eight
delay-line SRAM macros and the lane output registers.

![Placed tile](runs/tile_trial_place.png)

The picture is the tile after detailed placement (run `tile_k7_lvt_rvt`).

## Targets and results

Figures come from the runs named, at commit `79010fc` unless a row says otherwise. Rows
marked estimate rest on a placed database with ideal clocks.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane words in each 1,000 trace cycles | 1000 | 1000 | bench `workload` (`make bench`) |
| Fixed latency, pin to lane, less the delay | at most 10 cycles | 7 | bench `workload` |
| Tile setup at SS, 1.0 GHz, after placement | within 5% of the period (-50 ps) | +24.6 ps (estimate, ideal clocks) | `tile_k7_lvt_rvt`, runs/tile_trial_place.rst |
| Tile hold at FF after placement | no negative slack | +0.8 ps (estimate) | `tile_k7_lvt_rvt` |
| Placed cells a tile | nearest 26,000 (K from 6 to 10) | 25,492 at K = 7 | runs/k_choice.rst |
| Tile starting utilization | 52% | 52.0% (50.3% after placement) | `tile_k7_lvt_rvt` |
| SLVT share, tile | at most 25% | 0% | `tile_k7_lvt_rvt` |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | `signoff --only mutants` |
| Mutants caught, control logic | 14 of 20 | 19 of 20 | `signoff --only mutants` |
| RTL line and branch coverage | 90% each | 99.3% and 98.3% | `signoff --only coverage` |

Not measured yet: the top's placed timing, routed timing at either level, IR drop, power,
DRC and LVS. The sign-off command has not been run in full on either level.

## Status

Closed:

- Interface specification (doc/interface.rst), plan with floorplan and clocking
  (doc/plan.rst), integration notes (doc/integration.rst) and the design review table
  (doc/design_review.rst).
- Reference model (model/) and full-size RTL of both levels at K = 7 (rtl/), with the
  SRAM macro's own simulation model (sim/).
- Top-level testbench of twelve runs, all passing under the sign-off command, with
  mutants and coverage above their bars.
- Tile constraints and flow through detailed placement, with scan chains, clock gates,
  both corners, derates and uncertainty, meeting 1.0 GHz at the slow corner.
- Four-state clamp and reset simulations (scripts/xsim/).

Open:

- The top's flow through placement and its floorplan check.
- Clock trees, routing, GDS and hand-off views of both levels, UPF checks, IR analysis,
  and the full sign-off runs.
- Two surviving mutants, both above the bars. A start of BIST that does not pulse its
  fail-flag clear survives, because the bench's stuck-bit fault is the same in every run,
  so a flag left from an earlier run is never wrong. A hold register of the delays that
  loads on every cycle but the arm survives, because no port shows the value of the
  cycle before the arm write. Neither has a test yet.

## Test command

```
.ci/run
```

It installs the system packages it uses, checks that the tools are present and runs
`make ci`: the model's unit tests, a check that the committed test cases equal the
generator's output, `signoff run signoff/pcn_top.toml --only lock,design,bench,mutants,coverage`,
the tile's flow through global placement with its constraint and supply checks, the
tile's floorplan and scan check, and `signoff run --early` on the tile.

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
