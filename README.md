# Amberjack-PCN

Amberjack-PCN is a probe concentration network for the debug fabric of a prototyping
FPGA. It takes 8,192 probe nets and places a runtime-selected 512 of them on a
valid-qualified trace lane bus, one 512-bit word per cycle of a 1.0 GHz trace clock, in
ASAP7. Eight hardened concentrator tiles (`pcn_tile`) sit on the switchable rail VDD_PRB;
the always-on top (`pcn_top`) holds the AHB-Lite registers, the isolation clamps, eight
delay-line SRAM macros and the lane output registers.

![Routed top](runs/release_1_0.png)

The picture is the routed top of release 1.0 (run `release_1_0`): the eight tiles as
hardened blocks in two rows, the eight SRAM macros in the spine under their tiles' lane
pins, the spine's cells and fill in green with the flops darker, and the probe buffer
strips along the north and south edges.

## Release 1.0

Release 1.0 is commit `49ce8e7`, tagged `v1.0`. Its release run `release_1_0` ran
`make signoff` in a new clone with an empty build folder (runs/release_1_0.rst) and gave
SIGNOFF PASS for `pcn_tile` and `pcn_top`. Every own check of `make signoff` passed too:
flat timing, level figures, scan shift of both levels, clamp and reset simulations on the
final netlist, IR of both levels and the hand-off read-back. Later commits change only
documents, run records and the pending list.

## Targets and results

Every figure is from the release run `release_1_0` on commit `49ce8e7`. The mutant
proof also runs in CI. runs/index.rst lists the runs and their records. Figures that rest
on the SRAM model, which has a typical view only, are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Lane words in each 1,000 trace cycles | 1000 | 1000 | `release_1_0`, sign-off bench `workload` | `49ce8e7` |
| Fixed latency, pin to lane, less the delay | at most 10 cycles | 7 | `release_1_0`, sign-off bench `workload` | `49ce8e7` |
| Mutants caught, all modules | 26 of 30 | 30 of 30 | `release_1_0`, sign-off `mutants` | `49ce8e7` |
| Mutants caught, control logic | 14 of 20 | 19 of 20, the survivor proved equivalent | `release_1_0`, sign-off `mutants`; `make mutant-proofs` in CI | `49ce8e7`, CI at `8c2b4a2` |
| RTL line and branch coverage | 90% each | 99.3% and 98.3% | `release_1_0`, sign-off `coverage` | `49ce8e7` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `release_1_0`, `signoff run` | `49ce8e7` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `release_1_0`, `signoff run` | `49ce8e7` |
| Tile setup at SS and hold at FF, routed | no negative slack | +47.4 ps and +5.5 ps | `release_1_0`, sign-off `slack` | `49ce8e7` |
| Top setup at SS and hold at FF, routed | no negative slack | +137.7 ps and +6.7 ps | `release_1_0`, sign-off `slack` | `49ce8e7` |
| Flat timing across both levels, 3 corners, 2 modes | no negative slack | setup +23.0 ps at SS, hold +4.2 ps at FF; probe pins into the tiles +20.7 ps | `release_1_0`, `make flat-timing` | `49ce8e7` |
| Top clock skew, `trace_clk`, SS | sign-off's port skew | 48.7 ps over the registers, 27.9 ps at port registers | `release_1_0`, sign-off `clocks`, `make level-checks` | `49ce8e7` |
| Power at peak load | none stated | tile 16.18 mW, top 232.1 mW with the tiles and macros | `release_1_0`, sign-off `power` | `49ce8e7` |
| Static IR drop at peak, sign-off | tile 0.4%, top 2.0% | tile 0.28%, top 1.92% | `release_1_0`, sign-off `ir` | `49ce8e7` |
| Static IR drop at 1.25 times peak, top plus tile | 3% a rail | VDD 1.14%, VDD_PRB 0.94%, VSS 1.19% | `release_1_0`, `make ir-report` (runs/ir_final.rst) | `49ce8e7` |
| Clamp simulation, final netlist | every lane, status and scan output known | pass, 2,572 trace cycles | `release_1_0`, `make clamp-sim` (runs/clamp_sim.rst) | `49ce8e7` |
| Reset X check, final netlist | every output known after reset | pass, 40 control bits known, both reset orders | `release_1_0`, `make reset-x-sim` | `49ce8e7` |
| Scan shift, every chain | all chains flush | tile 4 of 4, top 33 of 33 | `release_1_0`, `make tile-scan-sim top-scan-sim` | `49ce8e7` |
| SLVT share | at most 25% a level | tile 0%, top 3.88% | `release_1_0`, `make level-checks` | `49ce8e7` |
| Channels between tiles | at most 12 um | 9.882 um | `release_1_0`, `make level-checks` | `49ce8e7` |
| Placed cells | about 219,000 | 223,472 in the tiles and 24,948 at the top | `release_1_0`, sign-off figures | `49ce8e7` |
| Die | about 410 x 312 um | 374.544 x 290.790 um, frozen | `release_1_0`, `make level-checks` | `49ce8e7` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, UPF | 23 files read back, 0 misses | `release_1_0`, `make handoff` | `49ce8e7` |

