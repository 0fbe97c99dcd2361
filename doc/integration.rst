Amberjack-PCN integration notes
===============================

Amberjack-PCN is hardened as one block, ``pcn_top``, with its eight tiles inside. It
needs two supplies, VDD for the always-on top and VDD_PRB for the tiles, and a common
VSS. VDD_PRB is switched by the system power controller through a request and acknowledge
pair. Software controls the block through the AHB-Lite slave on ``fabric_clk``. The
ports, registers and their timing rules are specified in the Amberjack-PCN interface.
These notes give what the chip around the block must provide and what the hand-off views
contain.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Feeds
     - Bumps
   * - VDD
     - 0.7 V, always on
     - The top's logic, the isolation clamps and the eight SRAM macros
     - 8
   * - VDD_PRB
     - 0.7 V, switched outside the block
     - The eight tiles and the probe buffer strips along the north and south edges
     - 16
   * - VSS
     - 0 V
     - Both domains
     - 24

No signal between the supplies needs a level shifter, since both are at 0.7 V.
The block contains no power switch. The probe ports enter buffers on VDD_PRB, and every
tile output reaches the top through a clamp on VDD.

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
   * - ``PWR.on`` written to 0 while the ack is low during the settle count
     - drops ``prb_pwr_req``
     - keeps ``prb_pwr_ack`` low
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
       ``IRQ_STATUS.pwr_error`` (which raises ``stat_irq`` while its enable is set, as
       after reset), then drops the request and waits for the ack to be low
     - may remove the rail

The controller must not raise the ack before the rail is in regulation, and must lower it
after the request falls. The block does not reach OFF, and cannot request the rail again,
until it has seen the ack low. A controller that keeps the ack high leaves the block in
WAIT_ACK_LOW. After ``fabric_rst_n`` the block is in OFF with isolation asserted and the
request low, and it also waits for a low ack before it requests the rail.

An ack fall while ON is treated as a supply failure. The capture stops, and the tile
selections are lost. Software must write ``PWR`` = 0, clear ``IRQ_STATUS.pwr_error``, wait
for OFF, and then go through the whole power-up and load sequence again.

Power intent
------------

The power intent of ``pcn_top`` is written in UPF 2.1 and goes with the views.

.. list-table::
   :header-rows: 1

   * - Item
     - Declared
   * - Power domains
     - ``PD_TOP``, the default domain (``-include_scope``), and ``PD_PRB``, which holds
       ``u_tile_0`` to ``u_tile_7`` and, in the hand-off UPF, the 8,192 strip buffers
   * - Supply ports and nets
     - VDD, VDD_PRB and VSS, each port on the net of its name
   * - Supply sets
     - ``SS_TOP`` (VDD, VSS) as the primary supply of ``PD_TOP`` and ``SS_PRB``
       (VDD_PRB, VSS) as the primary supply of ``PD_PRB``
   * - Power states
     - ``SS_TOP`` ON at 0.7 V, ``SS_PRB`` ON at 0.7 V and OFF
   * - Isolation
     - ``iso_prb_outputs`` on the outputs of ``PD_PRB``, with ``-no_isolation``
   * - Level shifting
     - ``ls_prb`` in both directions of ``PD_PRB``, with ``-no_shift``
   * - Power switches and retention
     - none

The isolation is the design's own clamp, ``pcn_iso_clamp``. Kit AND gates in ``PD_TOP``
hold every tile output at 0 while the isolation enable from ``pcn_pwr_ctrl`` is asserted.
That is 69 gates a tile (64 lanes, ``cfg_out`` and four ``scan_out``) and 552 in all. The
UPF tells tools to insert no isolation cells of their own. The clamp value of 0 is
therefore fixed by the netlist and not by a ``-clamp_value`` option. Inputs into
``PD_PRB`` need no isolation. Nothing is retained across a power-down, and the tile
selections must be reloaded after every power-up.

