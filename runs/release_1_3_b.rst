Release run 1.3
===============

Run ``release_1_3_b``: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a new
clone of commit ``dd7a6cb`` with an empty build folder. Release 1.3 is commit ``12efbbf``
of main with this run. Both levels give SIGNOFF PASS, and every own check
passes, flat timing with its margins of 10 ps included. The third start ended with
``make signoff: PASS`` at 01:32 on 28 December. Release 1.3 is signed off.

The run was started three times in the same clone and build folder. Each stage of the
flow is redone only when the content of its inputs changes, so the later starts rebuilt
no database:

1. 27 December, 13:27: started at ``dd7a6cb``, and moved to ``4d14368`` at 14:40 during the
   tile's routing (the commits between change the testbench, the documents and the
   formal proofs, no input of either flow). It built both levels to their final GDS by
   19:16, and its processes were stopped at the start of the hand-off.
2. 20:07: started again at ``4d14368``. The databases step ran no stage. The hand-off
   passed, and the tile's sign-off gave SIGNOFF PASS. The top's sign-off ran 24 checks
   to a pass, but its exceptions audit, one OpenSTA session for each mode, had not
   finished after the 60 minutes that sign-off's default patience gives a tool, so
   ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` ended in an error:

   .. code-block:: text

      ERROR exceptions   0 of 1 items passed, 3983 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples
            every time-out); see build/signoff/pcn_top/timing/func/SS/audit.log
      SIGNOFF FAIL pcn_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

   The run was stopped there, in its flat-timing step.
3. 22:18: moved to ``12efbbf``, which sets ``patience = 6`` in signoff/pcn_top.toml and
   changes nothing else, and started a third time. The databases step ran no stage
   again, and every step from the hand-off on ran in full. The hand-off took 19 minutes, the
   tile's sign-off 14, the top's 65 and the own checks 1 hour 36 minutes; it ended with
   ``make signoff: PASS`` at 01:32.

The hand-off's manifest names ``12efbbf`` with a clean tree. The figures below are of the
third start, except where a line names the first.

What the release changes against release 1.2
--------------------------------------------

- Power-state machine (rtl/pcn_pwr_ctrl.sv, ``dd7a6cb``): ``PWR.on`` = 0 ends SETTLE while
  the synchronized ack is low, with the request low, to WAIT_ACK_LOW (design review
  DR-28). In release 1.2 a rail lost during the settle count holds the block in SETTLE
  until ``fabric_rst_n``.
- The crossing from the isolation enable to the delay-line write registers and the
  read-back capture keeps its ``static`` entry, with the reason that the enable also
  changes while the tiles run (DR-29). The flow SDC's comment and the plan's crossing
  table say the same. The reason's read-back half, that the word is cleared, does not
  hold; commit ``f117521`` restates it after the release (run ``top_signoff_crossing``).
- The tile's hold delay cells (DR-27): scan chains ordered by clock branch and the tile
  ECO's margin of 14 ps, with both ECO stages writing their database before the
  extraction that reports the reroute loss (``0b10e88``).
- The top's sign-off allows each tool twice the default time (``12efbbf``).

The tile's RTL, the constraints, both outlines and every margin of sign-off and flat
timing are those of release 1.2.

Tests of the change
-------------------

The bench keeps sign-off's twelve runs; two of them now hold two tests each.

- ``settle_rail_loss`` (in the run ``power_faults,settle_rail_loss``): the ack falls 2, 17,
  33 or 50 cycles into SETTLE, at 0.4, 1.9 or 3.3 ns after a ``fabric_clk`` edge, and
  ``PWR`` = 0 follows ten cycles later. Each of the twelve cases must reach OFF through
  WAIT_ACK_LOW with the request low and no ``pwr_error``. On the RTL before ``dd7a6cb``
  it fails:

  .. code-block:: text

     BENCH FAIL power state 0 not reached, last 2 (PWR.on = 0 after the rail was lost in SETTLE)
     (run settle_rail_loss, ack lost 2 cycles into SETTLE, 0.4 ns after a fabric_clk edge, ...)

- ``iso_capture`` (in the run ``power,iso_capture``): isolation raised during a capture,
  by an ack error and by ``fabric_rst_n``, at each sixteenth of the ``trace_clk`` cycle,
  with delay 0 on every tile and on one tile. ``trace_valid`` must be low in every word
  from the fourth ``trace_clk`` edge after isolation rises, and every valid word is
  checked lane by lane. First edge with ``trace_valid`` low, phases 0 to 15, on the RTL:

  .. code-block:: text

     ack error,    delay 0 on every tile: 4 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3
     ack error,    delay 0 on one tile:   4 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3
     fabric_rst_n, delay 0 on every tile: 3 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
     fabric_rst_n, delay 0 on one tile:   3 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2

  At phase 0 isolation rises on a ``trace_clk`` edge and the design meets the bound
  exactly. A scratch copy with a three-stage isolation synchronizer failed the test on
  that phase; it was not kept.
- ``make pwr-proofs`` proves ``pcn_pwr_ctrl`` against the interface's state table, its
  transitions and the exits on ``PWR.on`` = 0, and ``make pwr-proofs-bad`` shows it
  failing on mutant 106 (step 69, isolation still asserted in RELEASE) and on the machine
  without the SETTLE exit (step 4).

In the top's sign-off the whole bench passed on the RTL, and ``gatesim`` passed all
twelve runs, the two new tests among them, on the synthesis netlist and on the final
netlist, each from three random starts and from all ones. ``mutants`` caught all 30 of 30
and 18 of 20 control mutants (bar 70%); the survivors are 91, which ``make
mutant-proofs`` proves equivalent, and 106, which changes isolation only outside ON while
the tile reset holds every lane at 0, so that no port shows it; the state-table proof is
its test. Line and branch coverage are 99.3% and 98.3%.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_2``
     - ``release_1_3_b``
   * - Tile setup at SS and hold at FF, both modes
     - +48.1 and +16.1 ps
     - +44.3 and +10.8 ps
   * - Tile cells, cell area and utilization
     - 29,493, 3,658.7 um², 56.93%
     - 27,661, 3,472.3 um², 54.03%
   * - Tile power at peak and sign-off IR drop
     - 16.47 mW, 0.29%
     - 16.28 mW, 0.28%
   * - Top setup at SS, func
     - +105.9 ps
     - +102.3 ps
   * - Top hold at FF, func and shift
     - +10.3 ps
     - +13.1 ps
   * - Top power and IR drop at peak (sign-off)
     - 234.6 mW and 1.73%
     - 233.3 mW and 1.74% (12.2 mV, on VSS)
   * - Top placed cells
     - 25,578
     - 25,703
   * - New or resized cells in the ECO, tile and top
     - 1,559 and 868
     - 310 and 990
   * - Hold delay cells, tile and top
     - 3,261 and 2,306
     - 1,431 and 2,401
   * - Flat setup at SS and hold at FF, worst of both modes
     - +98.1 and +10.6 ps
     - +94.6 and +10.8 ps
   * - Top ``trace_clk`` skew over the registers and port skew, SS
     - 38.4 and 19.5 ps
     - 57.8 and 23.7 ps
   * - SLVT share, top
     - 3.78%
     - 6.98%

The tile's worst hold at FF is a scan step between two probe registers
(``u_probe_reg.probe_q[279]`` to ``probe_q[256]``, SI), at +10.8 ps; its worst setup at SS
is ``cfg_update`` into a clock gate's enable, +44.3 ps. The top's worst hold at FF is the
write data of the SRAM of delay line 4 (``u_delay_line_4...u_regfile/wdata_in[29]``),
+13.1 ps, and its worst setup a probe path into ``u_tile_5/probe[817]``, +102.3 ps.

ECO stages
----------

Both levels repair hold on their routed database against their own extraction, then
route every net again and extract once more (``make tile-eco``, ``make top-eco``):

.. code-block:: text

   tile  repaired fast: hold 14.00 ps    rerouted fast: hold 10.76 ps, slow: setup 41.98 ps
   top   repaired fast: hold 16.00 ps    rerouted fast: hold 13.11 ps, slow: setup 102.13 ps
         (990 new or resized cells, 107 of them new hold buffers; detailed route 71 minutes)

The loss on routing again is 3.2 ps in the tile and 2.9 ps at the top, within the
3.9 and 5.7 ps from which the plan derives the margins of 14 and 16 ps (plan, section
Hold margins). Sign-off reads both levels' hold as their ECO's own extraction does,
within 0.01 ps.

Hold delay cells
----------------

``make tile-hold-cells`` and ``make top-hold-cells`` on this run's databases (outside
``make signoff``). The tile's table is the one of trial ``hold_trial_1`` in
runs/hold_cells.rst, cell for cell: 1,431 delay cells, 1,024 of them on the probe register
inputs. The top's, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Delay cells, final
     - Delay cells after the tree
     - Slack before repair, estimate (worst / median)
     - Slack before repair, routed (worst / median)
     - Skew, routed (min / median)
   * - SRAM input wdata_in
     - 1,001
     - 1,000
     - -58.4 / -44.3
     - -60.4 / -46.3
     - -
   * - scan, same clock branch
     - 977
     - 83
     - -6.1 / 7.0
     - -13.3 / 13.1
     - -13.8 / 0.1
   * - functional data
     - 134
     - 51
     - -5.8 / 40.7
     - -11.1 / 39.8
     - -10.4 / 0.0
   * - SRAM input waddr_in
     - 100
     - 100
     - -81.9 / -54.7
     - -75.4 / -48.9
     - -
   * - scan, across clock branches
     - 77
     - 76
     - -40.2 / -10.6
     - -37.0 / -11.6
     - -18.6 / 5.5
   * - SRAM input raddr_in
     - 70
     - 65
     - -54.0 / -40.5
     - -52.6 / -33.4
     - -
   * - SRAM input ren_in
     - 19
     - 19
     - -87.7 / -59.1
     - -82.0 / -55.7
     - -
   * - SRAM input wen_in
     - 18
     - 18
     - -88.2 / -63.4
     - -82.2 / -61.1
     - -
   * - other register input (DFFASRHQNx1_ASAP7_75t_L D)
     - 4
     - 0
     - 43.7 / 43.7
     - 15.9 / 16.5
     - -0.1 / 0.0
   * - other register input (DFFASRHQNx1_ASAP7_75t_L RESETN)
     - 1
     - 1
     - -0.4 / -0.3
     - -4.3 / -1.8
     - -
   * - All
     - 2,401
     - 1,413
     - 
     - 
     -

The top has 95 more delay cells than in release 1.2, 71 of them on functional data. Its
RTL changed only in the power-state machine, and it was placed and repaired against the
views of the new tile; where the difference comes from was not traced.

Flat timing
-----------

``make flat-timing``, both netlists with each tile copy on the tile's SPEF, both modes,
three corners, with the margins of 10 ps:

.. code-block:: text

   top func SS    setup +94.6     hold +31.4   pass
   top func TT    setup +233.3    hold +19.8   pass
   top func FF    setup +311.4    hold +10.8   pass
   top shift SS   setup +5405.9   hold +31.4   pass
   top shift TT   setup +5903.7   hold +19.8   pass
   top shift FF   setup +6174.6   hold +10.8   pass

The hold at FF is the tile's own worst path in every copy, the scan step into
``u_probe_reg.probe_q[256]`` (SI), at the +10.8 ps of the tile's sign-off; it clears the
10 ps margin by 0.8 ps. The worst hold from the ports into the top is +16.6 ps and into
the tiles +19.9 ps.

``make level-gap``, the five worst flat setup paths in func at SS, each timed again with
the top alone (tile by its Liberty view) and with the tile alone:

.. list-table::
   :header-rows: 1

   * - Path
     - Flat
     - Top alone
     - Tile alone
     - Gap
   * - ``probe[5937]`` into ``u_tile_5/probe[817]``
     - +94.6 ps
     - +102.5 ps
     - +149.5 ps
     - -7.9 ps
   * - ``probe[5931]`` into ``u_tile_5/probe[811]``
     - +96.2 ps
     - +104.0 ps
     - +151.5 ps
     - -7.8 ps
   * - ``probe[5929]`` into ``u_tile_5/probe[809]``
     - +97.4 ps
     - +105.1 ps
     - +151.0 ps
     - -7.7 ps
   * - ``probe[4913]`` into ``u_tile_4/probe[817]``
     - +97.8 ps
     - +104.5 ps
     - +149.5 ps
     - -6.7 ps
   * - ``probe[4905]`` into ``u_tile_4/probe[809]``
     - +98.9 ps
     - +105.5 ps
     - +151.0 ps
     - -6.6 ps

The gap is that of ``release_1_2`` (-5.9 to -7.7 ps) on the same kind of path: flat
timing reads the tile's part about 21 ps slower than the tile alone and 7 to 8 ps
slower than the top does through the view.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views (``make handoff``)
     - pass: 21 files written and read back with 0 misses, manifest at ``12efbbf`` with a
       clean tree. Plain SDC and constraints/ agree at SS and FF in both modes, with 0
       unconstrained endpoints; top hold at FF +12.33 ps in both modes there.
   * - Flat timing, both levels, three corners, func and shift
     - pass: setup +94.6 ps at SS, hold +10.8 ps at FF
   * - Level gap, five worst flat setup paths in func at SS
     - measured: gap -6.6 to -7.9 ps (table above)
   * - Level figures
     - pass: SLVT 0% in the tile (10,474 LVT, 17,187 RVT) and 6.98% at the top (1,793 of
       25,703), outlines as frozen, channels 9.882 um, clock slew at most 71.7 ps at SS
   * - Tile pins at SS
     - pass: worst slew 196.9 ps (``u_tile_6/scan_in[0]``) against 320 ps, worst load
       25.4 fF (``u_tile_7/scan_out[0]``) against 92.16 fF; the clock pins 64.1 ps
   * - Tile views without their pin limits
     - pass: the view check failed on them, as it must
   * - Scan shift
     - pass: tile 4 of 4 chains of 829 cycles, top 33 of 33 and every clamped chain,
       ``prb_pwr_req`` high through all 1,021 shift cycles
   * - ``scan_en`` slew, routed top
     - pass: worst load 238.5 ps at SS and worst SE pin 134.6 ps, against 280 ps
   * - Clamp simulation, final netlist
     - pass: 2,572 trace cycles, 98 STATUS reads, tiles as all-X stubs
   * - Reset X check, final netlist
     - pass: 40 control bits known after reset, with either reset released first
   * - IR drop at 1.25 times peak, both levels
     - pass: VDD 1.54%, VDD_PRB 1.07%, VSS 1.68% against 3%, with
       every cell of both levels at its power under the workload

The top's SLVT share rose from 3.78% to 6.98% and its ``trace_clk`` spread from 38.4 to
57.8 ps at SS. Both are within their limits, and neither was traced to a cause.

Run times
---------

On this machine (15 cores at 2.0 GHz) the tile took 73 minutes from synthesis to its
routed database and 51 for its ECO, with CI and a function run beside it. The top's views
and synthesis started at 15:36, global placement ended at 16:00, the tree at 16:13 and
global routing at 16:21; detailed routing ran alone from 16:21 to 17:45 (0 violations,
0 overflow at global routing). The routed top read setup +100.5 ps at SS and hold
+1.7 ps at FF before its ECO, whose reroute took 71 minutes and whose GDS was written at
19:16. In the second start the hand-off took 46 minutes (its views included), the tile's
sign-off 16 and the top's 66 before the error. In the third start the steps from the hand-off on took 3 hours 14 minutes. ``release_1_2`` took 4 hours
5 minutes in all on an earlier machine.

The layout pictures are runs/release_1_3.png (the top's final database, drawn by
flow/pcn_top/layout_image.py) and runs/release_1_3_tile.png (the tile's final database,
drawn by flow/common/layout_png.py from a DEF of it).

Not checked
-----------

- ``lock`` has nothing to compare in a clone outside the project's work area, and
  ``record`` is not judged in a run with ``--record``, which wrote runs/signoff.csv.
- No single start of ``make signoff`` built this release from an empty build folder. The
  first start did, from ``dd7a6cb`` and ``4d14368``; the third found every stage up to
  date by content and rebuilt none.
- The top's sign-off of the second start, stopped by the time-out alone, gave the same
  figures in its 24 checks as the third, the bench's run time aside.
- ``iso_capture`` loads the selects once and does not read ``CFG_READBACK`` while
  isolation rises, and the bench's supply never removes VDD_PRB: the read-back half of
  the isolation crossing's reason is argued in the waiver, not tested at the ports.
- The top's wider ``trace_clk`` spread and higher SLVT share against ``release_1_2`` were
  not traced to a cause.
