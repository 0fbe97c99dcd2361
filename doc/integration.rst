Amberjack-PCN integration notes
===============================

Amberjack-PCN is hardened as one block, ``pcn_top``, with its eight tiles inside. It
needs two supplies, VDD for the always-on top and VDD_PRB for the tiles, and a common
VSS. VDD_PRB is switched by the system power controller through a request and acknowledge
pair. Software controls the block through the AHB-Lite slave on ``fabric_clk``. The
ports, registers and their timing rules are specified in the Amberjack-PCN interface.
These notes cover what the system around the block must do.

Power sequence
--------------

The block asks for VDD_PRB with ``prb_pwr_req`` and takes ``prb_pwr_ack`` as the sign
that the rail is up and stable. ``prb_pwr_req`` is driven from a ``fabric_clk`` flop.
``prb_pwr_ack`` may change at any time, since the block synchronizes it. The states
behind the handshake are in the Amberjack-PCN interface, section Power states.

.. list-table::
   :header-rows: 1

   * - Event
     - The block
     - The power controller
   * - ``PWR.on`` written to 1 while OFF
     - raises ``prb_pwr_req``, provided the synchronized ack is low
     - ramps VDD_PRB
   * - Rail in regulation
     - sees the ack, holds the tiles in reset with isolation asserted for the settle
       count, then releases isolation and the tile reset and reports ON
     - raises ``prb_pwr_ack`` and keeps it high while the rail is good
   * - Ack low during the settle count
     - restarts the count
     -
   * - ``PWR.on`` written to 0 while ON
     - disarms, resets the tiles, asserts isolation, then drops ``prb_pwr_req``
     - removes VDD_PRB and lowers ``prb_pwr_ack``
   * - ``PWR.on`` written to 0 before the ack came
     - drops ``prb_pwr_req``
     - lowers or keeps low ``prb_pwr_ack``
   * - Ack low after the request fell
     - reports OFF
     -
   * - Ack falls while ON, or while isolation is being released
     - asserts isolation, the tile reset and the disarm at once, sets
       ``IRQ_STATUS.pwr_error`` and raises ``stat_irq``, then drops the request and
       waits for the ack to be low
     - may remove the rail

The controller must not raise the ack before the rail is in regulation, and must lower it
after the request falls. The block does not reach OFF, and cannot request the rail again,
until it has seen the ack low. A controller that keeps the ack high leaves the block in
WAIT_ACK_LOW. After ``fabric_rst_n`` the block is in OFF with isolation asserted and the
request low, and it also waits for a low ack before it requests the rail.

An ack fall while ON is treated as a supply failure. The capture stops, and the tile
selections are lost. Software must clear ``IRQ_STATUS.pwr_error``, wait for OFF, and then
go through the whole power-up and load sequence again.

Software sequence
-----------------

Power-up and load:

#. Read ``STATUS`` and check that ``pwr_state`` is OFF.
#. Write ``PWR`` = 1 and poll ``STATUS.pwr_state`` until it shows ON.
#. For each set of tiles that takes the same selection, write ``CFG_CTRL`` with the
   target mask (and the read-back tile), then write the chain words to ``CFG_DATA``. The
   word order and count are in the Amberjack-PCN interface, section Configuration chain.
#. Write ``CFG_UPDATE`` with the tiles that were loaded.
#. To check a chain, write the same words again and read ``CFG_READBACK`` after each.
   Each read returns the word that was there before.

Capture:

#. Write ``DELAY0`` to ``DELAY7`` and ``CAPTURE_EN``.
#. Write ``ARM`` = 1. The write ends once the trace domain has armed.
#. Wait for ``STATUS.valid``, or watch ``trace_valid`` at the trace buffer.
#. While armed, software may load and update selections. All tiles in one update change
   on the same output word. New delays and capture enables take effect at the next arm.
#. Write ``ARM`` = 0. When the write ends, ``trace_valid`` is low.

Power-down:

#. Write ``ARM`` = 0 if the capture is armed.
#. Write ``PWR`` = 0 and poll ``STATUS.pwr_state`` until it shows OFF.

Memory BIST can be run in any power state while the capture is not armed. Write
``BIST_START`` = 1, wait for ``IRQ_STATUS.bist_done`` or ``stat_bist_done``, and read
``STATUS.bist_fail`` and ``STATUS.bist_fail_mask``.

A write that is refused ends with ERROR and sets its bit in ``IRQ_STATUS``. The cases are
listed in the Amberjack-PCN interface, section Requests that meet. After a trace reset
alone, software must reload the chains of the tiles that were being loaded.

Scan mode
---------

VDD_PRB must be up, with ``prb_pwr_ack`` high, before ``scan_mode`` is asserted. The
normal power-up sequence is the usual way to get there. The ack must then stay high until
``scan_mode`` is released.

