Release run 1.2
===============

Run ``release_1_2``: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a new
clone of commit ``7500964`` with an empty build folder, started at 20:40 and left at that
commit for the whole run. Release 1.2 is commit ``7500964`` of main.

Both levels give SIGNOFF PASS, and every own check passes, flat timing with its margins
of 10 ps included. The run ended with ``make signoff: PASS`` at 00:45, after 4 hours 5
minutes: 30 minutes for the tile to its routed database, 25 for the tile's ECO, 49 for
the top to its routed database, 31 for the top's ECO and GDS, 19 for the hand-off, 7 for
the tile's sign-off, 33 for the top's and 51 for the own checks. Release 1.2 is signed
off.

Changes against ``release_1_1``
-------------------------------

- Both flow SDCs limit the slew of every net to 320 ps and the load on every input port
  to 92.16 fF (Amberjack-PCN plan, section Slew and load limits). The top's repair now
  sees the nets that end at tile pins, which no limit covered before.
- The tile's timing views are written at seven input slews from 5 to 320 ps and merged,
  so every input check is a table on the input's slew, and every pin states its limit
  (flow/common/timing_view.tcl, view_limits.py). The view check fails a pin without one.
- Shift mode holds ``scan_en`` at the scan flops' SE pins, and at the top also at the tile
  views' ``scan_en`` pins, in place of the port. OpenSTA then times the registers behind
  the clock gates, which it left untimed before (integration notes, Scan mode).
- The top's repair aims for 20 ps of setup in place of 0.
- Flat timing must keep 10 ps of setup at SS and 10 ps of hold at FF at every endpoint.
- New steps of ``make signoff``: ``level-gap``, ``tile-pins`` and
  ``tile-views-unlimited``. The own IR takes every cell at its power under the workload.
- The ECO stages of both levels share flow/common/eco_reroute.tcl. The tile's databases
  are the same bit for bit as in ``release_1_1``, from placement to the ECO.

Trials before the run
---------------------

Two trials on the databases of ``release_1_1`` decided parts of the change.

- ``shift_sdc_trial``: ``signoff run --only sdc,exceptions,constrained,electrical,slack``
  on both levels with the new shift SDC. The tile failed ``sdc`` once, because its free
  ``scan_en`` port kept the 0.5 ns control budget where shift asks for 5 ns
  (``fail input_delay/shift: scan_en: [0, 0.5] ns``). The port now takes the scan budget
  in shift, and both levels then passed ``sdc``, ``exceptions`` and ``constrained``. The
  top's ``electrical`` run also showed a 60 ps clock-pin limit failing at
  ``u_tile_0/trace_clk`` (67.7 ps at SS), so the views give the clock pin 320 ps too.
- ``top_slew_trial``: the top rebuilt with the new limits and views on the 1.1 tile and
  repair aiming for 0 ps of setup, to routing. Global route read the scan inputs into
  the tiles at -17.7 ps before repair and +0.1 ps after, and the routed top at +68.9 ps
  (``u_tile_3/scan_in[3]``). The release run aims repair at 20 ps for that reason.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_1``
     - ``release_1_2``
   * - Tile setup at SS and hold at FF, both modes
     - +48.1 and +16.1 ps
     - +48.1 and +16.1 ps
   * - Top setup at SS, func
     - +134.6 ps
     - +105.9 ps
   * - Top hold at FF, func and shift
     - +14.3 ps
     - +10.3 ps
   * - Flat setup at SS and hold at FF, worst of both modes
     - -20.4 and +14.3 ps
     - +98.1 and +10.6 ps
   * - Worst slew at a tile input pin, SS
     - 641.0 ps (``u_tile_6/scan_in[2]``)
     - 205.2 ps (``u_tile_6/cfg_shift``)
   * - Top ``trace_clk`` skew and port skew, SS
     - 40.8 and 26.4 ps
     - 38.4 and 19.5 ps
   * - Top power and IR drop at peak (sign-off)
     - 234.7 mW and 1.73%
     - 234.6 mW and 1.73% (12.1 mV)
   * - Top placed cells and SLVT share
     - 25,771 and 3.77%
     - 25,578 and 3.78%
   * - New or resized cells in the top's ECO
     - 901
     - 868
   * - Tile, every figure
     - 29,493 cells, 16.47 mW, IR 0.29%
     - the same databases bit for bit

