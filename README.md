# Amberjack-PCN

Amberjack-PCN is a probe concentration network for the debug fabric of a prototyping
FPGA. It takes 8,192 probe nets and places a runtime-selected 512 of them on a
valid-qualified trace lane bus, one 512-bit word per cycle of a 1.0 GHz trace clock, in
ASAP7. Eight hardened concentrator tiles (`pcn_tile`) sit on the switchable rail VDD_PRB;
the always-on top (`pcn_top`) holds the AHB-Lite registers, the isolation clamps, eight
delay-line SRAM macros and the lane output registers.

![Routed top](runs/top_route.png)

The picture is the routed top (run `top_route`): the eight tiles as hardened blocks in
two rows, the eight SRAM macros in the spine under their tiles' lane pins, the spine's
cells and fill in green with the flops darker, the probe buffer strips along the north
and south edges and the M9 supply straps over the tile rows.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and their records.
The function figures are from commit `d478b06`, the tile's from `95867cd` (signed off at
`5a45c5c`) and the top's from `d478b06`. Figures that rest on the SRAM model, which has a
typical view only and no power, are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane words in each 1,000 trace cycles | 1000 | 1000 | bench `workload` |
| Fixed latency, pin to lane, less the delay | at most 10 cycles | 7 | bench `workload` |
| Mutants caught, all modules | 26 of 30 | 30 of 30 | `signoff --only mutants` |
| Mutants caught, control logic | 14 of 20 | 19 of 20, the survivor proved equivalent | `signoff --only mutants`, `make mutant-proofs` |
| RTL line and branch coverage | 90% each | 99.3% and 98.3% | `signoff --only coverage` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `tile_route`, sign-off |
| Tile setup at SS, 1.0 GHz, routed | no negative slack | +37.9 ps | `tile_route`, sign-off |
| Tile hold at FF, routed | no negative slack | +5.0 ps | `tile_route`, sign-off |
| Tile IR drop at the workload | 0.4% (the tile's share) | 0.30% (VDD), 0.18% (VSS) | `tile_route`, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 22 checks passed and 7 open (signoff/pending) | `top_route`, sign-off |
| Top setup at SS, 1.0 GHz, routed | no negative slack | +164.7 ps | `top_route`, sign-off |
| Top hold at FF, routed | no negative slack | -0.8 ps at two SRAM address pins | `top_route`, sign-off |
| Flat timing across both levels | no negative slack | setup +28.7 ps at SS, hold -0.5 ps at FF | `top_route`, `make flat-timing` |
| Top clock skew, `trace_clk`, SS | sign-off's port skew | 39.5 ps over the registers, 25.0 ps at port registers | `top_route`, sign-off |
| Static IR drop at 1.25 times peak | 3% a rail (top's share 2.5%) | VDD 7.4%, VDD_PRB 6.4%, VSS 7.6% | `top_route`, `make ir-report` |
| Same, redesigned grid, after the tree | 2.5% a rail | VDD 1.66%, VDD_PRB 1.21%, VSS 1.69% (not routed) | `top_grid_mesh` |
| Clamp simulation, routed netlist | every lane, status and scan output known | pass, 2,572 trace cycles | `top_route`, `make clamp-sim` |
| Scan shift, every chain | all chains flush | tile 4 of 4, top 33 of 33 | `make tile-scan-sim top-scan-sim` |
| SLVT share | at most 25% a level | tile 0%, top 5.5% | `tile_route`, `top_route` |
| Tile starting utilization | 52% | 52.0% | `tile_k7_lvt_rvt` |
| Channels between tiles | at most 12 um | 9.882 um | `top_route`, `make level-checks` |
| Placed cells | about 219,000 | 223,480 in the tiles and 24,633 at the top | `tile_route`, `top_route` |
| Die | about 410 x 312 um | 374.544 x 290.790 um, frozen | `top_route` |

## Status

The tile is signed off. The top has been taken through scan, clock tree, routing and
GDS once, and `signoff run signoff/pcn_top.toml` gives SIGNOFF OPEN; signoff/pending lists
each miss with its figure. The design is not signed off.

Closed:

- Interface specification (doc/interface.rst), plan with floorplan and clocking
  (doc/plan.rst), integration notes (doc/integration.rst) and the design review table
  (doc/design_review.rst). The RTL is frozen at commit `9ca280b`, with the outlines in
  the plan.
- Reference model (model/) and full-size RTL of both levels at K = 7 (rtl/), with the
  SRAM macro's own simulation model (sim/).
- Top-level testbench of twelve runs, all passing under the sign-off command. Every
  mutant of the general draw is caught; the one control mutant that survives is proved
  equivalent at every output and register by scripts/formal (sby, abc pdr).
- The tile through clock tree, routing, GDS and its views (abstract and one Liberty for
  each corner, each written in a session of its own), signed off with SIGNOFF PASS.
- The top's scan: flops swapped at the floorplan and 33 chains stitched after global
  placement, the tile chains passing through the clamps. The 22 flops kept off scan
  are the ten with an asynchronous set or clear and the twelve synchronizer first
  stages.
- The top through clock tree (the SRAM clock pins on the register tree, each behind a
  clock buffer of its own), global and detailed routing and GDS, with the routed tile's
  views.
- The project's own checks: flat timing across the hierarchy, SLVT share, outlines,
  channels, latency, skew and clock-pin slew (scripts/checks), the scan shift simulation
  through every chain of both levels (scripts/scan), the four-state clamp and reset
  simulations on the top's netlist (scripts/xsim) and the IR drop of each rail at 1.25
  times peak with the bumps as sources (scripts/ir). Each has a spoiled input that it
  must fail, and its target for that.

Open:

- The top's sign-off run is OPEN on seven checks, each in signoff/pending with its figure:
  gatesim (the bench fails on both netlists although both are proved equal to the RTL;
  power and ir cannot run without it), grid (VDD_PRB and VSS are split by band), drc
  (6,489 V6 spacing markers in the strips' via stacks), slack (-0.8 ps of hold at two
  SRAM address pins), electrical (SE pins of lane registers at 0.335 to 0.349 ns of
  slew), and three own checks (IR, flat hold, two scan outputs unknown after reset).
- The top's power grid. The flow's grid misses the drop limit on every rail (7.4% at
  1.25 times peak) and leaves VDD_PRB and VSS in pieces. A redesigned grid with every
  bump on straps of its own net reads 1.2 to 1.7% after the tree (runs/top_grid.rst);
  it is not routed or in the flow yet, and the bump sources must be regenerated with it.
- The hold ECO on the routed top and the scan-enable slew at the east end.
- `make signoff` has not been run end to end; each of its steps ran on its own
  (runs/top_signoff.rst).
- The flow SDC times the test-mode reset bypass from `trace_rst_n` at 1 GHz, which no
  sign-off mode does, so repair spends its effort on 194 endpoints that are met in
  every mode.
- The placer spreads the 513 lane output registers along the spine instead of holding
  them at the east end, as the floorplan intends.
- In sign-off's power run of the tile, only 64 of the 1,024 tile probe ports get
  toggles; the tile's IR analysis at peak sets every probe pin directly instead.

## Test command

```
.ci/run
```

It installs the system packages it uses, checks that the tools are present and runs
`make ci`. That runs the model's unit tests, a check that the committed test cases
equal the generator's output and the equivalence proof of the surviving mutant, then
two streams side by side:

- `signoff run signoff/pcn_top.toml --only lock,design,bench,mutants,coverage`;
- the tile's flow through global placement, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply pin; the
  tile's floorplan and scan check; `signoff run --early` on the placed tile; the top's
  flow through global placement, with its chains stitched, and its floorplan, scan and
  supply checks; and `signoff run --early` on the placed top.

## Sign-off

`make signoff` builds both levels to GDS, runs `signoff run` on `pcn_tile` and then
`pcn_top`, the flat timing, the level figures, the scan shift simulations of both
levels, the clamp and reset simulations and the IR report, and fails on any miss. It
takes hours and runs outside CI. It has not been run end to end yet: the sign-off runs and each own check ran one by one on the routed databases (runs/tile_route.rst, runs/top_signoff.rst).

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
