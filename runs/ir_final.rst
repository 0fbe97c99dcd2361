Static IR drop of both levels
=============================

Run ``release_1_0``, step ``ir-report``: the static drop of each rail at 1.25 times peak
load on the final databases of the release run, the top's ECO variant and the tile's base
variant.
The drops of the two levels add on a rail, and the specification's limit is 3% of 0.7 V
(21 mV) for the sum. The plan gives the top 2.5% and the tile 0.5% of it. The analysis
is ``make ir-report`` (scripts/ir), which ``make signoff`` runs as one of its steps.

- Top. The 48 bumps are the only sources, with the feed points of the integration
  notes. Each tile takes 20.225 mW (its sign-off peak of 16.18 mW times 1.25), each SRAM
  5 mW (the specification's 4 mW times 1.25), and the top's cells their OpenSTA power at
  peak activity times 1.25. Wires are
  the top's sign-off SPEF.
- Tile. The sources are the tile's M6 supply pins, 15 straps a net, where the top's M7
  straps land (13 x 15 vias a net over each tile). The top's run covers the grid down to
  those pins, so the tile's run starts there. The tile's 20.225 mW is spread over its
  cells in proportion to their OpenSTA power at peak activity with the tile's sign-off
  SPEF (27.8 mW in all, against 16.18 mW from the simulated workload).

Results
-------

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Tile
     - Sum
     - Of 0.7 V
     - Limit
     - Verdict
   * - VDD
     - 7.97 mV
     - no load
     - 7.97 mV
     - 1.139%
     - 3%
     - pass
   * - VDD_PRB
     - 5.14 mV
     - 1.45 mV
     - 6.59 mV
     - 0.942%
     - 3%
     - pass
   * - VSS
     - 6.97 mV
     - 1.37 mV
     - 8.34 mV
     - 1.191%
     - 3%
     - pass

The tile has no cell on VDD, since its VDD pins join the top's VDD_PRB. Each level also
meets its own share. The top reads 1.138%, 0.734% and 0.996% against 2.5%, and the tile
0.208% on its VDD and 0.196% on VSS against 0.5%. The top's worst VDD_PRB point is the
pin of ``u_tile_5``, so on that rail the sum is the drop at a tile's own worst cell. On
VSS the top's worst point is in the spine, and the sum is an upper bound. The tile's worst
points are clock leaf buffers in its top rows, (54.7, 81.8) on VDD and (21.9, 86.4) on
VSS, next to the last M6 pin.

.. code-block:: text

   net      island         points  load mW  drop mV  drop % limit %  verdict  worst at
   VDD      VDD               160    54.11     7.97   1.138     2.5  PASS     clkbuf_4_13__f_trace_clk_regs (250.6140, 176.3100)
   VDD_PRB  VDD_PRB           328   169.57     5.14   0.734     2.5  PASS     u_tile_5 (144.3150, 50.5680)
   VSS      VSS               520   223.68     6.97   0.996     2.5  PASS     clkbuf_4_1_0_u_delay_line_2.gated_clk (250.6140, 176.5800)

   rail     tile net pins  load mW  drop mV  drop % limit %  verdict  worst at
   VDD_PRB  VDD        15    20.23     1.45   0.208     0.5  PASS     clkbuf_leaf_66_trace_clk_regs (54.702, 81.810)
   VSS      VSS        15    20.23     1.37   0.196     0.5  PASS     clkbuf_leaf_31_trace_clk_regs (21.924, 86.400)

   rail       top mV  tile mV   sum mV   sum % limit %  verdict
   VDD          7.97  no load     7.97   1.139     3.0  PASS
   VDD_PRB      5.14     1.45     6.59   0.942     3.0  PASS
   VSS          6.97     1.37     8.34   1.191     3.0  PASS
   IR PASS

Loads and bumps
---------------

The current of each bump is taken from the solver. ``analyze_power_grid -enable_em``
writes the current of every resistor of the grid, and a bump's current is the sum over
the resistors that join one of its feed points to the rest of the grid. The bumps of a
rail add up to its load within 0.01 mA, which the summary checks for every rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Load
     - Bumps
     - Least
     - Mean
     - Most
   * - VDD
     - 54.11 mW, 77.30 mA
     - 8
     - 3.38 mA
     - 9.66 mA
     - 12.63 mA
   * - VDD_PRB
     - 169.57 mW, 242.24 mA
     - 16
     - 2.54 mA
     - 15.14 mA
     - 27.74 mA
   * - VSS
     - 223.68 mW, 319.54 mA
     - 24
     - 2.53 mA
     - 13.31 mA
     - 27.59 mA

The bumps of columns 0 and 7, which stand over the end columns of the die, carry 2.5 to
7 mA. The inner bumps over the tile rows carry 9 to 28 mA, so the busiest VDD_PRB bump
takes 2.5 times the plan's estimate of 11 mA. The VDD_PRB load is above the plan's
estimate of about 130 mW because each tile is at 20.2 mW and the probe strips take
about 8 mW at 1.25 times peak.

.. code-block:: text

   row       column 0      column 1      column 2      column 3      column 4      column 5      column 6      column 7
     5   VDD_PRB 2.97     VSS 23.82 VDD_PRB 11.91     VSS 18.78 VDD_PRB 21.07     VSS 11.76 VDD_PRB 27.03      VSS 3.73
     4       VSS 3.17 VDD_PRB 26.66     VSS 10.12 VDD_PRB 18.56     VSS 16.96  VDD_PRB 9.89     VSS 25.57  VDD_PRB 2.60
     3       VDD 3.38     VSS 14.86     VDD 11.85     VSS 16.01      VDD 9.29     VSS 13.21     VDD 11.08      VSS 6.25
     2       VSS 2.53     VDD 11.24      VSS 9.53     VDD 12.63     VSS 10.11     VDD 11.15     VSS 11.01      VDD 6.69
     1   VDD_PRB 3.53     VSS 27.59 VDD_PRB 13.67     VSS 22.46 VDD_PRB 22.74     VSS 14.34 VDD_PRB 27.74      VSS 5.14
     0       VSS 3.22 VDD_PRB 25.67      VSS 9.60 VDD_PRB 16.77     VSS 16.32  VDD_PRB 8.90     VSS 23.46  VDD_PRB 2.54

Instance power in the solver
----------------------------

The own analysis of the closing run ``top_route_mesh`` read 14.36 mV on VDD, 8.29 mV on
VDD_PRB and 12.37 mV on VSS at the top. It set each instance's power with ``psm::set_inst_power``, and
the solver adds that figure to the instance's own OpenSTA power instead of replacing it.
On the tile, with every instance set to 0 W the grid still carried 39.7 mA, which is the
timer's 27.8 mW, and with the load set to 20.2 mW it carried 68.6 mA, which is 48.0 mW.
The solver's "Total power" line shows only the set figures.
That run counted the top's cells at 2.25 times their peak power, and each tile and
SRAM at its set figure plus its own Liberty power.

Both scripts now give each instance the difference between its load and its own
OpenSTA power, which is negative in the tile, where the timer reads more than the
workload. The solver's currents then match the loads, as the bump sums above show.

.. list-table::
   :header-rows: 1

   * - Rail, top, databases of ``top_route_mesh``
     - As that run read them
     - Instance power corrected
   * - VDD
     - 14.36 mV, 2.051%
     - 8.02 mV, 1.146%
   * - VDD_PRB
     - 8.29 mV, 1.185%
     - 5.76 mV, 0.824%
   * - VSS
     - 12.37 mV, 1.767%
     - 6.99 mV, 0.999%

SRAM load
---------

The specification counts 4 mW for each SRAM macro, since its abstract carries no power.
Sign-off's power reads 5.59 mW for each at peak from the macro's Liberty. The same
analysis of the release databases with ``IR_RAM_MW=5.59`` (7.0 mW each at 1.25 times
peak) reads:

.. code-block:: text

   rail       top mV  tile mV   sum mV   sum % limit %  verdict
   VDD          8.87  no load     8.87   1.267     3.0  PASS
   VDD_PRB      5.14     1.45     6.59   0.942     3.0  PASS
   VSS          8.99     1.37    10.36   1.480     3.0  PASS

The worst VSS point then moves to the SRAM of delay line 5 (158.8, 113.6).

Sign-off's own IR check reads the top at 13.5 mV, 1.92% at peak, with its own power of
every instance. That is more than this analysis gives at 1.25 times peak. Its model of
the loads is not the one used here, and the difference was not traced.

Drop maps
---------

The maps are runs/ir_pcn_top_VDD.png, runs/ir_pcn_top_VDD_PRB.png, runs/ir_pcn_top_VSS.png,
runs/ir_pcn_tile_VDD.png and runs/ir_pcn_tile_VSS.png, drawn in this run by
scripts/ir/drop_map.py and copied here. Each rasters the die at the instance supply pins that the solver reports, coloured
from the least to the most drop of the net, with the worst point marked. Grey areas have
no pin of the net. The top reports each tile and SRAM at its own pins, so the tiles show
as single squares on the VDD_PRB map.

.. list-table::
   :header-rows: 1

   * - Picture
     - Range
   * - ir_pcn_top_VDD.png
     - 0.06 to 7.97 mV
   * - ir_pcn_top_VDD_PRB.png
     - 0.01 to 5.14 mV
   * - ir_pcn_top_VSS.png
     - 0.02 to 6.97 mV
   * - ir_pcn_tile_VDD.png
     - 0.00 to 1.45 mV
   * - ir_pcn_tile_VSS.png
     - 0.00 to 1.37 mV

Spoiled runs
------------

``make ir-tile-mutant`` feeds the tile only at its southmost M6 pin of each net. It
fails, as it must. It was run on the databases of ``top_route_mesh``, whose tile is the
same.

.. code-block:: text

   rail     tile net pins  load mW  drop mV  drop % limit %  verdict  worst at
   VDD_PRB  VDD         1    20.23   200.57  28.654     0.5  FAIL     clkbuf_leaf_33_trace_clk_regs (27.000, 86.670)
   VSS      VSS         1    20.23   202.23  28.890     0.5  FAIL     u_probe_reg.probe_q[885]$_DFF_P_ (64.179, 86.400)

   rail       top mV  tile mV   sum mV   sum % limit %  verdict
   VDD_PRB      5.76   200.57   206.33  29.476     3.0  FAIL
   VSS          6.99   202.23   209.22  29.888     3.0  FAIL

The summary also fails on a solver run that failed, a voltage or current file that is
missing or empty, a figure that cannot be read, and a solver current more than 1% away
from the load.

Not checked
-----------

- The tile's load is spread by OpenSTA power at assumed peak activity, not by the
  workload's own power of each instance.
- The top solver reports each macro at its pins. Current spread inside the tile under
  the top's M7 straps is covered by the tile's run alone, whose sources are ideal.
- Current density is not judged.