The tile's base and ECO databases have the same hashes as in ``release_1_1``, so the slew
and load limits in its own SDC changed nothing there. The top lost 28.7 ps of setup,
because its scan input paths into the tiles are now timed at the slew that reaches the
tile pins. Its worst setup path at SS is a probe path, as in flat timing below. The
top's ECO read +3.2 ps of hold at FF on the routed base variant and repaired it to
+16.0 ps, and sign-off read +10.3 ps after every net was routed again, on the read address
of the SRAM of delay line 6 (``u_delay_line_6.u_delay_ram.u_regfile/raddr_in[4]``). In
``release_1_1`` the same reroute took back 1.7 ps, here 5.7 ps.

Slew at the tile pins
---------------------

``make tile-pins`` on the top's sign-off run, at SS, with the flow SDC so that
``scan_en`` and ``scan_mode`` carry a slew. The ``release_1_1`` column is the same
script on that run's sign-off folder.

.. list-table::
   :header-rows: 1

   * - Tile pins
     - Limit
     - ``release_1_1``
     - ``release_1_2``
   * - ``scan_in``
     - 320 ps
     - 641.0 ps, FAIL
     - 180.9 ps
   * - ``cfg_update``
     - 320 ps
     - 503.3 ps, FAIL
     - 198.1 ps
   * - ``scan_mode``
     - 320 ps
     - 480.0 ps, FAIL
     - 151.8 ps
   * - ``cfg_in``
     - 320 ps
     - 238.6 ps
     - 175.3 ps
   * - ``cfg_shift``
     - 320 ps
     - 220.9 ps
     - 205.2 ps
   * - ``scan_en``
     - 320 ps
     - 131.7 ps
     - 144.2 ps
   * - ``probe``
     - 320 ps
     - 111.4 ps
     - 111.5 ps
   * - ``trace_rst_n``
     - 320 ps
     - 69.4 ps
     - 82.6 ps
   * - ``trace_clk``
     - 320 ps
     - 67.7 ps
     - 62.3 ps
   * - ``cfg_out``, ``lane``, ``scan_out`` (load)
     - 92.16 fF
     - 18.9 fF or less
     - 19.4 fF or less

The long nets are buffered by the flow's own repair with the new limit, at placement and
again after global routing. No buffer is placed by hand and no wire length limit is set.
scripts/checks/tile_pin_buffers.tcl (``make tile-pin-buffers``) traces each tile input
back through buffers to the cell or port that drives it. Between the top's cells or
ports and the tiles' non-probe inputs it counts 78 buffers in ``release_1_1`` and 110 in
``release_1_2``. The 32 new ones are mostly repair buffers on the scan inputs (46 to 67,
longest chain 3 to 4) and on ``scan_mode`` (3 to 10). Each probe pin keeps its single
strip buffer. At sign-off the top's electrical check judged every tile pin against the
view's limit and passed.

Flat timing
-----------

``make flat-timing``, both netlists with each tile copy on the tile's SPEF, both modes,
three corners, with the margins of 10 ps:

.. code-block:: text

   top func SS    setup +98.1     hold +28.4   pass
   top func TT    setup +237.4    hold +22.3   pass
   top func FF    setup +313.7    hold +10.6   pass
   top shift SS   setup +5269.7   hold +28.4   pass
   top shift TT   setup +5817.2   hold +22.3   pass
   top shift FF   setup +6104.5   hold +10.6   pass

The hold at FF is the SRAM read address of delay line 6, the top's own worst hold in
sign-off, and it clears the 10 ps margin by 0.6 ps.

``make level-gap`` gives the five worst flat setup paths in func at SS and times each
again with the top alone (tile by its Liberty view, as sign-off does) and with the tile
alone (its own SDC). The gap is flat slack less the lower of the two.

.. list-table::
   :header-rows: 1

   * - Run
     - Path
     - Flat
     - Top alone
     - Tile alone
     - Gap
   * - ``release_1_1``
     - ``scan_in[29]`` into ``u_tile_7/scan_in[1]``
     - -20.4 ps
     - +144.3 ps
     - +171.7 ps
     - -164.6 ps
   * - ``release_1_1``
     - ``scan_in[9]`` into ``u_tile_2/scan_in[1]``
     - -4.1 ps
     - +149.5 ps
     - +171.7 ps
     - -153.6 ps
   * - ``release_1_2``
     - ``probe[5945]`` into ``u_tile_5/probe[825]``
     - +98.1 ps
     - +105.7 ps
     - +138.6 ps
     - -7.6 ps
   * - ``release_1_2``
     - ``probe[1849]`` into ``u_tile_1/probe[825]``
     - +101.1 ps
     - +108.0 ps
     - +138.6 ps
     - -6.9 ps
   * - ``release_1_2``
     - ``probe[5929]`` into ``u_tile_5/probe[809]``
     - +101.8 ps
     - +109.5 ps
     - +142.5 ps
     - -7.7 ps
   * - ``release_1_2``
     - ``probe[7993]`` into ``u_tile_7/probe[825]``
     - +102.1 ps
     - +109.2 ps
     - +138.6 ps
     - -7.1 ps
   * - ``release_1_2``
     - ``probe[4921]`` into ``u_tile_4/probe[825]``
     - +103.4 ps
     - +109.3 ps
     - +138.6 ps
     - -5.9 ps

