Release run 1.0
===============

Run ``release_1_0``: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a new
clone of the project with an empty build folder. The clone was made at commit
``b8953fd`` and moved forward to ``49ce8e7`` 19 minutes later, while the tile was being
routed. The commits between the two change the IR report, the hand-off UPF and its
check, the documents and the run records, and no input of either flow, so the steps that
read them (``ir-report`` and ``handoff``) ran at ``49ce8e7``. Release 1.0 is commit
``49ce8e7`` of main. The run took 3 hours 24 minutes: 31 minutes for the tile
to GDS, 53 for the top to its routed database, 30 for the ECO stage, 12 for the tile's
sign-off, 27 for the top's, and 51 for the own checks and the hand-off views.

Change against ``top_route_mesh``
---------------------------------

- Each probe strip buffer is an ``HB4xp67_ASAP7_75t_L`` instead of a ``BUFx2_ASAP7_75t_L``
  (strip_hold.rst, DR-25).

The tile's databases are identical to those of ``top_route_mesh``, bit for bit up to
``6_final.odb``, so the tile's figures are unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` has nothing to compare in a clone outside the project's work area, and
``record`` is not judged in a run with ``--record``, which wrote runs/signoff.csv.
runs/release_1_0.png, drawn by flow/pcn_top/layout_image.py, is the top's final
database, and runs/tile_route.png shows the tile, whose database is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_mesh``
     - ``release_1_0``
   * - Top setup at SS, func
     - +159.7 ps
     - +137.7 ps
   * - Top hold at FF, func and shift
     - +4.5 ps
     - +6.7 ps
   * - Top ``trace_clk`` skew and port skew, SS
     - 42.5 and 25.7 ps
     - 48.7 and 27.9 ps
   * - Top IR drop at peak (sign-off, bumps as sources)
     - 1.74% (12.2 mV)
     - 1.92% (13.5 mV)
   * - Top power at peak
     - 234.0 mW, 206.1 mW of it in the tiles and macros
     - 232.1 mW, 206.1 mW of it in the tiles and macros
   * - Top placed cells and SLVT share
     - 24,940 and 3.84%
     - 24,948 and 3.88%
   * - Hold buffers inserted after the tree
     - 1,424 (2,051 endpoints short)
     - 1,428 (872 endpoints short)
   * - Top M7 wire
     - 340 um
     - 470 um
   * - Tile setup at SS and hold at FF
     - +47.4 and +5.5 ps
     - +47.4 and +5.5 ps
   * - Tile power and IR drop at peak
     - 16.18 mW and 0.28%
     - 16.18 mW and 0.28%

The probe paths now carry about 30 to 50 ps more at SS, which took the top's setup slack
from +159.7 to +137.7 ps. Sign-off's IR drop rose by 1.3 mV. It is the worst drop over the
three rails and stays under the top's limit of 2.0% at peak.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both levels, three corners, func and shift
     - pass: setup +23.0 ps at SS, hold +4.2 ps at FF on a scan path inside ``u_tile_6``
       (``u_stage2.g_lane[40].lane_q`` to ``u_select_chain.g_chain_word[29].word[0]``).
       The probe pins into the tiles have +20.7 ps at FF, against -12.6 ps in
       ``top_route_mesh``
   * - Level figures
     - pass: SLVT 0% in the tile and 3.88% at the top, outlines as frozen, channels
       9.882 um
   * - Scan shift
     - pass: tile 4 of 4 chains, top 33 of 33 and 32 of 32 clamped chains
   * - Clamp simulation, final netlist
     - pass: 2,572 trace cycles, 98 STATUS reads (clamp_sim.rst)
   * - Reset X check, final netlist
     - pass: 40 control bits known after reset, with either reset released first
   * - IR drop at 1.25 times peak, both levels
     - pass: VDD 1.14%, VDD_PRB 0.94%, VSS 1.19% against 3%, the top's and the tile's
       drops summed (ir_final.rst)
   * - Hand-off views (``make handoff``)
     - pass: 23 files written and read back with 0 misses, every loaded net annotated by
       its SPEF, the 8,192 strip buffers in ``PD_PRB`` of the UPF

The flat hold margin of +4.2 ps is below the 10 ps to which the flow repairs. The path
lies inside the tile, whose worst hold path alone reads +5.5 ps. It is listed as open in
the README.

The manifest of the hand-off views names commit ``49ce8e7`` with runs/signoff.csv
changed, since the ``--record`` of the sign-off step had written it before the hand-off
step ran.
