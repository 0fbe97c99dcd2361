Tile IR drop against sign-off
=============================

Run ``release_1_1``, step ``ir-report``, repeated in a work copy on the release databases
(the top's and the tile's ECO variants) with the sign-off runs of that release. The own
analysis read the tile's VDD at 1.19 mV at peak (1.49 mV at 1.25 times peak), where the
tile's sign-off ir reads 2.01 mV, 0.29% of 0.7 V. On the databases of ``release_1_0`` the
same pair read 1.16 and 1.96 mV. We traced the difference step by step, as
runs/ir_final.rst did for the top, and changed the default loads of both levels to the
power under the workload.

Trace
-----

Each row moves one input of the tile's run (scripts/ir/ir_tile.tcl, at 1.0 times peak)
to sign-off's, and keeps the rows above it. Both runs read the same database and the
tile's sign-off SPEF, and both put 16.471 mW on each net.

.. list-table::
   :header-rows: 1

   * - Step
     - VDD
     - VSS
     - Largest difference from sign-off at a supply pin
   * - As it was, the peak spread by the timer's power
     - 1.19 mV
     - 1.10 mV
     - 0.818 mV on VDD, 0.795 mV on VSS
   * - Sources
     - no change
     - no change
     - the same 15 M6 pin straps a net in both, 1.080 to 75.006 um wide and 0.288 um high
   * - Layer and via resistance
     - no change
     - no change
     - the same figures in both (below), 231,219 resistors on VDD and 232,054 on VSS
   * - Each cell at its power under the workload
     - 2.01 mV
     - 1.89 mV
     - 0.001 mV on both nets, at all 59,900 pins
   * - Sign-off ``ir``, peak
     - 2.01 mV
     - 1.89 mV
     -

Sign-off sets each layer's resistance a square, and the own run takes the kit's
resistance a micron at the layer's narrowest width. They are the same figures.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit, kOhm/um
     - Width, um
     - Own, ohm a square
     - Sign-off, ohm a square
   * - M1, M2, M3
     - 0.0704, 0.0462, 0.0363
     - 0.018
     - 1.268, 0.832, 0.654
     - 1.268, 0.832, 0.654
   * - M4, M5
     - 0.0203, 0.0193
     - 0.024
     - 0.487, 0.463
     - 0.487, 0.463
   * - M6, M7
     - 0.0119, 0.0125
     - 0.032
     - 0.380, 0.401
     - 0.38, 0.401
   * - V1 to V3, V4 and V5, V6 and V7
     - 0.0172, 0.0118, 0.0082
     - a cut
     - 17.2, 11.8, 8.2
     - 17.2, 11.8, 8.2

Cause
-----

The whole difference lies in how the load is spread. The timer at the assumed activity
gives the tile 28.37 mW, and the old run scaled every cell by 16.47 / 28.37 = 0.58 to
reach the sign-off peak. The probe capture path does not share the timer's excess. Its
inputs toggle every cycle in both, and the 1,024 probe flops take 4.53 mW from the timer
and 4.56 mW under the workload. Nearly all of the 11.9 mW excess is in the logic below the
top rows. Scaling the capture path down with it moved current away from the top rows,
where the probe register, its input buffers, hold buffers and clock leaf buffers sit.

.. code-block:: text

   cells                            spread by the timer   under the workload
   top rows, y > 79.4 um                     3.870 mW             6.376 mW
   within 5 um of the worst pin              0.560 mW             0.879 mW
   rows y < 10 um                            0.792 mW             0.593 mW
   u_probe_reg flops, top rows (778)         1.945 mW             3.332 mW
   clkbuf_leaf_66_trace_clk_regs            6.01 uW             10.52 uW

Under the workload the top rows carry 39% of the tile's power. Both analyses put the worst
VDD pin at ``clkbuf_leaf_66_trace_clk_regs`` (54.702, 81.810), between the last two M6
straps. Sign-off's assumption is therefore not the cause, and the own run understated
the drop.

Fix
---

The tile's run now gives each cell its power from the tile's sign-off run
(power/instances.tsv) times the load scale. It stops if a cell is not listed or if the
listed power differs from the sign-off peak in peak.tsv by more than 1%. The top's run
now takes its standard cells' workload power from the top's sign-off run by default,
which ``IR_INST_POWER`` did before only when given.