The probe buffer strips are placed in the ``PD_PRB`` regions and tied to VDD_PRB by the
flow. The source UPF (upf/pcn_top.upf) is written for the RTL and lists only the tiles in
``PD_PRB``. The hand-off UPF is generated from it and the routed netlist by
scripts/handoff/layout_upf.py and also lists every ``prb_strip_buffer_N`` there.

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

A write that is refused ends with ERROR and sets its bit in ``IRQ_STATUS``. The cases are
listed in the Amberjack-PCN interface, section Requests that meet. After a trace reset
alone, software must reload the chains of the tiles that were being loaded.

Memory BIST
-----------

``pcn_mbist`` runs March C- on the eight delay-line macros in parallel at ``trace_clk``.
Software starts it by writing ``BIST_START`` = 1 while the capture is not armed, no BIST
is running and ``STATUS.trace_reset`` is clear. Any other start ends with ERROR and sets
``IRQ_STATUS.bist_refused``. BIST runs in any power state, since the macros are on VDD,
and a run takes under 1,000 ``trace_clk`` cycles. Software then waits for
``IRQ_STATUS.bist_done`` or ``stat_bist_done`` and reads the result.

.. list-table::
   :header-rows: 1

   * - Register bit or pin
     - Meaning
   * - ``STATUS.bist_running`` (bit 6)
     - Set by an accepted start, cleared when the result arrives
   * - ``STATUS.bist_done`` (bit 7)
     - Cleared by an accepted start, set once the new run's result has crossed into the
       fabric domain
   * - ``STATUS.bist_fail`` (bit 8)
     - OR of the fail mask
   * - ``STATUS.bist_fail_mask`` (bits 23:16)
     - Bit ``t`` set when macro ``t`` returned a wrong word in this run
   * - ``IRQ_STATUS.bist_done`` (bit 1)
     - Set with ``STATUS.bist_done``, raises ``stat_irq`` while ``IRQ_ENABLE`` bit 1 is
       set
   * - ``stat_bist_done``, ``stat_bist_fail``
     - The flops of ``STATUS.bist_done`` and ``STATUS.bist_fail`` (``fabric_clk``)

A trace reset during a run ends it with ``bist_done`` and ``bist_running`` both 0, and
software must start it again.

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

The ``trace_clk`` tree of the routed top reaches its registers 397 ps after the port on
average at SS, with 39.5 ps of skew (run ``top_route``). The Liberty views carry the
insertion delay of each level.

Timing budgets
--------------

Each mode has an SDC of its own, which sets the clock periods and the case analysis and
then sources the flow SDC of its level. ``func`` is mission mode and ``shift`` is scan
shift. Read alone, the flow SDC is the flow's own mode, with both clocks at speed and the
scan controls free. The Liberty views are written from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty, func and shift
     - Hold uncertainty
   * - ``trace_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 30 ps
     - 8 ps
   * - ``fabric_clk``
     - 4.0 ns
     - 10 ns
     - 120 ps, 300 ps
     - 8 ps

