Release run 1.1
===============

Run ``release_1_1``: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a new
clone of the project with an empty build folder, started at 14:27. The clone was made at
commit ``a5391c0`` and moved forward to ``8824ab6`` at 16:13, while the top was in
detailed routing. The commits between the two change the hand-off scripts (plain SDC and
the read-back check), the documents and the run records, and no input of either flow, so
the hand-off step ran at ``8824ab6``. Release 1.1 is commit ``8824ab6`` of main.

Both levels give SIGNOFF PASS, and every own check passes except flat timing, which
misses setup at SS by 20.4 ps on three scan input paths into the tiles (below). Release
1.1 is therefore not signed off. The miss stands in signoff/pending.

The run took 4 hours 6 minutes: 33 minutes for the tile to its routed
database, 29 for the tile's ECO, 54 for the top to its routed database, 34 for the top's
ECO and GDS, 13 for the hand-off, 7 for the tile's sign-off, 33 for the top's and 43 for
the own checks. It ended with ``make signoff: FAIL`` on the flat timing step alone.

Changes against ``release_1_0``
-------------------------------

- The tile gets an ECO stage on its routed database (``make tile-eco``), which repairs
  hold against the routed extraction with a 20 ps margin and routes the tile again
  (tile_hold_eco.rst). The top is rebuilt on the new tile's views.
- The top's ECO repairs hold with a 16 ps margin in place of 10 ps.
- The top's GDS reads the tile's GDS into the empty tile cell that the flow's merge leaves,
  so every kit cell is defined once, with the kit's shapes.
- The hand-off carries plain SDC for each level and mode, generated from the final
  database, and its check compares every kit cell with the kit's GDS.
- ``make signoff`` writes the hand-off before sign-off records its figures, and runs the
  slew check of the top's ``scan_en`` tree.

Sign-off
--------

runs/release_1_1.png, drawn by flow/pcn_top/layout_image.py, is the top's final
database, and runs/tile_eco.png, drawn by flow/common/layout_png.py, the tile's ECO
database, which is the same bit for bit as that of run ``tile_hold_eco``.

.. code-block:: text

   SIGNOFF PASS pcn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_1``
   * - Tile setup at SS and hold at FF, both modes
     - +47.4 and +5.5 ps
     - +48.1 and +16.1 ps
   * - Tile power and IR drop at peak
     - 16.18 mW and 0.28%
     - 16.47 mW and 0.29%
   * - Tile placed cells and delay cells
     - 27,934 and 1,702
     - 29,493 and 3,261
   * - Top setup at SS, func
     - +137.7 ps
     - +134.6 ps
   * - Top hold at FF, func and shift
     - +6.7 ps
     - +14.3 ps
   * - Top ``trace_clk`` skew and port skew, SS
     - 48.7 and 27.9 ps
     - 40.8 and 26.4 ps
   * - Top power at peak
     - 232.1 mW, 206.1 mW of it in the tiles and macros
     - 234.7 mW, 208.4 mW of it in the tiles and macros
   * - Top IR drop at peak (sign-off, bumps as sources)
     - 1.92% on VDD (13.5 mV)
     - 1.73% on VSS (12.1 mV), 1.68% on VDD (11.7 mV)
   * - Top placed cells and SLVT share
     - 24,948 and 3.88%
     - 25,771 and 3.77%
   * - Hold cells added by the top's ECO
     - not recorded
     - 901 new or resized cells

The top's ECO read +3.7 ps of hold at FF on the routed base variant, repaired to +16.0 ps,
and sign-off read +14.3 ps after every net was routed again. The top's worst VDD point
moved from a clock buffer beside the SRAM of delay line 2 to the SRAM of delay line 1,
because the top's trees were built again on the new tile views.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views (``make handoff``)
     - pass: 21 files written and read back with 0 misses, manifest at ``8824ab6`` with a
       clean tree. Every kit cell of both GDS files equals the kit's (173 at the top, 87
       in the tile), and the tile in the top's GDS equals the tile's own in its 98 cells.
   * - Plain SDC against constraints/, SS and FF, func and shift
     - pass: worst setup, worst hold and unconstrained endpoints identical for every
       level, mode and corner (table below)
   * - Flat timing, both levels, three corners, func and shift
     - FAIL: setup -20.4 ps at SS in func (TNS -25.7 ps, three endpoints). Hold +14.3 ps
       at FF in both modes, +33.9 ps at SS.
   * - Level figures
     - pass: SLVT 0% in the tile and 3.77% at the top, outlines as frozen, channels
       9.882 um
   * - Scan shift
     - pass: tile 4 of 4 chains, top 33 of 33 and 32 of 32 clamped chains, ``prb_pwr_req``
       high through all 1,020 shift cycles
   * - ``scan_en`` slew, routed top
     - pass: worst load 176.5 ps at SS and worst SE pin 104.8 ps, against 280 ps
   * - Clamp simulation, final netlist
     - pass: 2,572 trace cycles, 98 STATUS reads, on the final netlist with the tiles as
       all-X stubs
   * - Reset X check, final netlist
     - pass: 40 control bits known after reset, with either reset released first
   * - IR drop at 1.25 times peak, both levels
     - pass: VDD 1.08%, VDD_PRB 0.96%, VSS 1.42% against 3%, the top's and the tile's
       drops summed, with the loads of runs/ir_final.rst (each tile 20.59 mW, each SRAM
       5 mW, the top's cells at the timer's power)