While ``scan_mode`` is asserted:

- ``prb_pwr_req`` is held high by a gate after its flop, so shifting the power control
  flops does not drop the rail.
- The isolation enable follows the inverse of the raw ``prb_pwr_ack``. With the ack high
  the clamps pass the tile scan outputs. With the ack low they hold every tile output at
  0, and the tile segments of the top chains shift out zeros.
- The resets come directly from ``trace_rst_n`` and ``fabric_rst_n``, since each reset
  synchronizer is bypassed.

``scan_mode`` and ``scan_en`` are static within each mode. Shift runs at 100 MHz on both
clock ports. The chain layout is in the Amberjack-PCN plan, section Test.

Clocks and resets
-----------------

``trace_clk`` and ``fabric_clk`` enter on the west edge and need no phase relation. Both
clocks must run while either reset is asserted.

- ``fabric_rst_n`` is the AHB HRESETn. It may be asserted at any time and must be
  released on a rising edge of ``fabric_clk``.
- ``trace_rst_n`` may be asserted and released at any time.
- Each reset must stay low for at least the minimum length given in the Amberjack-PCN
  interface, section Clocks and resets (Minimum reset lengths).
- The resets may be applied alone or together, and the order of their release is free.

The port budgets that the surrounding logic must meet are in the Amberjack-PCN plan,
section Timing budget.

Pins and bumps
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``probe[4095:0]`` (tiles 0 to 3), in line with the tile pins
   * - South
     - ``probe[8191:4096]`` (tiles 4 to 7), in line with the tile pins
   * - East
     - ``trace_lane``, ``trace_valid``
   * - West
     - ``trace_clk``, ``fabric_clk``, the resets, the AHB-Lite ports, ``prb_pwr_req``,
       ``prb_pwr_ack``, the status outputs and the scan ports

Bump assignment
~~~~~~~~~~~~~~~

The bumps over the block form a grid of 8 columns and 6 rows at a 50 um pitch, centred on
the die. In the R0 view of ``pcn_top``, column i (0 to 7, west to east) lies at
x = xc + 50(i - 3.5) um and row j (0 to 5, south to north) at y = yc + 50(j - 2.5) um,
where (xc, yc) is the centre of the die. The present outline of 374.544 x 290.790 um puts
the columns at x = 12.272 + 50i um and the rows at y = 20.395 + 50j um. Each row of tiles
lies under two rows of bumps and the spine under two more. Supply and ground alternate in a
checkerboard. The package must assign the bumps as below.

.. list-table::
   :header-rows: 1

   * - Row
     - Band
     - Columns 0, 2, 4, 6
     - Columns 1, 3, 5, 7
   * - 5
     - north tiles
     - VDD_PRB
     - VSS
   * - 4
     - north tiles
     - VSS
     - VDD_PRB
   * - 3
     - spine, upper half
     - VDD
     - VSS
   * - 2
     - spine, lower half
     - VSS
     - VDD
   * - 1
     - south tiles
     - VDD_PRB
     - VSS
   * - 0
     - south tiles
     - VSS
     - VDD_PRB

This gives 16 VDD_PRB, 8 VDD and 24 VSS bumps. At the present outline the inner tiles (1, 2,
5 and 6) lie under two columns each and the outer tiles under one, since columns 0 and 7
stand over the end columns of the die.

Each bump sits on a square pad of 24 um, about half the pitch, which is usual for
micro-bumps at 50 um. The pad feeds the supply straps under it over its whole width. A
larger pad would not fit, because the outer columns of the present outline lie 12.3 um
from the west and east edges of the die.

Hand-off views
--------------

The Makefile builds each view from the routed databases of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``pcn_tile`` and ``pcn_top``, the top with the tiles merged
   * - LEF
     - Abstracts of ``pcn_tile`` (M1 to M6, the M6 bands left open, supply pins on M6)
       and ``pcn_top`` (supply pins on M9 under the bumps)
   * - Liberty
     - Timing models of both levels at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Netlist
     - Scan-stitched Verilog netlists of both levels
   * - SPEF
     - Parasitics of both levels, extracted from the routed layout
   * - SDC
     - Constraints of both levels for the ``func`` and ``shift`` modes
   * - UPF
     - Power intent of ``pcn_top``: ``PD_TOP``, ``PD_PRB``, their supplies and the
       clamps as the isolation

The timing reports at both corners and the IR reports of both rails at 1.25 times peak
load go with the views.

The delay-line macro is the ``fakeregfile_64x64`` model of the ASAP7 kit. It has one
typical Liberty model and no power in its abstract. Timing and power figures that rest on
it are estimates, and a production macro must replace its views before the block is used
on silicon.
