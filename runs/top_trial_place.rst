pcn_top trial through detailed placement
========================================

``pcn_top`` was taken from the committed RTL through synthesis, floorplan, power grid,
global placement, repair and detailed placement with OpenROAD-flow-scripts on ASAP7 at
1.0 GHz, with ``make top-place``, ``make top-report``, ``make top-check`` and
``make top-check-spoiled`` from ``flow/top.mk`` on 4 threads. The eight tiles are hardened
blocks and the eight ``fakeregfile_64x64`` macros sit in the spine. The flow reads
``constraints/pcn_top_flow.sdc``. The figures below are from ``pcn_top_func.sdc``, read
on the placed database, with the scan flops, 5% derates (10% on the SRAMs) and the
specification's uncertainty. Clocks are ideal up to detailed placement.

Tile views
----------

The tile flow had not written its own views, so early ones were made from the tile's
placed database (``build/pcn_tile/.../3_place.odb``, the 76.086 x 89.100 um tile at K = 7)
by ``flow/pcn_top/tile_views.tcl``.

- The abstract is ``write_abstract_lef``'s, with its obstructions replaced. Before routing
  they follow only what is drawn, which leaves M2 to M5 open, so M1 to M5 are closed over
  the whole tile and M6 is closed except the tile's reserved bands (its own M6 blockages)
  and its supply straps. The LEF has 46 open M6 spans.
- The timing views come from ``write_timing_model``, one corner a session (slow, typical,
  fast), on the tile's flow SDC without driving cells. The clock inside the tile is ideal.
  The clock gates' delay shows as a clock tree path of 0 to 153 ps.

A first set made from the tile's ``4_cts.odb`` carried the tile's insertion delay, which
OpenSTA takes off the tile's pins while the top's clocks are ideal. The lanes then left
the tile at -86.9 ps at the fast corner and the write registers showed -71.7 ps of hold,
so the placed database is used until the top has a tree.

Floorplan
---------

``flow/pcn_top/die_area.tcl`` and ``floorplan.tcl`` derive every size from the tile's LEF,
the SRAM's LEF and the site (``plan.tcl``). Tile origins sit on a 0.432 um grid, common to
the sites and the M5 tracks, so that the tile's probe pins stay on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 374.544 x 290.790 um, core inset 0.54 um north and south
   * - Tile pitch and channel
     - 85.968 um, 9.882 um
   * - Bands, bottom to top
     - strip 6.21, tiles 89.10, spine 100.17, tiles 89.10, strip 6.21 um
   * - Tiles
     - 0 to 3 at R0 on the spine's north edge, 4 to 7 at MX under them
   * - Macros
     - R0, pin edge 10.8 um east of the lane pins' centre, 16 rows from the spine edge
   * - Rows
     - spine and strips only, four rows short of the tile rows
   * - Probe ports
     - on M5 at the die edge, each in line with its tile pin
   * - Lane ports, ``trace_valid``
     - on M4 along the east edge over the spine, 0.192 um apart
   * - Other ports
     - on M4 along the west edge over the spine

The power grid is ``flow/pcn_top/pdn.tcl``. M9 straps of 1.6 um stand under every bump
column (50 um), alternating power and ground, with M8 pairs every 25 um and M7 every
10.8 um. The PD_PRB regions (everything outside the spine) carry VDD_PRB and VSS, and
their M7 straps connect to the tiles' M6 pins. The spine's grid carries VDD and VSS down
to the rails, and its M5 straps cross the macros to reach their M4 pins. The regions have
no M5 or M6, which would land in the tiles' open bands. M7 is blocked for signals over the
tiles outside its straps (124 blockages). The cut pitches are 0.078 um for M6 to M7 and
0.114 um for M8 to M9.

Each probe port has a BUFx2 in the strip between it and its tile pin. The 8,192 buffers
are placed after the taps, each at most 0.051 um from its port, and fixed.

Results
-------

Synthesis gave 13,114 cells, 2,952 of them flops, and the scan swap left 10 flops with
asynchronous set or clear (the reset synchronizers, the isolation enable and
``prb_pwr_req``) off scan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, slow corner
     - +193.4 ps (capture delay word to ``u_delay_line_7.lane_out``), TNS 0
   * - Probe port to tile pin, lane pin to write register
     - +411.9 ps, +819.5 ps
   * - ``trace_lane`` ports, tile ``cfg_*`` pins
     - +233.1 ps, +399.4 ps
   * - Fabric clock, crossings
     - +1343.0 ps, +292.3 ps (isolation enable to the clamps)
   * - Worst hold slack, fast corner
     - -15.7 ps, 487 endpoints, all SRAM pins (50 ps hold), total -3,085 ps
   * - Standard cells
     - 22,353 (8,192 strip buffers, 2,952 flops), 5,302 taps
   * - Cell area over the rows
     - 2,679 um2 on 37,600 um2, 7.1%
   * - Utilization with tiles and macros (ORFS)
     - 54%
   * - SLVT share
     - 3.8%
   * - Supply pins
     - 19,119 VDD, 8,552 VDD_PRB, 27,671 VSS, none open or wrong
   * - Placement check, floorplan check
     - clean, targets met

The lines of the report that decide the placed timing:

