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
The macro's Liberty gives 5.57 to 5.59 mW at peak under the workload. The same
analysis of the release databases with ``IR_RAM_MW=5.59`` (7.0 mW each at 1.25 times
peak) reads:

.. code-block:: text

   rail       top mV  tile mV   sum mV   sum % limit %  verdict
   VDD          8.87  no load     8.87   1.267     3.0  PASS
   VDD_PRB      5.14     1.45     6.59   0.942     3.0  PASS
   VSS          8.99     1.37    10.36   1.480     3.0  PASS

The worst VSS point then moves to the SRAM of delay line 5 (158.8, 113.6).

Sign-off's figure
-----------------

Sign-off's IR check reads the top at 13.5 mV on VDD, 1.92% of 0.7 V at peak, against
its limit of 2.0%. This analysis reads 7.97 mV, 1.14%, on the same rail at 1.25 times
peak. The tile has no load on VDD, so both figures are the top's alone. The difference
lies in the loads. The grid, the sources and the solver are the same, except that M8
and M9 take 0.400 ohm a square here and 0.401 in sign-off.

Sign-off's power check takes each instance's Liberty power under the workload and writes
it to power/instances.tsv. It then adds a fixed figure to every instance of a macro. Each
``pcn_tile``, whose Liberty has no power, gets the 16.18 mW of the tile's own sign-off
run. Each ``fakeregfile_64x64`` gets the 4 mW of ``macro_mw`` in the top's limits
(section ``[power]``) on top of its own Liberty power. These sums make up
``macro_power_mw``, and the solver takes them as the load of each instance. The lines
below are from the top's sign-off run on the ``release_1_0`` databases, rebuilt in run
``release_1_0_rebuild``.

.. code-block:: text

   report.json
   "power_mw": 232.06413453759703,
   "macro_power_mw": 206.0645007906654,
   "each pcn_tile counts with the 16.18 mW of its own run",
   "the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"
   drop/VDD      1.9243 % (at most 2), 13.5 mV at clkbuf_4_0_0_u_delay_line_2.gated_clk (250.614, 175.77)
   drop/VDD_PRB  0.58843 % (at most 2), 4.12 mV at u_tile_5 (144.315, 50.568)
   drop/VSS      1.7314 % (at most 2), 12.1 mV at u_delay_line_5.u_delay_ram.u_regfile (158.836, 113.568)

   power/instances.tsv (instance, cell, total_w)
   u_delay_line_0.u_delay_ram.u_regfile  fakeregfile_64x64  0.005587510298937559
   u_delay_line_3.u_delay_ram.u_regfile  fakeregfile_64x64  0.005568469408899546
   u_tile_0                              pcn_tile           0.0

   ir/VDD.tcl and ir/VDD_PRB.tcl (load of each instance in W)
   "u_delay_line_0.u_delay_ram.u_regfile" "0.00958751029893756"
   "u_tile_0" "0.016180433341373975"

   ir/VDD.log
   Total power      : 9.65e-02 W
   Worstcase IR drop: 1.35e-02 V
   Percentage drop  : 1.92 %

The file lists the eight SRAMs at 5.569 to 5.588 mW, 44.62 mW together, and every tile
at 0. The macros therefore count 8 x 16.180 + 44.62 + 8 x 4.0 = 206.06 mW, and the top's
own cells the other 26.00 mW. Each SRAM is counted at 9.57 to 9.59 mW where the
specification gives 4 mW.

Steps
~~~~~

We ran ``make ir-report`` on the databases and SPEF of ``release_1_0_rebuild``, which
reproduces ``release_1_0`` (the top's ECO variant and the tile's base variant), and
moved its inputs toward sign-off's one at a time. Each row keeps the changes above it. ``IR_INST_POWER`` names a sign-off run's
power/instances.tsv, whose power then replaces the timer's for the top's standard cells.
The tile's load needs no step, because the analysis already takes the tile's sign-off
peak of 16.18 mW, which is what sign-off counts. Every row is fed at the 1,008 feed
points of the 48 bumps (160 on VDD, 328 on VDD_PRB, 520 on VSS). Each figure is the
top's worst drop, with the rail's load in parentheses.

.. list-table::
   :header-rows: 1

   * - Step
     - Tile, SRAM, top's cells
     - VDD
     - VDD_PRB
     - VSS
   * - ``make ir-report`` as committed, 1.25 times peak
     - 20.23 and 5.00 mW each, timer 21.9 mW
     - 7.97 mV, 1.138% (54.11 mW)
     - 5.14 mV, 0.734% (169.57 mW)
     - 6.97 mV, 0.996% (223.68 mW)
   * - ``IR_LOAD_SCALE=1.0``
     - 16.18 and 4.00 mW each, timer 17.5 mW
     - 6.37 mV, 0.910% (43.29 mW)
     - 4.11 mV, 0.588% (135.66 mW)
     - 5.58 mV, 0.796% (178.95 mW)
   * - ``IR_RAM_MW=9.59``
     - 16.18 and 9.59 mW each, timer 17.5 mW
     - 11.32 mV, 1.617% (88.01 mW)
     - 4.11 mV, 0.588% (135.66 mW)
     - 11.83 mV, 1.690% (223.67 mW)
   * - ``IR_INST_POWER``, sign-off's power/instances.tsv
     - 16.18 and 9.59 mW each, workload 26.0 mW
     - 13.47 mV, 1.924% (96.57 mW)
     - 4.11 mV, 0.587% (135.59 mW)
     - 12.13 mV, 1.733% (232.16 mW)
   * - ``IR_M8_RES=0.010025 IR_M9_RES=0.010025``, 0.401 ohm a square
     - as above
     - 13.47 mV, 1.925% (96.57 mW)
     - 4.12 mV, 0.588% (135.59 mW)
     - 12.14 mV, 1.734% (232.16 mW)
   * - Sign-off ``ir``, peak
     - 16.18 and 9.57 to 9.59 mW each, workload 26.0 mW
     - 13.47 mV, 1.924% (96.47 mW)
     - 4.12 mV, 0.588% (135.59 mW)
     - 12.12 mV, 1.731% (232.06 mW)

