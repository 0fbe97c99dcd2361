pcn_tile trial through detailed placement
=========================================

``pcn_tile`` was taken from the committed RTL through synthesis, floorplan, global
placement, repair and detailed placement with OpenROAD-flow-scripts on ASAP7 at 1.0 GHz,
with ``make tile-place`` and ``make tile-check`` on 6 threads, at K = 7 with LVT and RVT
cells (run ``tile_k7_lvt_rvt``; the K = 8 trial is in the record of the choice of K). The flow reads
``constraints/pcn_tile_flow.sdc``, which leaves ``scan_en`` and ``scan_mode`` free so that
shift paths get hold repair after the clock tree. All timing below has the scan flops, the
60 clock gates, 5% early and late derates and the specification's uncertainty (30 ps
setup, 8 ps hold). Clocks are ideal up to detailed placement.

Floorplan
---------

The core is sized from the synthesized netlist by ``flow/pcn_tile/size_core.tcl``. Each
flop counts at the area of the scan flop that replaces it after the floorplan, taps are
counted per row, and the core is made 52% full at a height of 100/85 of its width,
rounded to sites and rows. The result lands in ``build/pcn_tile/core_area.mk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area counted (3,316 scan flops, 1,111 taps)
     - 3,341.9 um2
   * - Core
     - 73.926 x 86.940 um, at (1.08, 1.08)
   * - Die
     - 76.086 x 89.100 um
   * - Utilization at the start of placement (cells and taps)
     - 52.0%
   * - Utilization after detailed placement
     - 50.3%

The die is smaller than the planned 85 x 100 um, since the netlist came out at
3,342 um2 rather than the 4,400 um2 that size implies.

The probe pins sit on the north edge in index order from west to east, 83 nm apart, even
bits on M5 and odd bits on M3. All other pins are on M5 on the south edge, lanes in index
order and ``trace_clk`` at x = 38.03 um, the middle. Signals route on M2 to M6.

The M6 straps are the supply pins, a VDD and a VSS strap of 0.288 um in every 5.76 um.
Midway between two pairs lies a band of 30 M6 tracks (1.92 um) that routing blockages keep
free of the tile's signals, so that the top can route across. The 15 bands cover 0.323 of
the height. ``write_abstract_lef`` writes these blockages into the LEF as obstructions, and
with ``-bloat_occupied_layers``, which ORFS's ``generate_abstract`` uses, it covers all of
M6. The tile's abstract therefore needs its own call, with the blockages taken out of the
session first (pcn_tile routing and sign-off, section Views).

Results
-------

Synthesis gave 25,638 cells (3,068 um2), with 3,316 DFFHQNx1 and 57 ICGx1. All 3,316
flops were swapped to SDFHx1 and stitched into four chains of 829.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement
   * - Placed cells, without taps
     - 24,323
     - 25,492
   * - SLVT share
     - 0%
     - 0%
   * - Worst setup at slow
     - -9,290 ps
     - +24.6 ps
   * - Total negative setup at slow
     - -25,903 ns
     - 0
   * - Worst setup at slow, without paths from ``scan_en``
     - +211.1 ps
     - +87.3 ps
   * - Worst hold at fast
     - +0.9 ps
     - +0.8 ps

After global placement the chains are stitched but ``scan_en`` drives its 3,373 SE and
ICG pins unbuffered, so that column shows the stitch, not the placement. After detailed
placement the worst path without ``scan_en`` runs from ``u_select_chain.shift_q``, which
drives the 384 stage-two select muxes, to a stage-two active select register, with
87 ps to spare. The figures of the sections below (repair, run times, checks) come from
the K = 8 trial, the first run of this flow; the K = 7 run took the same steps.

scan_en and setup repair
------------------------

ORFS repairs only design rules at placement. Driven by slew alone, ``repair_design``
built chains of buffers for ``scan_en`` (11 levels, -482 ps on a stand-in netlist with
the tile's ports). A fanout bound of 16 (``repair_rules.tcl``, flow only) gave trees, but
their BUFx2 levels still missed at the 500 ps input budget. We added a setup repair with
20 ps of margin after ``repair_design`` (``repair_placed.tcl``), which only resized the
tree::

    [INFO RSZ-0035] Found 511 fanout violations.
    [INFO RSZ-0038] Inserted 1344 buffers in 511 nets.
    [INFO RSZ-0094] Found 1292 endpoints with setup violations.
    [INFO RSZ-0051] Resized 91 instances: 19 up, 0 up match, 0 down, 72 VT

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Fanout bound only
     - With setup repair
   * - Worst setup at slow
     - -190.2 ps
     - +32.2 ps
   * - Total negative setup at slow
     - -31,956 ps
     - 0
   * - Failing endpoints
     - 867
     - 0

The first check of a placed database, on the stand-in, also found 3,004 supply pins off
their nets. The cells added by placement and by the stitch had missed ``global_connect``,
which ORFS runs only at the PDN and the final report. The stitch and the repair hook now
run it.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis (1_1, 1_2, 1_synth)
     - 41 s
     - 730 MB
   * - Floorplan, scan swap, pins, taps, PDN (2_1 to 2_4)
     - 60 s
     - 828 MB
   * - Global placement and stitch (3_1 to 3_3)
     - 111 s
     - 1,090 MB
   * - Buffering and setup repair (3_4)
     - 66 s
     - 906 MB
   * - Detailed placement (3_5)
     - 53 s
     - 926 MB
   * - Checks (``make tile-check``)
     - 35 s
     - 882 MB

Checks
------

``flow/common/check_placed.tcl`` passed on the globally placed database with the flow SDC
and with the func SDC: no SDC warning, a clean ``check_setup``, no macros and 55,614
supply pins all on their nets. With a line naming ``probe_spare`` it exits with 1::

    FAULT: SDC: [WARNING STA-0366] port 'probe_spare' not found.

``scripts/check_floorplan.tcl`` passed (52.0% at the start, pins, M6 to the top, 0.330 in
bands, four chains of 881, ``scan_en`` at all 3,524 SE pins). On a copy with
``probe[5]`` moved south and the SI of one chain's first flop cut it exits with 1::

    MISS: probe[5] is not on the north edge
    MISS: probe[6] is not east of the bit before it
    MISS: chain 2 forks or breaks after 0 flops
    MISS: 3 complete scan chains, target 4

On the stand-in netlist the same scripts also failed on missing output delays, on an
unplaced macro with open supply pins, and on ``MAX_ROUTING_LAYER`` set to M7.

Open items
----------

- The shift SDC is not checked by ``make tile-check``. With SE held high OpenSTA passes
  no clock edge through the ICGs, and reports 4,226 unconstrained endpoints behind or fed
  by them. The sign-off timing run must judge that mode.
- A trial clock tree (``make tile-cts``) met hold with 4,099 hold buffers (8.1% more
  area, 56.4% full), mostly on probe inputs, whose minimum input delay is 0. Setup then
  stood at -0.7 ps on ``scan_en`` and +6.0 ps from ``cfg_shift`` to a chain-word clock
  gate, whose clock arrives 110 ps before the registers' mean. A register on
  ``cfg_shift`` and ``cfg_update`` ahead of the gate enables would relieve these paths,
  at a cycle of latency.
- Not done: routing, the abstract and timing views, the chains' flush in simulation,
  and the sign-off tool's early run, for which the tile has no configuration yet.
