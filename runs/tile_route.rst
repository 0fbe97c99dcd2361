pcn_tile routing and sign-off
=============================

``pcn_tile`` at K = 7, with LVT and RVT cells, was taken from detailed placement through
the clock tree, global and detailed routing, fill and GDS with ``make tile-gds``. Its
views were written with ``make tile-views``, and the sign-off tool judged the result
with ``signoff run signoff/pcn_tile.toml -j 6``. Every flow step ran with
``TILE_CORES=6``. Three problems needed changes ahead of routing or in the power grid,
so the tile was rebuilt from synthesis after the constraint changes and from the
floorplan after the grid change. The figures are from that last build unless a table
says otherwise.

Clock tree and hold
-------------------

With the trial settings the K = 7 placement got a clean tree, but setup repair stopped
short and hold repair needed 3,847 BUFx2. The tree was not the cause. At the fast corner
the registers' mean clock arrival is 133.0 ps, and the probe registers arrive between
129 and 140 ps (135.6 on average). A typical probe path shows where the time goes::

       0.4  122.9 ^ u_select_chain.g_stage2[1].active[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  122.9 v input external delay
       2.9  125.8 v probe[410] (in)
     ...
       0.9  142.7 ^ u_probe_reg.probe_q[410]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  150.7   clock uncertainty
       0.0  150.7   clock reconvergence pessimism
       4.6  155.3   library hold time

The input delay counts from the reference register at the mean, taken early, and the
probe register is taken late. The two branches part at the clock port, so no
pessimism is given back. The 5% derates on about 135 ps of tree make 13 ps, and with
the uncertainty, the hold time and the few ps by which the register follows the mean,
each probe needed about 30 ps against a minimum input delay of 0. That was three
BUFx2 of 12 to 15 ps each.

We fixed it in two places.

- The probes' minimum input delay is now 8 ps. The top drives each probe pin from a
  ``BUFx2_ASAP7_75t_L`` in its strip, which it keeps from resizing. OpenSTA's driving
  cell adds only the load-dependent part of that buffer's delay (0.7 ps into one
  BUFx2 input), so its own delay belongs in the input delay. Unloaded, with a sharp
  input, at the fast corner and derated by 0.95, it is 8.4 ps. The top's port delay
  and wires only add to it. The probe budget in ``signoff/pcn_tile.toml`` is now
  [0.008, 0.55] ns to match.
- Hold repair after the tree uses the HB delay cells. The platform bars them with the
  other ``*xp*`` cells, so ``post_cts.tcl`` frees them for hold repair alone and bars
  them again before any later buffering.

We compared the choices on the same placement, with hold repair alone at the flow's
10 ps margin.

.. list-table::
   :header-rows: 1

   * - Setting
     - Hold cells
     - Cell chosen
   * - Trial settings
     - 3,848
     - BUFx2_ASAP7_75t_R
   * - HB cells freed
     - 1,679
     - HB4xp67_ASAP7_75t_R
   * - HB cells freed, 8 ps minimum on the probes
     - 1,679
     - HB4xp67_ASAP7_75t_R
   * - Same, ``-sink_clustering_size 40 -sink_clustering_max_diameter 60``
     - 1,706
     - HB4xp67_ASAP7_75t_R

One HB4 gives 41 ps at the fast corner and covers either gap, so the minimum input
delay changed no count. It is kept because it is the top's real minimum, and the
probes' hold figures are then the true ones. ``-balance_levels`` gave the same tree as
the stock options, which we kept.

With the trial constraints, setup after the tree stood at -107.9 ps, all of it from ``scan_en`` to the SE pins of
the clock gates and flops, whose seven-level tree took 380 ps after the 500 ps input
budget. Repair stopped at -3.2 ps::

    [WARNING RSZ-0062] Unable to repair all setup violations.

The interface specification lists ``scan_en`` as static in each mode, and sign-off
holds it by case analysis in both modes. The flow SDC now gives its paths a setup
multicycle of 10, the shift period, and keeps their hold check. The mode files set
``pcn_mode``, so the func and shift constraints read no exception.

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - Trial settings
     - Now
   * - Worst setup at slow
     - -3.2 ps, 26 endpoints
     - +20.3 ps
   * - Hold cells
     - 3,847 BUFx2
     - 1,702 HB4xp67
   * - Cell area added by hold repair
     - 8.4%
     - 5.2%
   * - Largest move in legalization
     - 23.4 um
     - 10.1 um
   * - Wire length (HPWL) added by legalization
     - 25%
     - 4%

Routing
-------