The worst points follow the loads.

.. list-table::
   :header-rows: 1

   * - Rail
     - As committed
     - Sign-off, and this analysis with sign-off's cell power
   * - VDD
     - ``clkbuf_4_13__f_trace_clk_regs`` (250.6, 176.3)
     - ``clkbuf_4_0_0_u_delay_line_2.gated_clk`` (250.6, 175.8)
   * - VDD_PRB
     - ``u_tile_5`` (144.3, 50.6)
     - ``u_tile_5`` (144.3, 50.6)
   * - VSS
     - ``clkbuf_4_1_0_u_delay_line_2.gated_clk`` (250.6, 176.6)
     - SRAM of delay line 5 (158.8, 113.6)

Both worst VDD points are clock buffers at x = 250.6 um, beside the SRAM of delay line 2,
whose supply pin the solver places at (244.8, 177.1). With the SRAMs at 9.59 mW and the
timer's cell power, the worst VDD point is the SRAM of delay line 0 (72.9, 177.1). The
workload's cell power moves it back to the clock buffer.

Once the top's cells take sign-off's power, the two analyses agree at every supply pin.
We compared the voltage files pin by pin (141,597 pins on VDD, 24,684 on VDD_PRB,
166,281 on VSS), and the largest difference is 0.011 mV on VDD, 0.007 mV on VDD_PRB and
0.015 mV on VSS. It
sits at the SRAMs, because this analysis gives each SRAM 9.59 mW and sign-off its own
Liberty figure plus 4 mW, 0.10 mW less for the eight. The feed points are the same
squares in both, compared box by box. The sign-off sources were written by
``make ir-sources`` from the placed database, and the final grid gives the same points.
Setting M8 and M9 to sign-off's 0.401 ohm a square moves no worst figure by more than
0.01 mV (the last step).

Of the 5.5 mV between the two VDD figures, the load scale takes off 1.60 mV, the SRAM
load adds 4.95 mV and the workload's cell power adds 2.15 mV, in the order of the table.
The timer at the assumed peak activity gives the top's own cells 17.5 mW, and the
workload 26.0 mW. Both put 6.2 mW on VDD_PRB, where the probe strips sit, so the whole
difference is on VDD (11.3 against 19.9 mW). The load scale of 1.25 does not cover it.
Two runs outside the chain show this at the specification's SRAM load.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile, SRAM, top's cells
     - VDD
     - VDD_PRB
     - VSS
   * - ``IR_LOAD_SCALE=1.0 IR_INST_POWER``
     - 16.18 and 4.00 mW each, workload 26.0 mW
     - 10.94 mV, 1.563% (51.85 mW)
     - 4.11 mV, 0.587% (135.59 mW)
     - 8.33 mV, 1.190% (187.44 mW)
   * - ``IR_INST_POWER`` at 1.25 times peak
     - 20.23 and 5.00 mW each, workload 32.5 mW
     - 13.68 mV, 1.954% (64.81 mW)
     - 5.14 mV, 0.734% (169.49 mW)
     - 10.41 mV, 1.488% (234.30 mW)

At peak and the specification's SRAM load, VDD reads 10.94 mV, so the SRAM load above
the specification's adds 2.53 mV to sign-off's figure. At 1.25 times peak with the
workload's cell power, this analysis reads VDD 13.68 mV, 1.954%. That is still inside
the top's share of 2.5% and the rail's 3%, and above the 7.97 mV that the timer's power
gives.

Sign-off's configuration is kept as it is. Its SRAM load of 9.57 to 9.59 mW is above the
specification's 4 mW, so at the same load scale its figure is the pessimistic one. The
default of ``make ir-report`` is unchanged. ``IR_INST_POWER`` is empty by default, and
so run on these databases the report gives exactly the figures of the Results section.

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

- The tile's load was spread by OpenSTA power at assumed peak activity, not by the
  workload's own power of each instance. The tile's sign-off run read 1.96 mV on its
  VDD at peak, at the same clock leaf buffer where this analysis read 1.16 mV at 1.0
  times peak (1.45 mV at 1.25). runs/ir_tile_trace.rst traced the difference to the
  load spread, and the analysis now takes each cell at its workload power.
- In this run the top's cells took the timer's power by default, which put 11.3 mW on VDD
  where the workload puts 19.9 mW (section Sign-off's figure). The workload's power is
  now the default.
- Each SRAM takes one figure here. Sign-off's own figures (9.569 to 9.588 mW) were not
  given to this analysis, which leaves the differences of up to 0.015 mV at the SRAM pins.
- The top solver reports each macro at its pins. Current spread inside the tile under
  the top's M7 straps is covered by the tile's run alone, whose sources are ideal.
- Current density is not judged.
