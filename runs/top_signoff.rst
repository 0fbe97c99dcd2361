Top sign-off, first full run
============================

Run ``top_route``: the top at commit ``d478b06`` (its floorplan to routing stages as at
``4bde4b9``, which ran first), routed with 0 router violations in five passes, then
judged with ``signoff run signoff/pcn_top.toml -j 12`` (33 minutes). The own checks ran
on the same database.

Result
------

.. code-block:: text

   SIGNOFF FAIL pcn_top (not signed off): 20 passed; failed: gatesim, structure,
   crossings, grid, power, ir, drc, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, mission mode
     - +164.7 ps (TT +269.4, FF +325.1)
   * - Hold, mission and shift mode
     - -0.8 ps at FF, +13.4 ps at TT, +22.8 ps at SS
   * - ``trace_clk`` latency and skew at the registers, SS
     - 397 ps mean, 39.5 ps skew; port registers within 25.0 ps
   * - Placed cells
     - 24,633 (2,952 flops, 8,192 strip buffers), utilization 54.6%
   * - Router violations
     - 0
   * - DRC
     - 6,489 V6.S.1-2-3 markers, none in the other judged rules
   * - SLVT share
     - 5.5%

The run was repeated with ``--record`` once the ignored AHB inputs were allowed, the
crossings described and the misses listed in signoff/pending:

.. code-block:: text

   SIGNOFF OPEN pcn_top (not signed off): 22 passed; open: gatesim, grid, power, ir,
   drc, slack, electrical

Its figures equal the first run's and stand in runs/signoff.csv.

Misses
------

- structure and crossings: the configuration of that run did not allow the ignored AHB
  inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``) or describe the 684
  crossings. Both pass with the entries added since (``--only structure,crossings``,
  12 of 12 crossing items).
- gatesim: every run of the bench fails on both netlists in the same way. The ``ahb`` run
  reads the ID word (0x50434e01) where DELAY0 should read 0, and the other runs stall on
  a transfer at 0x02C. The ``rtl`` and ``equiv`` checks prove the final netlist equal to
  the RTL register by register, so the mismatch lies between the bench and the netlist
  simulation, which reads each response one transfer out of step. The cause is not
  found yet. power and ir cannot run without the workload on the final netlist.
- grid: VDD_PRB is in one piece for each tile row and VSS in one for each band. The
  redesigned grid of top_grid.rst joins them.
- drc: the strips' M2 to M7 via stacks put V6 cuts 34 nm apart, against 45 nm.
- slack: two SRAM address pins of ``u_delay_line_4`` miss hold by 0.8 ps at FF.
- electrical: 35 to 49 SE pins of the lane registers at the east end of the spine reach
  0.335 to 0.349 ns of slew against 0.32 ns.
- record: the first run had no figures on record; the second run wrote them.

Own checks on the routed top
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation, 33 chains (``make top-scan-sim``)
     - pass: lengths 345 to 922 cycles, ``prb_pwr_req`` high through every shift
   * - Clamp simulation on the routed netlist (``make clamp-sim``)
     - pass: 2,572 trace cycles with every lane, status and scan output known
   * - Reset check on the routed netlist (``make reset-x-sim``)
     - fail: ``scan_out[3]`` and ``scan_out[19]`` unknown after reset
   * - Flat timing, both levels' netlists and parasitics (``make flat-timing``)
     - fail: hold -0.5 ps at FF in both modes, on the same SRAM address path of
       ``u_delay_line_4``; setup +28.7 ps at SS, on a path into ``u_tile_6``
   * - IR at 1.25 times peak, bumps as sources (``make ir-report``)
     - fail: VDD 7.42%, VDD_PRB 6.45%, VSS 7.56%, against 2.5%
   * - Level figures (``make level-checks``)
     - pass: SLVT 5.5% top and 0% tile, outlines as frozen, channels 9.882 um,
       trace-clock skew 39.5 ps at SS, worst clock-network slew 77.2 ps at SS

The flat run takes its port references from the whole design, so its port paths are
timed against a tile register's clock arrival, not the top's. Its figures inside the
tiles match the tile's own sign-off run.

Not run
-------

``make signoff`` was not run end to end. Each of its steps ran on its own as listed here
and in the tile's record.