Global routing had no overflow, and left M4 to M6 nearly free::

    M2              165058         64894           39.32%             0 /  0 /  0
    M3              222240        107152           48.21%             0 /  0 /  0
    M4              173644         10096            5.81%             0 /  0 /  0
    M5              161012         25803           16.03%             0 /  0 /  0
    M6               69114            39            0.06%             0 /  0 /  0

Setup stood at +10.9 ps and hold at +10.0 ps after its repair, which added 37 hold
buffers (BUFx2, as the HB cells are barred again by then), so detailed routing went
ahead. It converged in eight passes (10,342, 1,503,
1,257, 20, 2, 1, 1 and 0 violations) in 36 minutes at a peak of 9.5 GB. ASAP7 has no
antenna rules, and no diode was inserted. Fill and the GDS followed.

Power grid
----------

The first routed tile failed sign-off's static drop check::

    fail drop/VDD: 0.59157 % (at most 0.4), 4.14 mV at clkbuf_leaf_15_trace_clk_regs (4.86, 86.13)

VSS passed at 0.39%. Up to y = 80 um the VDD drop stayed under 2.2 mV, and above it rose
to 4.1 mV. The M6 strap pairs start at the core's lower edge, and the last pair, at
y = 87.6 um, has room only for its VSS strap. The top 5.5 um of rows therefore get VDD
from the strap at 82.3 um through M5 alone, and within every row the M2 rail carries the
current to the nearest M5 strap. We repeated the check's own solve on the routed
database with the grid rebuilt in the session and the same cell powers. It gave the
check's 4.14 and 2.70 mV for the stock grid.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M5 every 5.4 um, M6 pairs from the lower edge (first route)
     - 0.59%
     - 0.39%
   * - M6 pairs centred on the core
     - 0.35%
     - 0.45%
   * - M5 every 3.6 um
     - 0.39%
     - 0.22%
   * - M5 every 2.7 um
     - 0.29%
     - 0.18%
   * - M5 every 2.7 um, M6 pairs centred
     - 0.18%
     - 0.18%

We took the M5 pitch of 2.7 um, which leaves M6, the supply pins and the bands as they
were. Sign-off then read 0.30% (2.07 mV) on VDD and 0.18% on VSS. The denser straps
raised M3 use in global routing from 46.9% to 48.2%, and the first detailed pass found
10,342 violations against 9,647, for the same routing time.

Views
-----

The views are in ``build/pcn_tile/views/``: ``pcn_tile.lef``, ``pcn_tile_slow.lib`` and
``pcn_tile_fast.lib``. Each is written by ``flow/pcn_tile/write_views.tcl`` in an
openroad session of its own, the timing views one corner at a time from the flow SDC
with ``pcn_port_drivers`` 0 and the routed SPEF. ``make tile-views-install`` copies them
to ``views/pcn_tile/`` if the project decides to commit views. It was not run.

``write_abstract_lef`` without ``-bloat_occupied_layers`` still writes the tile's own M6
routing blockages into the obstructions, which closes every band. The record of the
trial placement said otherwise, and has been corrected. The abstract session now
removes those blockages before it writes the LEF, and the database keeps them.
``flow/pcn_tile/check_views.tcl`` reads the written views against ``6_final.odb``. It
checks the size, a pin for each port, no M6 shape in a band, obstructions on M1 to M5,
the cell and its pins in each Liberty file, and a fast clock-to-output well below the
slow one. It failed on the stock abstract, on one written with
``-bloat_occupied_layers``, and on a fast view written with both corners loaded::

    MISS: an M6 obs shape at y 3.504 to 5.424 enters the band at 3.504 to 5.424
    MISS: an M6 obs shape at y 0.000 to 89.100 enters the band at 3.504 to 5.424
    MISS: clock-to-output 359.0 ps in the fast view against 356.6 in the slow one

On the written views it passes, with 88 M6 shapes outside the 15 bands and a
clock-to-output of 192.3 ps fast and 356.8 ps slow. Note that the abstract gives M1 to
M5 as drawn (1.35 MB). A top that must not route over the tile on those layers needs
its own blockage there.

Sign-off
--------

The first full run, on the first routed tile, failed three checks.

- ``structure``: ``scan_mode`` is not read. The RTL reserves it for a test-mode reset
  bypass that the tile does not need while the top supplies its reset, so it is listed
  under ``[[allow]]`` with that reason.
- ``ir``: 0.59% on VDD, fixed by the grid change above.
- ``record``: ``runs/signoff.csv has no row for pcn_tile``. The row is written by a run
  with ``--record`` once this layout is committed, so it stands in ``signoff/pending``.