In ``release_1_1`` the whole gap sat inside the tile, behind pins at 440 to 490 ps of
slew, where flat timing read the hold cells 138 to 153 ps slower than the view. In
``release_1_2`` the worst paths are probe paths at about 107 ps of slew. The top's part
reads within 1 ps in both sessions. Flat timing reads the tile's part 20 to 22 ps slower
than the tile alone, whose input slew comes from its BUFx2 driving cell, and 6 to 8 ps
slower than the top does through the view, whose checks are tabled on the pin's slew.
The scan input paths are no longer among the five worst.

Shift mode
----------

With ``scan_en`` held at the scan flops, the hand-off check times every level, mode and
corner with 0 unconstrained endpoints, from the plain SDC and from constraints/ alike
(3,842 in the tile and 1,536 at the top in shift before). Sign-off times 6,746 hold
endpoints in the tile's shift mode and 14,762 in the top's, of which 2,114 and 2,048 are
the data pins of registers behind the clock gates. Their worst hold at FF in sign-off is
+18.8 ps in the tile (``u_select_chain.g_chain_word[4].word[23]$_DFF_P_/SI``) and
+13.6 ps at the top (``u_delay_line_3.wdata_q[16]$_DFF_P_/SI``).

.. code-block:: text

   pcn_tile fast shift  setup +4559.95, hold +15.78 ps, 0 unconstrained (both files)
   pcn_top fast shift   setup +6428.09, hold +10.69 ps, 0 unconstrained (both files)

Own checks
----------

The layout picture runs/release_1_2.png, drawn by flow/pcn_top/layout_image.py, is the
top's final database. The tile's picture stays runs/tile_eco.png, since the tile's ECO
database of this run is the same bit for bit as the one it was drawn from.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views (``make handoff``)
     - pass: 21 files written and read back with 0 misses, manifest at ``7500964`` with a
       clean tree. Plain SDC and constraints/ agree at SS and FF in both modes.
   * - Flat timing, both levels, three corners, func and shift
     - pass: setup +98.1 ps at SS, hold +10.6 ps at FF
   * - Level gap, five worst flat setup paths in func at SS
     - measured: gap -5.9 to -7.7 ps (table above)
   * - Level figures
     - pass: SLVT 0% in the tile and 3.78% at the top, outlines as frozen, channels
       9.882 um
   * - Tile pins at SS
     - pass: worst slew 205.2 ps against 320 ps, worst load 19.4 fF against 92.16 fF
   * - Tile views without their pin limits
     - pass: the view check failed on them, as it must (1,106 pins without a limit)
   * - Scan shift
     - pass: tile 4 of 4 chains, top 33 of 33 and every clamped chain, ``prb_pwr_req``
       high through all 1,021 shift cycles
   * - ``scan_en`` slew, routed top
     - pass: worst load 167.5 ps at SS and worst SE pin 152.7 ps, against 280 ps
   * - Clamp simulation, final netlist
     - pass: 2,572 trace cycles, 98 STATUS reads, tiles as all-X stubs
   * - Reset X check, final netlist
     - pass: 40 control bits known after reset, with either reset released first
   * - IR drop at 1.25 times peak, both levels
     - pass: VDD 1.50%, VDD_PRB 1.11%, VSS 1.46% against 3%, with every cell of both
       levels at its power under the workload

The own IR in ``release_1_1`` took the cells at the timer's power and read VDD 1.08%,
VDD_PRB 0.96% and VSS 1.42%. With the workload's power, the tile's drop now equals its
sign-off run's (2.01 mV at peak, runs/ir_tile_trace.rst), and the top's VDD worst point
is a clock buffer of the gated clock of delay line 7.

Not checked
-----------

- ``lock`` has nothing to compare in a clone outside the project's work area, and
  ``record`` is not judged in a run with ``--record``, which wrote runs/signoff.csv.
- The level-gap measurement splits each flat path at the tile pin and lets each level
  find its own worst path between the same points. Only paths from the top into a tile
  were among the five worst, so its handling of paths out of a tile ran on no real path.
- The tile's clock pin carries the same 320 ps limit as its data pins, but the views'
  clock arcs are written at an ideal edge. The clock slew at the tile pins (62.3 ps at
  SS) is judged by sign-off's clock checks, and flat timing sees its effect.
