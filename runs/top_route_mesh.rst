Closing run
===========

Run ``top_route_mesh``: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a new
checkout of commit ``37a1c68`` with an empty build folder, except for the routed tile.
The tile had been built in the same session from an empty folder by the same rules and
the same tile files (run ``tile_mesh_centred``), and was moved in before the run, which
found it up to date. The top's flow SDC was replaced by that of ``46626ec`` before the
sign-off steps (with the run-time copy's date kept). That change only moves two
exceptions into the flow mode, so the flow stages saw the same constraints. The run
took 2 hours 48 minutes: 20 minutes to the top's global route, 30 minutes of
detailed routing, 30 minutes for the ECO stage, 12 minutes for the tile's sign-off, 30 for the
top's and 40 for the own checks and the hand-off views.

Changes against ``top_route``
-----------------------------

- The top grid is the bump-fed M7 to M9 mesh of runs/top_grid.rst, with the feed points
  written from it. The tile's M6 strap pairs are centred on its core.
- The flow SDC times chain 32 on ``fabric_clk`` and gives the test-mode bypass paths the
  shift bound.
- Each scan output is gated by ``scan_mode``, and the ``scan_en`` tree is built by
  clusters of at most 24 pins right after global placement.
- Hold repair after the tree gives the SRAM inputs 20 ps more hold uncertainty.
- The ECO stage (``make top-eco``) repaired the routed top at the extraction that
  sign-off uses and routed it again.
- The bench drives the design from module copies of its inputs, and power is taken
  over the workload's toggle phase.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` has nothing to compare in a checkout outside the project's work area, and
``record`` is not judged in a run with ``--record``, which wrote runs/signoff.csv.
The pictures runs/top_route_mesh.png and runs/tile_route.png are of this run's two
final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route``
     - ``top_route_mesh``
   * - Top setup at SS, func
     - +164.7 ps
     - +159.7 ps
   * - Top hold at FF, func and shift
     - -0.8 ps
     - +4.5 ps
   * - Top ``trace_clk`` skew and port skew, SS
     - 39.5 and 25.0 ps
     - 42.5 and 25.7 ps
   * - Top IR drop at peak (sign-off, bumps as sources)
     - not run
     - 1.74% (12.2 mV)
   * - Top power at peak
     - not run
     - 234.0 mW, 206.1 mW of it in the tiles and macros
   * - Top DRC
     - 6,489 V6.S.1-2-3 markers
     - 0
   * - Top placed cells
     - 24,633
     - 24,940, 1,424 hold buffers after the tree
   * - Top M7 wire
     - not measured
     - 340 um
   * - Tile setup at SS and hold at FF
     - +37.9 and +5.0 ps
     - +47.4 and +5.5 ps
   * - Tile power and IR drop at peak
     - 9.94 mW and 0.30% at the workload's average
     - 16.18 mW and 0.28%

The tile's power at peak (16.18 mW) is 6% below the 17.21 mW that the top's IR analysis
had assumed for each tile, which had scaled the average run up to peak.

ECO stage
---------

On the routed database, at the extraction that sign-off uses, hold stood at +2.6 ps at
FF and setup at +157.1 ps at SS. Repair inserted 11 hold buffers and resized 32 cells in
all, and could not bring every endpoint to its 10 ps margin (RSZ-0064). Routing only the
changed nets did not converge on this database, so the stage removes the wires of every
signal net (33,946) and routes the top again from its guides: 0 violations after the
router's passes.

Own checks
----------

``make signoff`` ended with FAIL on one step, flat timing. Every other step passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes, SS, TT and FF
     - FAIL at FF: hold -12.6 ps at the probe inputs into the tiles (every tile, -6.6 to
       -12.6 ps), setup and the other corners pass
   * - Level figures
     - pass: SLVT 0% in the tile and 3.84% at the top, outlines as frozen, channels
       9.882 um
   * - Scan shift
     - pass: tile 4 of 4 chains, top 33 of 33 and 32 of 32 clamped chains
   * - Clamp simulation, final netlist
     - pass: 2,572 trace cycles, 98 STATUS reads
   * - Reset X check, final netlist
     - pass: 40 control bits known after reset, with either reset released first
   * - IR drop at 1.25 times peak, bumps as sources (tile 20.2 mW each)
     - pass: VDD 2.05%, VDD_PRB 1.19%, VSS 1.77% against the top's 2.5%. These add each
       cell's own power to the load set for it (ir_final.rst), and the corrected
       analysis of the same databases reads 1.15%, 0.82% and 1.00%
   * - Hand-off views (``make handoff``)
     - pass: 23 files written and read back with 0 misses, every loaded net annotated by
       its SPEF

The flat hold miss sits between the probe ports and the tiles' input registers, whose
clock arrives after the top's mean arrival, from which the probe ports are timed.
Sign-off times the top with the tile's Liberty views, which pass these pins, so the ECO
stage, which repairs what sign-off's view of the top shows, left them alone. It is open in
this run, and strip_hold.rst gives its cause and the fix that later runs carry.