## Status

Closed:

- Interface specification (doc/interface.rst), plan with the floorplan, grids and clock
  trees as built (doc/plan.rst), integration notes (doc/integration.rst) and the design
  review table (doc/design_review.rst). The RTL is frozen at commit `9ca280b`.
- Reference model (model/), full-size RTL of both levels at K = 7 (rtl/) and the SRAM
  macro's own simulation model (sim/).
- Top-level testbench of twelve runs, passing on the RTL and on both netlists of each
  level (runs/gatesim.rst). Power is taken over the workload's toggle phase, the peak
  load.
- Both levels through clock tree, routing and GDS, with the top's scan (33 chains, each
  scan output gated by `scan_mode`), its bump-fed M7 to M9 mesh, its probe strips of
  hold buffers (runs/strip_hold.rst), and an ECO stage on the routed top
  (`make top-eco`) that repairs what the routed extraction shows.
- `make handoff`: GDS, LEF, Liberty for each corner, netlists with and without supply
  pins, SPEF, SDC for each mode and the UPF (with the strip buffers in `PD_PRB`), with a
  manifest and a check that reads every view back.
- The project's own checks, each with a spoiled input that it must fail: flat timing,
  SLVT share, outlines, channels, latency, skew and clock-pin slew (scripts/checks), the
  scan shift simulation of both levels (scripts/scan), the four-state clamp and reset
  simulations (scripts/xsim), and the IR drop of each rail at 1.25 times peak with the
  tile's and the top's shares summed (scripts/ir).

Open and known limits:

- The flat hold margin is +4.2 ps at FF, inside a tile, below the 10 ps that the flow
  repairs to. The tile alone has +5.5 ps.
- The own IR analysis counts the specification's 4 mW for each SRAM macro. The macro's
  Liberty gives 5.59 mW at peak, which sign-off's power and IR use. At that load the
  sums read VDD 1.27% and VSS 1.48% (runs/ir_final.rst).
- The source UPF is written for the RTL and lists only the tiles in `PD_PRB`. The
  hand-off UPF lists the strip buffers too. No tool of the flow reads UPF 2.1, so the
  hand-off check compares names only.
- `make top-scan-enable`, the slew of the top's `scan_en` tree with routed parasitics,
  is not a step of `make signoff`.
- The kit's extraction rules hold one model, so one SPEF of each level serves all three
  corners.
- Integration notes, Known limits, lists the rest.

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

`make signoff` builds both levels to GDS with the top's ECO stage, runs `signoff run` on
`pcn_tile` and then `pcn_top`, the flat timing, the level figures, the scan shift
simulations of both levels, the clamp and reset simulations on the final netlist, the
IR report of both levels and `make handoff`, and fails on any miss. It takes about
three and a half hours and runs outside CI. `SIGNOFF_RECORD=--record` writes the
sign-off figures into runs/signoff.csv.

## Hand-off views

`make handoff` builds the hand-off views into build/handoff/ from the final databases
(the tile's routed database and the top's ECO database) and reads each back with
`make handoff-check`. MANIFEST.tsv there lists every file with the commit and the
database that made it. The integration notes (doc/integration.rst) describe each view.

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