``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` holds ``scan_mode`` at 1 at
its port and ``scan_en`` at 1 on the SE pin of every scan flop, and at the top also on the
``scan_en`` pins of the tile views. The SE pins of the clock gates are left free (Scan
mode). Both levels derate cells and nets by 5% early and late, and the SRAM macro by 10%,
because it has only a typical model.

Both flow SDCs limit the slew of every net to 320 ps and the load on every input port to
92.16 fF, which are derived in the Amberjack-PCN plan, section Slew and load limits.

A port budget is the delay that the chip may spend outside the block. It counts from the
mean arrival of the port's clock at the top's registers, which the SDC takes as its
reference pin once the clock tree is built. Every minimum delay is 0. The budgets assume
a ``BUFx2_ASAP7_75t_L`` driving each input, the clock ports included, and 4 fF on each
output.

.. list-table::
   :header-rows: 1

   * - Ports of ``pcn_top``
     - Clock
     - func
     - shift
   * - ``probe[8191:0]`` (input)
     - ``trace_clk``
     - 450 ps
     - 450 ps
   * - ``trace_lane[511:0]``, ``trace_valid`` (output)
     - ``trace_clk``
     - 400 ps
     - 400 ps
   * - AHB-Lite inputs, ``fabric_rst_n``
     - ``fabric_clk``
     - 2.0 ns
     - 2.0 ns
   * - AHB-Lite outputs, ``prb_pwr_req``, ``stat_irq``, ``stat_bist_done``,
       ``stat_bist_fail``
     - ``fabric_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``trace_clk``
     - 300 ps
     - 3.0 ns
   * - ``scan_in[32]``, ``scan_out[32]``
     - ``fabric_clk``
     - 300 ps
     - 3.0 ns
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

The scan budget is 30% of the ``trace_clk`` period in both modes. The tile chains take
half of the cycle at their ends, and the rest goes to the clamps and wiring.

``trace_rst_n`` and ``prb_pwr_ack`` are asynchronous. Their paths are bounded by the
period of the clock that samples them, with no hold check, and ``fabric_rst_n`` reaches
the trace domain within its AHB budget plus one ``trace_clk`` period. The clock crossings
inside the block are bounded in the same way, by one period of the capturing clock, and
the mode files name their endpoints. A flat timing run of the chip must therefore read
the mode SDC and not only the port budgets.

The tile's budgets follow from the top's and are met by the routed tile. They matter only
to a flow that times the tile on its own.

.. list-table::
   :header-rows: 1

   * - Ports of ``pcn_tile``
     - Minimum
     - Maximum, func
     - Maximum, shift
   * - ``probe[1023:0]`` (input)
     - 8 ps
     - 550 ps
     - 550 ps
   * - ``cfg_shift``, ``cfg_in``, ``cfg_update``, ``trace_rst_n``, ``scan_en``,
       ``scan_mode`` (input)
     - 0
     - 500 ps
     - 500 ps
   * - ``lane[63:0]``, ``cfg_out`` (output)
     - 0
     - 450 ps
     - 450 ps
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 0
     - 500 ps
     - 5.0 ns

The 8 ps minimum on the probes is the delay of a ``BUFx2_ASAP7_75t_L``, unloaded at FF and
derated, which the driving cell model leaves out. The strip drives each probe pin from an
``HB4xp67_ASAP7_75t_L``, which takes about 27 ps there. The difference is hold margin for
what the tile's Liberty view leaves out at the top, the derates of the tile's own clock and
data paths and the slew at its clock pin. In run ``release_1_1`` flat timing reads at
least +16.1 ps of hold at FF at the probe pins.

The hand-off carries the mode SDC of each level as plain SDC, ``sdc/LEVEL_func.sdc`` and
``sdc/LEVEL_shift.sdc``, and no flow SDC. ``scripts/handoff/write_sdc.tcl`` generates each
one from the level's routed database and hand-off SPEF. It reads the mode file with the
clock tree built and SS and FF loaded together, as the flow does, and writes what the
timer holds with OpenSTA's ``write_sdc``. The first line names the script, the database
and the mode file. The files use SDC 2.1 commands only, in ps and fF, with no Tcl
variable, loop, proc or ``source``. They hold the clocks with their uncertainties and
propagated latency, the derates, the case analysis, the slew and load limits, the
driving cell and load of each port, and each exception with its endpoints named. Each
port delay is a number against a ``-reference_pin``, the clock pin of the register
nearest the mean clock arrival at SS and FF, with the registers behind the clock gates
counted. The shift files list the ``scan_en`` case pin by pin, one ``set_case_analysis``
line for each of the 3,316 scan flops of the tile and the 2,930 scan flops and eight tile
pins of the top. Written from the databases of release 1.1, the tile's shift SDC is
then about 0.8 MB and the top's 4.45 MB.

The read-back check reads them with no proc defined and nothing sourced, and misses any
command outside SDC 2.1. It times each level in each mode at SS and FF from the hand-off
SDC and from the mode file, on the hand-off netlist and SPEF, with both corners in one
session. In the release run ``release_1_1`` the two gave the same worst setup and hold
at both corners (the check allows 0.5 ps) and the same unconstrained endpoints
(``check_setup``): none in ``func``, 3,842 of the tile and 1,536 of the top in
``shift``, where ``scan_en`` was still held at its port. Timed one corner to a session,
as sign-off reads them, the mode file takes the register nearest that corner's mean
instead. On the databases of release 1.0 the plain
SDC then differed by at most 2.1 ps of worst slack, the tile's setup at SS in ``func``.
``make handoff-check-sdc-spoiled`` shows the check failing on a copy with one exception
dropped and one ``source`` added.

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

With ``scan_mode`` = 0, every ``scan_out`` bit reads 0, from power-up and through reset,
because each chain reaches its port through an AND with ``scan_mode``.

``scan_mode`` and ``scan_en`` are static within each mode. Shift runs at 100 MHz on both
clock ports, and the clock gates take ``scan_en`` as their test enable. After every
change of ``scan_en``, at least ten ``trace_clk`` cycles must pass before the first
``trace_clk`` or ``fabric_clk`` edge whose shift or capture result is used, because the
paths from ``scan_en`` are timed as ten-cycle multicycle paths.

The clock gates (``ICGx1_ASAP7_75t_R``, 57 in each tile and 8 at the top) take
``scan_en`` on SE, and their enables stay functional in shift. With SE held at 1, OpenSTA
drops the gate's unconditional CLK to GCLK arc for a conditional one that passes only the
falling edge, and the registers behind the gate get no clock edge. A case on the
``scan_en`` port left 3,842 endpoints of the tile and 1,536 of the top untimed in this
way, with the mode files and with the hand-off SDC alike. Sign-off timed them, because
its copy of the kit's sequential Liberty leaves the condition of that arc blank. The
shift SDC therefore holds ``scan_en`` at the scan flops and not at the port (Timing
budgets), and OpenSTA times every scan flop in shift.

.. list-table::
   :header-rows: 1

   * - Shift, OpenSTA at FF, databases of ``release_1_1``
     - Tile
     - Top
   * - Unconstrained endpoints, port held
     - 3,842
     - 1,536
   * - Unconstrained endpoints, scan flops held
     - 0
     - 0
   * - Worst hold behind the clock gates
     - +18.8 ps
     - +14.3 ps
   * - Worst hold of the clock-gating checks from ``scan_en``
     - +146 ps
     - +175 ps

The worst hold behind the gates equals sign-off's at both levels. Because the gates' SE
pins are no longer constant, a timer that reads the shift SDC also runs clock-gating
checks from ``scan_en`` to every gate. Sign-off does not report these checks.

The ``scan_en`` tree of the routed top is checked for slew at every load, with the
routed parasitics at every corner, by ``make top-scan-enable``, which is a step of
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - ``4*t + c`` (0 to 31)
     - ``trace_clk``
     - Chain ``c`` of tile ``t`` through its clamp, with a share of the top's
       ``trace_clk`` flops
   * - 32
     - ``fabric_clk``
     - The top's ``fabric_clk`` flops (AHB slave, registers, power control and the
       fabric ends of the handshakes)

Each tile chain holds 829 flops (run ``tile_k7_lvt_rvt``), so the tile chains set the
shift time. In the routed top the chains take 345 to 922 shift cycles (run ``top_route``,
``make top-scan-sim``), and 22 flops stay off them, the ten with an asynchronous set or
clear and the twelve first stages of the data synchronizers.

Pins and bumps
--------------

The die is 374.544 x 290.790 um. Tiles 0 to 3 form the north row from west to east and
tiles 4 to 7 the south row, with the spine between them. North tiles are placed R0 and
south tiles MX, so that the probe pins of every tile face the die edge and its lane pins
face the spine.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Lower-left corners (um)
     - Orientation
   * - 0 to 3
     - (20.304, 195.480), (106.272, 195.480), (192.240, 195.480), (278.208, 195.480)
     - R0
   * - 4 to 7
     - (20.304, 6.210), (106.272, 6.210), (192.240, 6.210), (278.208, 6.210)
     - MX

Every pin of ``pcn_top`` is 0.24 um deep and sits on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Arrangement
   * - North
     - ``probe[4095:0]`` (tiles 0 to 3)
     - M5 for even indices, M3 for odd
     - Each port directly over the tile pin it feeds, with the tile pin's width, in
       index order from west to east
   * - South
     - ``probe[8191:4096]`` (tiles 4 to 7)
     - M5 for even indices, M3 for odd
     - As on the north edge
   * - East
     - ``trace_lane[511:0]``, ``trace_valid`` (513 pins)
     - M4
     - Across the spine at 0.192 um, from ``trace_lane[0]`` at the north end to
       ``trace_lane[511]`` at the south end, with ``trace_valid`` between
       ``trace_lane[255]`` and ``trace_lane[256]``
   * - West
     - ``trace_clk``, ``fabric_clk``, the resets, the AHB-Lite ports, ``prb_pwr_req``,
       ``prb_pwr_ack``, the status outputs, ``scan_mode``, ``scan_en``,
       ``scan_in[32:0]`` and ``scan_out[32:0]`` (170 pins)
     - M4
     - Across the spine at 0.576 um, in dictionary order of their names from north to
       south

The east and west pins sit on M4 tracks. The probe ports alternate between layers
because neighbours on M5 alone, 0.084 um apart, break its spacing and end-of-line rules at
the die edge.

The tile's own pins, in its R0 view, are these. A tile spreads its 1,024 probe pins evenly
over its 73.926 um core width, each on a track of its layer.

.. list-table::
   :header-rows: 1

   * - Edge of ``pcn_tile``
     - Pins, west to east
     - Layer
   * - North (outer)
     - ``probe[1023:0]``
     - M5 for even indices, M3 for odd
   * - South (inner)
     - ``lane[31:0]``, ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``,
       ``scan_out[1]``, ``cfg_shift``, ``cfg_in``, ``cfg_update``, ``trace_rst_n``,
       ``trace_clk`` (at the middle), ``scan_en``, ``scan_mode``, ``cfg_out``,
       ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]``, ``scan_out[3]``,
       ``lane[63:32]``
     - M5
   * - Supplies
     - VDD and VSS straps across the tile, outside the M6 bands
     - M6

The tile's views name its supply VDD. At the top it is connected to VDD_PRB.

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

The top's M9 is an even array of 1.6 um straps, 19 to a bump column, which alternate
between the band's supply and VSS. Four or five straps under every pad carry the pad's
own net. The IR sources of the top's sign-off (``make ir-sources``) put the feed points
of each bump on those straps, 160 points for VDD, 328 for VDD_PRB and 520 for VSS, and
they follow the table above.

Routing over the tiles
~~~~~~~~~~~~~~~~~~~~~~

The top places no cell over a tile and routes its signals there only in the M6 bands
that each tile leaves free. The tile of run ``release_1_1`` has 16 bands, each 30 M6
tracks (1.92 um) wide and running the full width of the tile. They repeat at the 5.76 um
pitch of the tile's M6 strap pairs, 14 midway between its 15 pairs and one beyond the
outer pair at each edge. Counted from the tile's lane-pin edge, which faces the spine in
both rows, band k (0 to 15) spans 0.368 + 5.76k to 2.288 + 5.76k um. The two outer bands
reach past the core into the 1.08 um inset. A lane may use a band for a run no longer
than one tile between spine or channel repeaters.

.. list-table::
   :header-rows: 1

   * - Layer over a tile
     - Used by
   * - M1 to M5
     - The tile alone
   * - M6
     - The tile's supply straps and routing, except in the 16 bands, which are left to
       the top's signals
   * - M7
     - The top's VDD_PRB and VSS straps, which reach down to the tile's M6 supply pins.
       Routing blockages close the rest.
   * - M8, M9
     - The top's power mesh

The tile's hand-off abstract leaves the bands open and gives M1 to M6 as drawn, not as
solid blockages. A flow that reads it must close M1 to M5 over the tile itself, as the
top's flow does with its own tile view. The abstract of ``pcn_top`` is closed on every
layer it uses (M1 to M9), and the chip routes nothing over the block.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases to
``build/handoff`` and checks them. It never starts the flows, and it stops if a database
is missing. ``HANDOFF_TILE_VARIANT`` and ``HANDOFF_TOP_VARIANT`` choose the flow variant
of each level (``eco``, the final database, by default).

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``gds/pcn_tile.gds``, ``gds/pcn_top.gds``
     - Layout of each level. The top's has the tile merged in, each cell defined once,
       and the SRAM macro as an empty cell.
   * - ``lef/pcn_tile.lef``
     - Tile abstract with its signal pins, its M6 supply pins and the M6 bands open
   * - ``lef/pcn_top.lef``
     - Top abstract with its signal pins and the supply pins of VDD, VDD_PRB and VSS,
       closed on M1 to M9
   * - ``verilog/pcn_tile.v``, ``verilog/pcn_top.v``
     - Scan-stitched netlists without taps, fill and decap, for timing and simulation
   * - ``verilog/pcn_tile_pg.v``, ``verilog/pcn_top_pg.v``
     - The same netlists with supply pins and every physical cell, for LVS
   * - ``lib/LEVEL_slow.lib``, ``lib/LEVEL_typical.lib``, ``lib/LEVEL_fast.lib``
     - Timing models of each level at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``spef/LEVEL_nominal.spef``
     - Parasitics of each level, extracted from the routed layout
   * - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - Constraints of each level in each mode as plain SDC, generated from the level's
       database (section Timing budgets)
   * - ``upf/pcn_top.upf``
     - Power intent of ``pcn_top``
   * - ``MANIFEST.tsv``
     - The commit and the state of the tree, the source database of each level with its
       hash, and the size, SHA-256, level, view, corner or mode, variant and source of
       every file

The tile's GDS is a copy of its flow's. The top's GDS is the flow's merge of the top
with the kit's cells, into which the tile's GDS is read once, so that every cell is
defined once. The UPF is the source UPF with the strip buffers added to ``PD_PRB``.
Every other view is written from a copy of its
level's database, in an openroad session of its own with two threads. The Liberty models
are written one corner to a session, because with several corners loaded the fast model
takes the slow corner's clock-to-output. Each reads its level's SPEF and flow SDC, with
propagated clocks and without driving cells, which would be counted into every arc. The
top's model of a corner links the tile's model of the same corner and the SRAM's typical
model. The flow SDC is read from the repository and is not part of the hand-off. The kit's extraction rules hold a single model, and one SPEF of each level serves
all three corners.

A model is written seven times in its session, at input slews of 5, 10, 20, 40, 80, 160
and 320 ps on every data input, and the seven runs are merged into one. Each input check,
which ``write_timing_model`` gives as a single value, becomes a one-dimensional table on
``constrained_pin_transition``. Every input pin carries ``max_transition`` 320 ps and
every output pin a ``max_capacitance`` equal to the last load of its tables (92.16 fF).
The clock pin has the same limit, but its arcs are written at an ideal edge. The slew of
the top's tree there is judged by sign-off's clock checks and is seen in flat timing. The
tile flow's own views and the views that the top's flow writes from a placed tile are
made in the same way.

The SRAM macro's LEF and Liberty stay in the kit. The manifest lists them with their
hashes as referenced, not copied. It is written on every run and changes only when its
content does, so a dirty tree or a new commit shows there even when no view has changed.

The read-back check (``make handoff-check``, part of ``make handoff``) reads every view
again in sessions of its own. It compares each file with the manifest and each GDS with
its LEF outline, the tile inside the top's GDS with the tile's own GDS, and every kit cell
in both GDS files with the kit's GDS, so that a doubled or changed cell is a miss. It reads
every Liberty file, links the top netlist to both LEFs and the netlists with supplies to
the kit's typical models, and times each level in both modes at SS and FF from the
hand-off's own netlist, SPEF and SDC and from the mode files, with every loaded net
annotated. It then compares the ports of netlist, LEF and Liberty and the names in the
UPF with the netlist and the LEF, and it misses any strip buffer of the netlist that is
not in ``PD_PRB``. A miss exits with 1 and a check that could not run with
2. The tile flow's view check (bands open, every port, fast model faster, every pin
limited as its tables end) also runs on the tile's views. It fails a pin without a limit
or with a limit that does not match its tables. On the views of release 1.1 it reports
1,106 pins without a limit in each view, and ``make tile-views-unlimited`` repeats that
failure on every build, on copies of the views with the limit lines removed.
``make handoff-check-spoiled`` shows that the check fails on a copy with the tile's slow
Liberty cut in half, the tile's SPEF cut after 1,000 nets, the
top's SPEF removed and the source UPF in place of the hand-off's.
``make handoff-check-sdc-spoiled`` and ``make handoff-check-gds-spoiled`` show it failing
on a mode SDC with one exception dropped and one ``source`` added, and on the top's GDS as
release 1.0 merged it.

Known limits
------------

The hand-off has the limits below. Each entry names the limit and then what it means for
the chip.

- The SRAM macro is the kit's ``fakeregfile_64x64``. It has one typical Liberty model
  (0.7 V, 25 C), no power in its abstract and no layout in the GDS. The top is timed at
  SS and FF with the typical model, which the SDC derates by 10% instead of 5%, and the
  power of each macro is counted at 4 mW. Timing and power figures that rest on the
  macro are estimates, and a production macro must replace its views before the block is
  used on silicon.
- The kit has one extraction corner. The single SPEF of each level serves SS, TT and FF
  alike, and no corner sees its own wire resistance or capacitance.
- No tool of the flow reads the UPF. OpenROAD's ``read_upf`` stops at the UPF 2.1 supply
  sets. The flow builds the domains, regions and supply connections with its own
  scripts, and the read-back check compares names only. Power-aware checks of the chip
  must read the UPF with their own tools.
- The shift SDC of release 1.1 holds ``scan_en`` at its port. With it OpenSTA leaves the
  registers behind the clock gates untimed (section Scan mode). A chip flow that times
  ``shift`` from that hand-off with OpenSTA must take the shift SDC of a later hand-off
  or allow for them.
- The source UPF lists only ``u_tile_0`` to ``u_tile_7`` in ``PD_PRB``, because the strip
  buffers are made by the flow. A tool that reads it with the RTL places nothing of the
  strips. Use the hand-off UPF with the netlists.
- The top is signed off with the tile's Liberty views, which leave out the derates of
  the tile's own paths and give its clock pin an ideal edge. Flat timing of both
  netlists is therefore part of ``make signoff``. In the release run ``release_1_1`` it
  reads +14.3 ps of hold at FF, and at least +16.1 ps at the probe pins into the tiles,
  which the strip's hold buffers give. A chip flow that times the block by its views
  alone must keep the probe ports' minimum delay at 0 or more.
- The tile views of release 1.1 carry no pin limits and were written at ideal input
  slews. The top of that release drives some tile pins with up to 641 ps, and flat
  timing misses setup at SS by 20.4 ps on three paths from the ``scan_in`` ports into
  the tiles' chains in ``func`` (run ``release_1_1``). A chip flow that uses that
  hand-off must time the scan inputs into the tiles flat or with an added margin.
