# Amberjack-PCN

Amberjack-PCN is a probe concentration network for the debug fabric of a prototyping
FPGA. It takes 8,192 probe nets and places a runtime-selected 512 of them on a
valid-qualified trace lane bus, one 512-bit word per cycle of a 1.0 GHz trace clock, in
ASAP7. Eight hardened concentrator tiles (`pcn_tile`) sit on the switchable rail VDD_PRB;
the always-on top (`pcn_top`) holds the AHB-Lite registers, the isolation clamps, eight
delay-line SRAM macros and the lane output registers.

![Routed top](runs/top_route_mesh.png)

The picture is the routed top of the closing run (`top_route_mesh`): the eight tiles as
hardened blocks in two rows, the eight SRAM macros in the spine under their tiles' lane
pins, the spine's cells and fill in green with the flops darker, and the probe buffer
strips along the north and south edges.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and their records.
Every figure is from the closing run `top_route_mesh`, which ran `make signoff` on
commit `37a1c68`; its sign-off steps read the top's SDC of `46626ec`, which differs only
in two exceptions that the flow mode keeps (runs/top_route_mesh.rst). Later commits
change only documents, run records and the pending list.
Figures that rest on the SRAM model, which has a typical view only and no power, are
estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Lane words in each 1,000 trace cycles | 1000 | 1000 | bench `workload` | `37a1c68` |
| Fixed latency, pin to lane, less the delay | at most 10 cycles | 7 | bench `workload` | `37a1c68` |
| Mutants caught, all modules | 26 of 30 | 30 of 30 | `top_route_mesh`, sign-off | `37a1c68` |
| Mutants caught, control logic | 14 of 20 | 19 of 20, the survivor proved equivalent | `top_route_mesh` sign-off; `make mutant-proofs` in CI | `37a1c68`, `653ea3b` |
| RTL line and branch coverage | 90% each | 99.3% and 98.3% | `top_route_mesh`, sign-off | `37a1c68` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `top_route_mesh` | `37a1c68` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `top_route_mesh` | `37a1c68` |
| Tile setup at SS and hold at FF, routed | no negative slack | +47.4 ps and +5.5 ps | `top_route_mesh` | `37a1c68` |
| Top setup at SS and hold at FF, routed | no negative slack | +159.7 ps and +4.5 ps | `top_route_mesh` | `37a1c68` |
| Flat timing across both levels | no negative slack | setup passes; hold -12.6 ps at FF at the probe inputs into the tiles | `top_route_mesh`, `make flat-timing` | `37a1c68` |
| Top clock skew, `trace_clk`, SS | sign-off's port skew | 42.5 ps over the registers, 25.7 ps at port registers | `top_route_mesh` | `37a1c68` |
| Power at peak load | none stated | tile 16.18 mW, top 234.0 mW with the tiles and macros | `top_route_mesh` | `37a1c68` |
| Static IR drop at peak, sign-off | tile 0.4%, top 2.0% | tile 0.28%, top 1.74% | `top_route_mesh` | `37a1c68` |
| Static IR drop at 1.25 times peak, own analysis | 3% a rail (top's share 2.5%) | VDD 2.05%, VDD_PRB 1.19%, VSS 1.77%; with the tile's 0.35%, VDD_PRB 1.54% | `top_route_mesh`, `make ir-report` | `37a1c68` |
| Clamp simulation, final netlist | every lane, status and scan output known | pass, 2,572 trace cycles | `top_route_mesh`, `make clamp-sim` | `37a1c68` |
| Reset X check, final netlist | every output known after reset | pass, 40 control bits known, both reset orders | `top_route_mesh`, `make reset-x-sim` | `37a1c68` |
| Scan shift, every chain | all chains flush | tile 4 of 4, top 33 of 33 | `top_route_mesh`, `make tile-scan-sim top-scan-sim` | `37a1c68` |
| SLVT share | at most 25% a level | tile 0%, top 3.84% | `top_route_mesh`, `make level-checks` | `37a1c68` |
| Channels between tiles | at most 12 um | 9.882 um | `top_route_mesh`, `make level-checks` | `37a1c68` |
| Placed cells | about 219,000 | 223,472 in the tiles and 24,940 at the top | `top_route_mesh` | `37a1c68` |
| Die | about 410 x 312 um | 374.544 x 290.790 um, frozen | `top_route_mesh` | `37a1c68` |

## Status

Both levels give SIGNOFF PASS from `make signoff` (run `top_route_mesh`). The design is
not yet released: one own check fails and the release run has not been made.

Closed:

- Interface specification (doc/interface.rst), plan (doc/plan.rst), integration notes
  (doc/integration.rst) and the design review table (doc/design_review.rst). The RTL is
  frozen at commit `9ca280b`.
- Reference model (model/), full-size RTL of both levels at K = 7 (rtl/) and the SRAM
  macro's own simulation model (sim/).
- Top-level testbench of twelve runs, passing on the RTL and on both netlists of each
  level from every start that gate-level simulation applies (runs/gatesim.rst). Power
  is taken over the workload's toggle phase, the peak load.
- Both levels through clock tree, routing and GDS, with the top's scan (33 chains, each
  scan output gated by `scan_mode`), its bump-fed M7 to M9 mesh, and an ECO stage on
  the routed top (`make top-eco`) that repairs what the routed extraction shows.
- `make handoff`: GDS, LEF, Liberty for each corner, netlists with and without supply
  pins, SPEF, SDC for each mode and the UPF of both levels, with a manifest and a check
  that reads every view back.
- The project's own checks, each with a spoiled input that it must fail: flat timing,
  SLVT share, outlines, channels, latency, skew and clock-pin slew (scripts/checks), the
  scan shift simulation of both levels (scripts/scan), the four-state clamp and reset
  simulations (scripts/xsim) and the IR drop of each rail at 1.25 times peak with the
  bumps as sources (scripts/ir).

Open:

- Flat timing fails at FF (listed in signoff/pending): the probe inputs into every tile miss hold by 6.6 to 12.6 ps
  when the top's ports are timed from the top's clock arrival. Sign-off, which times
  the top with the tile's Liberty views, does not see it, so the ECO stage does not
  repair it.
- The release run (a second `make signoff` from a clean checkout) and the `v1.0` tag.
- The UPF lists only the eight tiles in `PD_PRB`, and the probe buffer strips, which
  the layout puts on VDD_PRB, are not in it (integration notes, Known limits).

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
IR report and `make handoff`, and fails on any miss. It takes about three hours and
runs outside CI. `SIGNOFF_RECORD=--record` writes the sign-off figures into
runs/signoff.csv. `make handoff` alone builds the hand-off views into build/handoff/
from the final databases and reads each back.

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