Plain SDC of the hand-off against the mode files of constraints/, timed on the hand-off's
netlist and SPEF with SS and FF loaded in one session:

.. code-block:: text

   pcn_tile slow func   setup +47.89, hold +37.03 ps, 0 unconstrained      (both files)
   pcn_tile fast func   setup +258.06, hold +15.78 ps, 0 unconstrained     (both files)
   pcn_tile slow shift  setup +4668.45, hold +44.48 ps, 3842 unconstrained (both files)
   pcn_tile fast shift  setup +4831.03, hold +15.78 ps, 3842 unconstrained (both files)
   pcn_top slow func    setup +133.90, hold +33.45 ps, 0 unconstrained     (both files)
   pcn_top fast func    setup +326.50, hold +9.81 ps, 0 unconstrained      (both files)
   pcn_top slow shift   setup +6446.51, hold +34.12 ps, 1536 unconstrained (both files)
   pcn_top fast shift   setup +6593.33, hold +13.45 ps, 1536 unconstrained (both files)

These sessions load both corners, as the flow does, and read the top's hold at FF in
func 4.5 ps lower than sign-off, which loads one corner a session. The unconstrained
endpoints in shift are the registers behind clock gates whose test enable is held at 1,
which OpenSTA leaves untimed and sign-off times.

Spoiled hand-offs
~~~~~~~~~~~~~~~~~

Both were run after the release run on copies of its hand-off, with the commands of
``make handoff-check-sdc-spoiled`` and ``make handoff-check-gds-spoiled``.

- The top's shift SDC without its hold false path from ``fabric_clk`` to the crossing
  endpoints, and the tile's func SDC with ``source /opt/signoff/sdc.tcl`` appended:
  exit 1 with six misses. The check named the ``source`` line (line 3334 of the tile's
  func SDC) and the procs that it defined, and found the top's shift hold at -267.4 ps
  at SS and -173.5 ps at FF from the spoiled file, against +34.1 and +13.5 ps from the
  mode file.
- The top's GDS merged as in release 1.0, with the tile given to the flow as an
  additional GDS: exit 1 with two misses, and the tile's own GDS passed the kit
  comparison.

.. code-block:: text

   MISS gds/pcn_top.gds: 87 of 173 kit cells carry more shapes than the kit's GDS with the same geometry: BUFx3_ASAP7_75t_R (1/0 2 shapes for 1, 1/251 2 shapes for 1) ...
   MISS the pcn_tile in gds/pcn_top.gds differs from gds/pcn_tile.gds in 96 cells: AND2x2_ASAP7_75t_L ...

Flat timing miss
----------------

The three failing paths run from the top's ``scan_in`` ports into the tiles' own scan
chains in func mode, where the tile's stage-two lane registers take ``SI`` at 1 GHz.

.. code-block:: text

   scan_in[29] (in)                                            739.7
   place4077/Y (BUFx6f_ASAP7_75t_L)        cap 47.8 fF         812.4
   u_tile_7/hold5665/Y (HB4xp67_ASAP7_75t_R)                  1221.3
   u_tile_7/hold3522/Y (HB4xp67_ASAP7_75t_R)                  1337.8
   u_tile_7/u_stage2.g_lane[24].lane_q$_SDFF_PN0_/SI          1373.2   data arrival time
                                                              1352.9   data required time
                                                               -20.4   slack (VIOLATED)

The top drives these tile pins over long nets. At SS the slew at ``u_tile_7/scan_in[1]``
is 475 ps, and 13 tile input pins in all see more than 320 ps, up to 641 ps at
``u_tile_6/scan_in[2]``. The tile's Liberty view sets no slew limit on its inputs, so
neither the top's repair nor sign-off's electrical check sees these nets, and at that
slew the view reads the path into the tile about 157 ps faster than the tile's netlist
does (setup time 67.2 ps in the view, 224 ps flat). The tile's hold ECO put a second
delay cell (``hold5665``) behind each of these scan inputs, which took the flat setup
from +23.0 ps in ``release_1_0`` to -20.4 ps.

Not done in this run, and the fix for the next one: give the tile's input pins a slew
limit that the top's repair and sign-off can see (a ``set_max_transition`` that covers
the tile pins in the top's SDC, or a limit in the tile's Liberty view), so that the top
buffers these nets. The same miss then also shows in sign-off.

Not checked
-----------

- No run has yet built the top with a slew limit on the tile pins.
- ``lock`` has nothing to compare in a clone outside the project's work area, and
  ``record`` is not judged in a run with ``--record``, which wrote runs/signoff.csv.
