Release run 1.3, first attempt
==============================

Run ``release_1_3_a``: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a new
clone of commit ``14d91d5`` with an empty build folder, started at 03:05 and left at that
commit for the whole run. It did not make release 1.3: the tile's sign-off failed its
routing, DRC and LVS checks. Release 1.2 stays the current release.

.. code-block:: text

   SIGNOFF FAIL pcn_tile (not signed off): 23 passed; failed: routing, drc, lvs
   SIGNOFF FAIL pcn_top (not signed off): 24 passed; failed: routing, drc, lvs, levels

Every other check of both levels passed, timing, power and IR among them (``levels``
fails at the top because the tile's report says FAIL).

What the commit changed against ``release_1_2``
-----------------------------------------------

The change is an area and power recovery in the tile, on the causes that the class
table of its hold delay cells showed (runs/hold_cells.rst). The RTL, the testbench, the
constraints, the outlines and every margin of sign-off and flat timing are unchanged.

- Scan order (flow/common/scan_stitch.tcl): each of the tile's four chains runs up its
  strip through the register tree's flops and then down through one clock gate's flops
  after another. The chains change clock branch 18, 21, 22 and 17 times.
- The tile's ECO repairs hold to 14 ps in place of 20 ps: the tile's 10 ps plus the
  largest loss measured when routing again, 3.9 ps (plan, section Hold margins). Both
  ECO stages also extract the new routes and report what routing took back.
- Own checks: flat timing reports each tile copy's own paths (``inside`` rows), and the
  level checks judge the clock pins against the SDC's design-wide slew limit.

Why it failed
-------------

The new report after routing ran ``extract_parasitics`` before the ECO wrote its
database. Extraction drops the router's patches from the wires it reads, so the written
tile lost every patch. Sign-off then read, in the tile:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS:
              on M2 at 56.994 37.917 um, on M2 at 37.056 55.125 um, on M2 at 37.056 55.575 um,
              on M2 at 56.994 80.883 um
   FAIL  routing      5 of 12 items passed
         fail rules/Min_Area/M2: 7833, rules/Corner_Spacing/M3: 2062, ... (note: no wire has a patch)
   FAIL  drc          2 of 7 items passed
         fail rule/V1.M2.EN.2: 10503, rule/M3.S.6: 988, rule/M2.S.6: 194, rule/V1.S.3: 4

KLayout's DEF reader also warned six times in the tile's GDS merge and four times in the
top's, "Joining path (or parts of it) because of short-edged begin or end segments", on
wires that end in a few nanometres of jog; the GDS lacked part of each, which is the
LVS miss. Neither warning appeared in ``release_1_2``.

The trial ``hold_trial_1`` ran the same commit on the tile and was judged by sign-off's
timing group only, which reads timing and not the layout rules; its database is the
release run's bit for bit.

Fixes after the run
-------------------

- Both ECO stages write their database before the extraction that reports the loss
  (flow/pcn_tile/eco.tcl, flow/pcn_top/eco.tcl).
- After each level's GDS merge, flow/gds_wires.mk adds to the GDS, from the database,
  the wires of every net that KLayout's reader reported as joined
  (flow/common/gds_wires.py, wire_boxes.py). On this run's tile it added 224 boxes of 6
  nets, and sign-off's LVS group then passed (7 of 7).

Trial ``eco_patch_fix``: the tile's ECO of commit ``0b10e88`` on the same routed base tile
(five threads), then the tile's whole sign-off. The ECO gave the same netlist, the same
310 cells and the same +10.76 ps on the new routes, and the GDS merge warned of no joined
path, so the GDS step added nothing. Sign-off:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       17 of 18 items passed
         fail cell_area_um2: 3472.3, recorded as 3658.7 (within 73.2)
   SIGNOFF FAIL pcn_tile (not signed off): 26 passed; failed: record

``record`` compares with runs/signoff.csv, which holds release 1.2's figures; a release run
with ``SIGNOFF_RECORD=--record`` writes the new ones. Every other check of the tile
passed, setup +44.3 ps at SS and hold +10.8 ps at FF among them. The top was not rebuilt
with the fix in this session.

Figures of the attempt
----------------------

Layout pictures: runs/release_1_3_a.png, drawn by flow/pcn_top/layout_image.py, is this
run's top; runs/hold_trial_1.png its tile (the same database). Both are of databases that
failed the layout checks. The pictures of the current release stay runs/release_1_2.png
and runs/tile_eco.png. signoff/pending stays empty: release 1.2, the signed-off design,
has no miss, and this attempt's misses are fixed on main (``eco_patch_fix``) and are not
waived.

The tile of this run is the trial's. Its timing, power and cell figures do not depend on
the lost patches beyond the parasitics of those patches.

Figures from sign-off's reports of this run and of ``release_1_2``; cells counted in the
final netlists. Power is sign-off's at peak (typical corner, workload toggle phase).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_2``
     - ``release_1_3_a``
   * - Hold delay cells a tile, after the tree / global route / ECO
     - 3,261 (1,702 / 36 / 1,559 new or resized)
     - 1,431 (1,121 / 26 / 310 new or resized)
   * - Tile cells, cell area, utilization
     - 29,493, 3,658.7 um², 56.93%
     - 27,661, 3,472.3 um², 54.03%
   * - Placed cells, tiles and top
     - 235,944 and 25,578 (261,522)
     - 221,288 and 25,647 (246,935)
   * - Tile power at peak
     - 16.47 mW
     - 16.29 mW
   * - Top power at peak, tiles and macros included
     - 234.6 mW
     - 233.1 mW
   * - Tile setup at SS and hold at FF
     - +48.1 and +16.1 ps
     - +44.3 and +10.8 ps
   * - Top setup at SS and hold at FF
     - +105.9 and +10.3 ps
     - +114.5 and +11.0 ps
   * - Tile ECO: repaired to, read on the new routes
     - 20 ps, +16.1 ps at sign-off (3.9 ps lost)
     - 14 ps, +10.76 ps (3.2 ps lost)
   * - Top ECO: new or resized cells, repaired to, read on the new routes
     - 868, 16 ps, +10.3 ps at sign-off (5.7 ps lost)
     - 938, 16 ps, +11.00 ps (5.0 ps lost)

``make flat-timing`` in this run, both netlists with each tile copy on the tile's SPEF,
with the margins of 10 ps, passed:

.. code-block:: text

   top func SS    setup +106.9    hold +33.2   pass
   top func TT    setup +243.9    hold +19.8   pass
   top func FF    setup +319.2    hold +10.8   pass
   top shift SS   setup +5434.1   hold +33.2   pass
   top shift TT   setup +5933.5   hold +19.8   pass
   top shift FF   setup +6204.9   hold +10.8   pass

The worst hold at FF is inside the tiles, +10.8 ps in every copy, the tile's own sign-off
figure; the new ``inside`` rows show it (``release_1_2``: +16.1 ps inside, +10.6 ps worst
on the top's SRAM read address). With both sign-offs failed the run cannot end in
``make signoff: PASS``. The own checks that had finished when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Level gap, five worst flat setup paths in func at SS
     - measured: all probe paths into tiles 4, 5 and 7, gap -5.2 to -8.1 ps
       (``release_1_2``: -5.9 to -7.7 ps)
   * - Level figures
     - pass: SLVT 0% in the tile (10,474 LVT, 17,187 RVT) and 3.74% at the top; clock pin
       slew judged against the design-wide 320 ps, worst 71.7 ps in the tile and 73.4 ps
       at the top (SS)
   * - Tile pins at SS
     - pass: worst slew 193.4 ps (``u_tile_6/scan_en``), ``scan_in`` 189.2 ps, loads
       20.1 fF or less
   * - Views without pin limits
     - pass: the check fails them, as it must
   * - Tile scan shift
     - pass: 4 chains of 829 flops flush, in the new order
   * - Top scan shift
     - pass: 33 chains flush, and each clamped chain reads 1 after its clamp


Hold delay cells of a tile by class
-----------------------------------

``make tile-hold-cells`` on this run's tile (the trial's, bit for bit). Generated by
scripts/checks/hold_cells.py; times in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Delay cells, final
     - Delay cells after the tree
     - Slack before repair, estimate (worst / median)
     - Slack before repair, routed (worst / median)
     - Skew, routed (min / median)
   * - probe register input
     - 1,024
     - 1,024
     - -20.0 / -9.4
     - -24.3 / -7.6
     - -
   * - scan, same clock branch
     - 256
     - 42
     - -5.5 / 8.3
     - -7.3 / 12.2
     - -5.4 / 0.2
   * - configuration chain input
     - 125
     - 38
     - 7.3 / 9.9
     - 5.6 / 14.1
     - -1.5 / 0.2
   * - scan, across clock branches
     - 21
     - 12
     - 0.7 / 5.8
     - 2.0 / 6.7
     - -4.0 / 1.2
   * - scan from the scan_in port
     - 4
     - 4
     - -23.9 / -19.8
     - -20.0 / -11.0
     - -
   * - register input from a port
     - 1
     - 1
     - -15.1 / -15.1
     - -10.6 / -10.6
     - -
   * - All
     - 1,431
     - 1,121
     - 
     - 
     -

The 1,024 probe register inputs remain: their cause is the probe port budget against
the tile's clock spread, which this change leaves as it is (runs/hold_cells.rst).

The top's hold delay cells
--------------------------

``make top-hold-cells`` on this run's top. The probe strips' 8,192 delay cells are placed
by design and left out. Generated by scripts/checks/hold_cells.py; times in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Delay cells, final
     - Delay cells after the tree
     - Slack before repair, estimate (worst / median)
     - Slack before repair, routed (worst / median)
     - Skew, routed (min / median)
   * - SRAM input wdata_in
     - 1,000
     - 1,000
     - -59.1 / -45.1
     - -60.6 / -45.3
     - -
   * - scan, same clock branch
     - 955
     - 87
     - -21.6 / 5.2
     - -26.6 / 13.5
     - -20.3 / 0.1
   * - SRAM input waddr_in
     - 103
     - 103
     - -94.1 / -63.3
     - -85.4 / -53.0
     - -
   * - functional data
     - 101
     - 49
     - -9.3 / 41.0
     - -13.2 / 40.3
     - -10.5 / 0.0
   * - scan, across clock branches
     - 81
     - 75
     - -31.7 / -10.1
     - -31.3 / -6.3
     - -17.7 / 0.9
   * - SRAM input raddr_in
     - 78
     - 73
     - -69.0 / -35.5
     - -67.3 / -37.5
     - -
   * - SRAM input wen_in
     - 21
     - 21
     - -100.5 / -70.1
     - -90.7 / -63.0
     - -
   * - SRAM input ren_in
     - 17
     - 17
     - -100.6 / -70.1
     - -92.3 / -62.6
     - -
   * - other register input (DFFASRHQNx1_ASAP7_75t_L D)
     - 2
     - 0
     - 42.8 / 42.8
     - 15.9 / 16.3
     - 0.0 / 0.1
   * - other register input (DFFASRHQNx1_ASAP7_75t_L RESETN)
     - 1
     - 1
     - -6.6 / 56.4
     - -8.9 / 49.4
     - -
   * - All
     - 2,359
     - 1,426
     - 
     - 
     -

The top was not changed, and its hold cells follow its own causes. The SRAM inputs take
1,214 cells after the tree: before repair their hold at FF reads 45 to 70 ps short at
the median, against the SRAM view's hold checks. Scan steps
on one branch take 868 cells after the tree (955 in all): the top's ECO repairs to
16 ps, above the median of 13.5 ps that such a step has without a cell on the routed
top, and the plan keeps that margin because the top lost 5.7 ps to routing again in
``release_1_2`` and 5.0 ps here. Its ECO added or resized 938 cells (868 in
``release_1_2``).

Level gap on the other branches
-------------------------------

``scripts/checks/level_gap.py`` with ``--from`` and ``--to`` (``make level-gap-branches``),
run on the databases and sign-off runs of ``release_1_2``, func at SS. Each branch that
the five worst paths had not reached ran once on a real path:

.. code-block:: text

   Path Flat (ps)  Top (ps) Tile (ps) Binds  Gap (ps)  Tile pins
   out     652.0     655.0     391.7 tile      260.3  u_tile_0/lane[4]
     u_tile_0/u_stage2.g_lane[4].lane_q$_SDFF_PN0_/QN -> u_delay_line_0.wdata_q[4]$_DFF_P_/D
     tile alone -from ...lane_q$_SDFF_PN0_/QN -to lane[4]: slack 391.7 ps, flat delay +6.3 ps
     top alone -through u_tile_0/lane[4] -to u_delay_line_0.wdata_q[4]$_DFF_P_/D: slack 655.0 ps,
       flat delay +0.3 ps
   inside  326.5         -     326.4 tile        0.1  none
     u_tile_0/u_select_chain.g_stage2[0].active[0]$_DFF_P_/QN -> u_tile_0/u_stage2.g_lane[0].lane_q$_SDFF_PN0_/D
     tile alone: slack 326.4 ps, flat delay +0.0 ps

The path out of the tile is cut at its lane pin: the tile alone is judged against its
450 ps output budget, so its slack and the gap are against that budget, and the top
alone reads the flat path within 3 ps. The path inside the tile reads the same flat and
alone, within 0.1 ps. Flat timing of ``release_1_2`` with the new ``inside`` rows read
each tile copy's own paths at +16.1 ps of hold at FF in shift, the tile's own sign-off
figure.
