Choice of K
===========

K, the number of stage-one outputs for each group of 64 probe nets, sets most of the
tile's size. We placed the tile at K = 8 and K = 7 with the same flow and picked the
value whose placed cell count comes nearest 26,000 a tile.

Runs
----

All three runs are ``make tile-place tile-report`` at 1.0 GHz with the slow and fast
corners, 52% starting utilization and scan flops swapped and stitched. Cells are counted
after detailed placement, without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - K
     - Vt flavours
     - Synthesized cells
     - Placed cells
     - Flops
     - Die (um)
     - Setup at slow (ps)
     - SLVT share
   * - ``tile_k8``
     - 8
     - LVT, RVT, SLVT
     - 27,955
     - 27,969
     - 3,524
     - 79.5 x 93.2
     - +32.2
     - 18.1%
   * - ``tile_k7``
     - 7
     - LVT, RVT, SLVT
     - 25,638
     - 25,605
     - 3,316
     - 75.6 x 88.6
     - +28.3
     - 25.4%
   * - ``tile_k7_lvt_rvt``
     - 7
     - LVT, RVT
     - 25,638
     - 25,492
     - 3,316
     - 76.1 x 89.1
     - +24.6
     - 0%

One step of K moves the placed count by about 2,400 cells, so K = 6 would give about
23,100 and K = 9 about 30,400.

Decision
--------

- K = 7 comes nearest 26,000 (25,492, 2% short), against 27,969 (8% over) at K = 8.
- Eight tiles then hold about 204,000 cells. With the top's own cells, about 15,000 at
  the plan's estimate with its 8,192 probe port buffers, the design totals about
  219,000, as the specification expects.
- The lane count and throughput do not depend on K. At K = 7 a stage-two half has 56
  inputs, and the select codes 56 to 63 give 0.
- With SLVT allowed, repair at K = 7 used it for 25.4% of the cells, over the
  specification's 25%. Without SLVT the tile still met timing, so the flow now uses LVT
  and RVT only (``flow/pcn_tile/config.mk``).

Not checked
-----------

The K = 7 runs used a copy of the RTL with the package changed, in a build folder of
their own. Routing and the clock tree were not run at either K, so the counts will grow
by the clock tree and hold buffers.
