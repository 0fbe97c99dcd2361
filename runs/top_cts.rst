Top clock tree
==============

Runs ``top_cts_scan_en``, ``top_cts`` and ``top_cts_balance``: the top from synthesis
through the clock tree and its timing repair, with the routed tile's views, the 33
chains stitched after global placement, and the SRAM clock pins taken off the tree and
hung on the register tree afterwards. Figures are from OpenROAD with placement
parasitics, setup at the slow corner and hold at the fast one.

Scan enable at 1 GHz
--------------------

The first run stitched every scan flop's SE pin to the ``scan_en`` port and timed that
net at 1 GHz, since the top's flow SDC left ``scan_en`` free without the ten-cycle setup
that the tile's flow SDC gives it. Repair after the tree started from:

.. code-block:: text

   0* | ... | -1645.710 | -19263.5 | -1751852.0 | 3500 | u_lane_out.trace_lane\[496\]$_DFF_P_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.   (-518 ps at u_tile_3/scan_en)

``scan_en`` is static in each mode, so the top's flow SDC now holds it to the shift
period of ten cycles, as the tile's does. Hold is still checked on the same edge, so
shift paths keep their hold repair. The sign-off modes hold ``scan_en`` by case analysis
and see no multicycle path. The run was stopped after the tree.

Tree
----

With that fixed, the tree and repair gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_cts``
   * - Setup at SS, mission mode
     - +36.9 ps (worst at a scan input of a lane register)
   * - Setup at SS, flow SDC
     - -42.3 ps on 194 endpoints (below)
   * - Hold at FF, flow SDC
     - +2.7 ps at ``u_tile_0/probe[33]``
   * - Hold buffers
     - 1,305
   * - ``trace_clk`` latency at the registers and macro pins
     - 258.9 to 580.9 ps
   * - ``trace_clk`` latency at the tile clock pins
     - 266 to 273 ps
   * - ``fabric_clk`` latency
     - 79.9 to 175.4 ps
   * - Standard cells
     - 24,555 (2,952 flops, 8,192 strip buffers), 5,302 taps
   * - SLVT share
     - 5.6%

The 194 endpoints that miss in the flow SDC are reached from ``trace_rst_n`` through the
test-mode bypass of the reset synchronizers. The flow SDC leaves ``scan_mode`` free and
times that path at 1 GHz. Mission mode has no such path (``scan_mode`` = 0), and shift
mode times it at 100 MHz, so the miss is the flow's pessimism and not a sign-off path.

The register tree has seven levels of BUFx12 and each delay-line clock gate two more
below it, so the 1,024 gated flops of the delay lines are clocked about 270 ps after the
ungated registers. Timing is met with that skew. The tile clock pins arrive with the
earliest registers, and the tile's insertion delay of 171 to 221 ps (slow view) then
places its own flops near the middle of the top's range.

Balanced levels
---------------

Run ``top_cts_balance`` added ``-balance_levels`` to the tree builder to bring the gated
branches closer to the ungated ones. The result was the same to the last figure (1,160
setup endpoints before repair, -42.303 ps after, 1,305 hold buffers), so the option is
not in the flow.

Not checked here
----------------

Clock-pin slew and the skew of the port registers are judged by the sign-off run on the
routed top, not by this run.