On the final layout every other check passed, drc on 36 of the die's 72 windows, with
18,946 markers in the 11 rules that stock blocks break too. The verdict with the pending
row is SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - Sign-off corner
     - Setup
     - Hold
   * - SS (func)
     - +37.9 ps
     - +9.9 ps
   * - TT (func)
     - +177.9 ps
     - +5.9 ps
   * - FF (func)
     - +252.9 ps
     - +5.0 ps
   * - SS, TT, FF (shift, 10 ns)
     - +4.78 ns or more
     - as func

The worst hold path is a chain link from an ungated stage-two lane register to a gated
chain-word register, whose branches also part at the port. Its 5.0 ps meet the 5 ps
that flat timing at the top is expected to take, with nothing to spare. Sign-off also
gave 211.6 ps of clock latency at SS, 21.2 ps of skew, 9.94 mW on the workload and
122,557 um of signal wire.

Figures by stage
----------------

Timing is the flow's own report (``make tile-report``). Setup is at the slow corner and
hold at the fast one unless named. Clocks are ideal at placement, wires are estimated
up to global routing, and the final database is read with its SPEF for each corner.
TNS was 0 at every stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Final
   * - Cells, without taps and fill
     - 25,503
     - 27,897
     - 27,935
     - 27,935
   * - Hold cells
     - 0
     - 1,702
     - 1,739
     - 1,739
   * - Utilization
     - 50.3%
     - 54.8%
     - 54.9%
     - 54.9%
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%
   * - Setup at slow
     - +197.2 ps
     - +20.3 ps
     - +10.9 ps
     - +37.1 ps
   * - Setup at fast
     - +341.4 ps
     - +245.8 ps
     - +238.0 ps
     - +253.3 ps
   * - Hold at fast
     - +1.0 ps
     - +9.7 ps
     - +10.0 ps
     - +5.0 ps
   * - Hold at slow
     - +9.5 ps
     - +13.5 ps
     - +13.9 ps
     - +9.9 ps
   * - Overflow
     - not routed
     - not routed
     - 0
     - 0
   * - Router violations
     - not routed
     - not routed
     - not routed
     - 0

The die is 76.086 x 89.100 um and the cell area 3,499.6 um2. The worst setup path after
the tree runs from ``cfg_update`` or ``cfg_shift`` to a clock gate's enable, whose clock
arrives about 110 ps before the registers' mean at the slow corner.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Synthesis
     - 30 s
     - 533 MB
   * - Floorplan, taps and grid
     - 63 s
     - 623 MB
   * - Placement and repair
     - 290 s
     - 942 MB
   * - Clock tree and hold repair
     - 82 s
     - 836 MB
   * - Global routing and repair
     - 223 s
     - 1,187 MB
   * - Detailed routing
     - 2,171 s
     - 9,454 MB
   * - Fill, final report and GDS
     - 105 s
     - 1,267 MB
   * - Views and their check
     - 45 s
     - not measured
   * - Sign-off, ``-j 6``
     - 11 min
     - not measured

Open items
----------

- The ``record`` row waits for a ``--record`` run on the committed layout.
- Hold at FF has no margin beyond the 5 ps for flat timing. More would need a larger
  hold margin at global routing and another detailed route.
- The flow's setup margin rests on the clock-gate enables. A register on ``cfg_shift``
  and ``cfg_update`` ahead of the gates would relieve them at a cycle of latency.
- The top's flow still writes its own early views from the tile's database and has not
  read these. Its view script reads the flow SDC without ``pcn_mode``, and so with the
  ``scan_en`` multicycle. Setting ``pcn_mode`` to ``views`` there, as ``write_views.tcl``
  does, keeps it out.
- The scan chains have not been flushed in simulation, which sign-off does not do.
- The decks were judged on the windows that sign-off drew.

Sign-off pass
-------------

After runs/signoff.csv was committed and the last pending row dropped, the whole run
``signoff run signoff/pcn_tile.toml -j 6`` (12 minutes) gave, in its own words::

    PASS  slack        30 of 30 items passed, 60 s
    PASS  clocks       10 of 10 items passed, 259 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  gatesim      6 of 6 items passed, 412 s
    PASS  ir           2 of 2 items passed, 487 s
    PASS  drc          3 of 3 items passed, 600 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pcn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The drc check ran the deck on 36 of the die's 72 windows, which is the command's own
sampling. Not applicable: the tile has no macro, ASAP7 has no antenna rules, and no
fault, goal or rebuilt view is listed for the tile.