::

   u_delay_line_7.lane_out[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  946.38  752.94  193.45 (MET)
   u_delay_line_5.u_delay_ram.u_regfile/wen_in (fakeregfile_64x64)   58.00   42.26  -15.74 (VIOLATED)

Hold is repaired after the tree, so the SRAM pins are left for that stage.

``signoff run signoff/pcn_top.toml --early`` on the placed database passed lock,
placement, sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3), in both
modes, with 14 exceptions. Its notes are the 5,884 open scan pins and the
two asynchronous inputs that only their bounds time.

Run times on 4 threads, with other jobs on the machine: synthesis 36 s, floorplan 83 s,
global placement 554 s, repair 38 s, detailed placement 17 s. Peak memory was 1.5 GB, in
global placement.

Problems met
------------

**Exceptions lost in the scan swap.** The swap replaces every flop, and OpenSTA kept each
crossing exception without its endpoints, so it covered every path from the launch clock.
At the floorplan ``prb_pwr_req`` read a 1,000 ps bound::

   1000.00 1000.00   max_delay
   -2000.00 -1000.00   output external delay
   -1095.41   slack (VIOLATED)

The mode SDCs now name the crossing endpoints from the timing graph
(``pcn_named_crossings``), and the flow's SDC bounds the whole clock pair, which covers
the same paths and outlives the swap. A bound through the endpoints' nets instead crashed
OpenSTA (signal 11 in ``ExceptionThru::matches``).

**Probe buffers leaving the strips.** In a group with its region, global placement spread
the buffers through the region, and legalization put them on the nearest rows, some in the
spine (``prb_strip_buffer_1025`` at y = 193.86 um). ``check_placement`` also stopped on
any group with members, since it indexes rows from the die's bottom and the tile rows have
none (``vector::_M_range_check: __n (which is 1094) >= this->size() (which is 400)``).
The buffers are now placed by script and fixed, the regions have no groups, and the supply
count after detailed placement stops on any logic in a strip. A placement blockage over the
strips failed the row check of the fixed cells (``Placed in rows check failed (8544)``).

**Power grid.** pdngen takes one rectangle a region (``PDN-0104``), so PD_PRB is a region
on each side. Rails on the spine's edge and short rows in the channels got no via
(``PDN-0179 Unable to repair all channels``), so rows stop four rows short of the tile
rows. A rail on the die edge lost its vias (``PDN-0195 Removing 10788 via(s)``), so the
core stops two rows inside the die.

**Supplies after global placement.** The floorplan check in CI reads the global
placement, where the port buffers and the repair buffers had no supply connections yet
(``wire1576/VDD is on open, not VDD``). The supplies are now connected and counted after
global placement as well as after detailed placement.

**Tool time.** ``report_metrics`` runs ``find_timing_paths`` from every input and had not
ended after 10 minutes with 8,192 probe ports, so ``SKIP_REPORT_METRICS = 1`` and
``flow/pcn_top/report_placed.tcl`` gives the figures. ``improve_placement`` stopped on the
region cells (``DPL-0400``), so ``ENABLE_DPO = 0``.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Probe buffer from its port
     - 105 um for ``prb_strip_buffer_1025``, in the spine
     - 0.051 um at most
   * - Floorplan repair
     - 210 s, WNS -1,469 ps on ``prb_pwr_req``
     - 10 s (``scan_mode`` has no input delay now)
   * - Reading the SDC
     - 34 s
     - 1 s (crossings queried before the port delays)
   * - Supply pins of the strip buffers
     - 8,192 open (``global_connect`` skips dont_touch cells)
     - all on VDD_PRB

Not done or not checked
-----------------------

- The top's flops are swapped but not stitched. Their SE and SI pins are open, which
  check_setup lists as 5,884 unconstrained endpoints. Fabric flops cannot join the 32
  chains, which all pass through the tiles on ``trace_clk``, without a lockup or chains of
  their own.
- The lane output registers are spread along the spine (median x 218 um) rather than
  grouped at the east end. A group with members stops ``check_placement`` (above), so no
  region holds them there, and detailed placement alone could not move them into one
  (``DPL-0034``, 233 cells).
- The channels carry no rows, so there are no repeaters there.
- The clock tree was tried twice to exercise the hooks. The first ``post_cts.tcl`` put
  six of the eight SRAM clock pins on the ungated register tree, by way of the clock
  gate's own clock pin. It now follows the tree down from the net each pin was taken
  from, and all eight sit on their delay line's gated tree. The tree itself is still
  open. The builder balanced the register tree against the macro tree (tiles and clock
  gates) with chains of delay buffers, so that a capture-control flop was clocked at
  1.77 ns and a delay-line flop at 0.64 ns. After repair, setup read -960 ps and hold
  -954 ps.
- Neither IR drop, routing nor the signoff checks beyond the early ones were run. No tool
  in the flow reads ``upf/pcn_top.upf``.
- The check scripts were seen to fail on bad input: the supply script found the 8,192
  open strip buffer pins of an earlier run, the open port buffers after global placement
  and a tie cell left at the core's corner, and
  ``check_top_floorplan.py`` gives 1,042 misses on the copy that ``make
  top-check-spoiled`` makes, with a tile turned, a wide channel, a mirrored macro and a
  probe port 1 um off.