- ``IR_POWER`` is ``workload`` by default. ``IR_INST_POWER`` defaults to
  build/signoff/pcn_top/power/instances.tsv and ``IR_TILE_POWER`` to
  build/signoff/pcn_tile/power/instances.tsv.
- If a file is missing, the targets ``ir-report``, ``ir-floorplan``, ``ir-mutant`` and
  ``ir-tile-mutant`` stop with exit 2 before any solver run, and the scripts stop on
  their own as well. Nothing falls back to the timer.
- ``IR_POWER=timer`` gives the old loads of both levels and is kept for comparison. With
  it the report reproduces the earlier figures exactly (VDD 7.54, VDD_PRB 6.72, VSS
  9.97 mV).
- The load scale of 1.25, the SRAM and tile figures and the limits are unchanged.

With the new default, ``ir-report`` at 1.0 times peak gives the same voltage at every
tile pin as sign-off, within 0.001 mV.

Results
-------

Static drop at 1.25 times peak on the ``release_1_1`` databases. The sums are the top's
worst drop plus the tile's.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, before
     - Top, after
     - Tile, before
     - Tile, after
     - Sum, before
     - Sum, after
     - Limit
   * - VDD
     - 7.54 mV
     - 9.86 mV
     - no load
     - no load
     - 7.54 mV, 1.077%
     - 9.86 mV, 1.409%
     - 3%
   * - VDD_PRB
     - 5.23 mV
     - 5.23 mV
     - 1.49 mV
     - 2.51 mV
     - 6.72 mV, 0.960%
     - 7.74 mV, 1.106%
     - 3%
   * - VSS
     - 8.60 mV
     - 10.36 mV
     - 1.37 mV
     - 2.36 mV
     - 9.97 mV, 1.424%
     - 12.72 mV, 1.818%
     - 3%

The tile now reads 0.359% on VDD and 0.338% on VSS against its share of 0.5%, and the top
1.409%, 0.747% and 1.480% against 2.5%. Under the workload the top's cells take 32.87 mW
at 1.25 times peak, against 24.26 mW from the timer, and the added load is on VDD (65.17
against 56.47 mW). The VDD_PRB load hardly moves (172.41 against 172.50 mW), so the top's
VDD_PRB figure stays at 5.23 mV. The worst VDD point moves to
``clkbuf_3_4_0_u_delay_line_7.gated_clk`` (334.4, 98.6).

.. code-block:: text

   rail     tile net pins  load mW  drop mV  drop % limit %  verdict  worst at
   VDD_PRB  VDD        15    20.59     2.51   0.359     0.5  PASS     clkbuf_leaf_66_trace_clk_regs (54.702, 81.810)
   VSS      VSS        15    20.59     2.36   0.338     0.5  PASS     clkbuf_leaf_31_trace_clk_regs (21.924, 86.400)

   rail       top mV  tile mV   sum mV   sum % limit %  verdict
   VDD          9.86  no load     9.86   1.409     3.0  PASS
   VDD_PRB      5.23     2.51     7.74   1.106     3.0  PASS
   VSS         10.36     2.36    12.72   1.818     3.0  PASS
   IR PASS

Spoiled runs
------------

Both spoiled runs fail on the drop, as they must. ``make ir-mutant`` (placed database,
VDD_PRB fed at the west bump of each tile row) reads 239.23 mV on VDD_PRB. All 28,058
instances of the placed database are listed in the top's power/instances.tsv, so the
workload power applies there too. ``make ir-tile-mutant`` reads 230.09 mV on the tile's
VDD and 231.95 mV on VSS, and the rail sums 33.617% and 34.615%. A missing power file
stops every target with exit 2:

.. code-block:: text

   IR: no workload power for pcn_top, .../instances.tsv is missing. Run the sign-off runs first, or set IR_POWER=timer for the timer's power.
   make: *** [scripts/ir/ir.mk:58: ir-top-power] Error 2

Not checked
-----------

- The top was not compared with sign-off pin by pin on these databases. runs/ir_final.rst
  did that on ``release_1_0``.
- The workload power comes from the one sign-off workload. A workload with other hot rows
  is covered only by the load scale.
- Before sign-off has run, ``ir-floorplan`` and ``ir-mutant`` need ``IR_POWER=timer``.
  Cells added after placement are missing from a placed database, so a floorplan run
  under the workload leaves their power out.
- ``make signoff`` as a whole was not run. Only ``ir-report`` and the spoiled runs were
  run, in the work copy.
- Current density is not judged.
