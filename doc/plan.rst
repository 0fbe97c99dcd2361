Amberjack-PCN plan
==================

Amberjack-PCN is the probe concentration network of the debug fabric in our prototyping
FPGA. The die carries four of them, one for each fabric quadrant. Each network takes the
8,192 probe nets of its quadrant and places a runtime-selected 512 of them on a
valid-qualified lane bus to the trace buffer, one 512-bit word per cycle of a 1.0 GHz
trace clock. It is built in ASAP7 as eight hardened concentrator tiles (``pcn_tile``) on
the switched rail VDD_PRB and an always-on top (``pcn_top``) on VDD.

The system power controller removes VDD_PRB whenever no capture is armed, because the
tiles draw most of the power at full toggle. The top therefore holds the logic that must
survive a power-down. This is the AHB-Lite slave, the registers, the power control, the
isolation clamps and the eight delay lines that align the tiles.

What is seen at the ports and in the registers is specified in the Amberjack-PCN
interface and is not repeated here.

Tile
----

A tile registers 1,024 probe nets and selects 64 lanes from them in two registered mux
stages. It runs on ``trace_clk`` alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pcn_probe_reg``
     - 1,024 input registers along the outer edge
   * - ``pcn_stage1``
     - 16 groups of 64 nets, each with K 64:1 trees and a register on each of the 16K
       outputs. A group spans 1/16 of the tile width and sits under its probe pins.
   * - ``pcn_stage2``
     - West and east halves. Each half selects 32 lanes from the 8K outputs of its eight
       groups through 8K:1 trees, with a register on each lane that drives the ``lane``
       port.
   * - ``pcn_select_chain``
     - Configuration chain (shift stage) and the active selects loaded from it. The
       stage-two actives load one cycle after the stage-one actives. Both stages are
       clock gated and lose their contents at power-down.
   * - ``pcn_clock_gate``
     - Wrapper for the kit ICG cell

Choice of K
~~~~~~~~~~~

K is the number of stage-one outputs for each group of 64 nets (``pcn_pkg::K``). It sets
the size of the stage-one trees and registers, the width of the stage-two trees and the
length of the select chain. It does not change the lane count or the throughput. It does
limit the selection, because at most K nets of any one group can be on lanes at the same
time.

.. list-table::
   :header-rows: 1

   * - K
     - Stage-one outputs
     - Stage-two select width
     - Chain bits
     - Chain words
   * - 6
     - 96
     - 6
     - 960
     - 30
   * - 7
     - 112
     - 6
     - 1,056
     - 33
   * - 8
     - 128
     - 6
     - 1,152
     - 36
   * - 9
     - 144
     - 7
     - 1,312
     - 41
   * - 10
     - 160
     - 7
     - 1,408
     - 44

The first synthesis was at K = 8. We placed the tile at K = 8 and K = 7 and set K to the
value whose placed count comes nearest 26,000 a tile: K = 7, with 25,492 cells against
27,969 at K = 8 (runs ``tile_k8`` and ``tile_k7_lvt_rvt`` in the record of the choice of
K). That puts the design at about 219,000 cells in all. At K = 7 a stage-two half has 56
inputs, and the select codes 56 to 63 give 0.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``pcn_ahb_slave``
     - fabric
     - AHB-Lite decode, wait states and ERROR responses. Its address and response flops
       take ``fabric_rst_n`` directly as their reset.
   * - ``pcn_regs``
     - fabric
     - Control and status registers, the arm register and the holding registers loaded
       at arm, the BIST running flag, interrupts
   * - ``pcn_pwr_ctrl``
     - fabric
     - Power-state machine, VDD_PRB handshake, isolation enable, tile reset
   * - ``pcn_cfg_engine``
     - trace
     - Takes configuration words and updates through the handshake, shifts each word into
       its target tiles, raises ``cfg_update`` to each updated tile at ``D - d_t`` cycles
       from a common start, captures ``cfg_out`` of the read-back tile
   * - ``pcn_iso_clamp``
     - none
     - Kit AND gates on VDD at each tile output (``lane``, ``cfg_out``, ``scan_out``),
       output 0 while isolation is asserted
   * - ``pcn_delay_line`` (x8)
     - trace
     - Write register, write and read pointers, bypass register, ``pcn_delay_ram``,
       read-data register, lane enable. Its clock gate is open while the tile is
       capture-enabled or BIST runs.
   * - ``pcn_delay_ram``
     - trace
     - Wrapper of ``fakeregfile_64x64``, with both clock ports on ``trace_clk``
   * - ``pcn_mbist``
     - trace
     - March C- on all eight macros in parallel, with a comparator beside each macro
   * - ``pcn_lane_out``
     - trace
     - 512 output registers and the ``trace_valid`` register, both cleared by the
       synchronized isolation enable
   * - ``pcn_sync``, ``pcn_reset_sync``, ``pcn_clock_gate``
     - as used
     - Wrappers for data synchronizers, reset synchronizers and ICG cells

The read-data and output registers of a tile that is not capture-enabled, or is isolated,
are held at 0. No lane, register or scan output then depends on a macro word that was not
written since the capture was armed.

Clocking
--------

The design has two clocks with no phase relation: ``trace_clk`` at 1.0 GHz for the tiles,
delay lines and lanes, and ``fabric_clk`` at 250 MHz for the AHB slave, registers and
power control. Both enter on the west edge. The ``trace_clk`` tree runs east along the
spine and serves the top registers and the eight tile clock pins, which sit at the middle
of each tile's inner edge. The top balances each tile clock pin with the insertion delay
from the tile's Liberty model, so that the lane paths into the write registers see little
skew. The ``fabric_clk`` tree stays in the west end of the spine.

The macro has separate write and read clocks. Both take ``trace_clk``, and the delay line
has no crossing. The crossings of the design are listed below.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Why it is safe
   * - Configuration word with its target mask, update command, BIST start
     - fabric
     - trace
     - Toggle handshake. The data and mask stay in fabric registers until the
       acknowledge returns.
     - The data is static whenever the trace side can sample it. Both ends of the
       handshake are reset by either reset and released each in its own domain, and
       the toggles restart equal.
   * - Handshake acknowledge
     - trace
     - fabric
     - Toggle through ``pcn_sync``, one stage longer than the path of the trace-reset
       flag
     - A trace reset reaches the response logic before any acknowledge that the reset
       itself caused. A write therefore ends with ERROR rather than OKAY on a word that
       was not sent.
   * - Arm, with the capture-enable mask and the eight delays
     - fabric
     - trace
     - Arm level through ``pcn_sync``, and the armed state of the trace side back
       through ``pcn_sync`` to end the write. The mask and delays are copied into
       holding registers by the arm write.
     - The holding registers are static while armed and are sampled only after the
       synchronized arm.
   * - Trace-reset flag
     - ``trace_rst_n``
     - fabric
     - Asserted asynchronously, released through ``pcn_reset_sync``, then two more
       ``fabric_clk`` flops
     - The response logic sees a settled flag. Each trace-side write waits for its
       acknowledge, or ends with ERROR when the settled flag rises.
   * - Copy of the fabric reset
     - ``fabric_rst_n``
     - trace
     - ``pcn_reset_sync``
     - Asynchronous assertion, synchronous release
   * - Tile reset
     - fabric
     - trace
     - ``pcn_sync``, combined with the trace reset and registered again in the tile. The
       trace-side view returns through ``pcn_sync``.
     - The power-state machine does not move on until it has seen the trace side follow.
   * - Isolation enable to the clamps
     - fabric
     - none
     - Kit AND gates
     - It changes while the tile lane registers are held at 0 by the tile reset, and
       also while the tiles run: on an ack error, on the same ``fabric_clk`` edge as the
       tile reset, and at ``fabric_rst_n``, without a clock edge (next row).
   * - Isolation enable to the lanes
     - fabric
     - trace
     - ``pcn_sync``, clearing ``trace_valid`` and the output registers
     - A word clamped at the write registers, possibly metastable, needs more
       ``trace_clk`` edges to reach the output registers than the synchronizer needs to
       clear them.
   * - Isolation enable to the read-back register
     - fabric
     - trace
     - none: the configuration engine samples the clamped ``cfg_out`` of the read-back
       tile
     - The word is not cleared. An ack error lets a word that is shifting complete, and
       ``CFG_READBACK`` then holds 0 in every bit taken after the clamp closed. No user
       relies on that word, since the chains are lost with the rail and are reloaded
       after the error. The bit taken as the clamp changed settles in the read-back
       register long before the acknowledge has passed its three stages and the word is
       copied, and after ``fabric_rst_n`` the next word replaces all 32 bits before any
       copy. Argued, not tested at the ports.
   * - BIST done, fail and fail mask
     - trace
     - fabric
     - Result held in trace registers, done through ``pcn_sync``, fail and mask taken
       when done is seen
     - The result is static before done is sent. An accepted start clears done and fail
       and sets the fabric running flag in one cycle. An old result cannot be reported
       as new.
   * - Status bits (``cfg_busy``, ``bist_running`` as seen by the trace side,
       ``valid``)
     - trace
     - fabric
     - ``pcn_sync`` on each bit
     - Independent single bits, read as status only
   * - Read-back word
     - trace
     - fabric
     - Held data
     - A read of ``CFG_READBACK`` waits until all accepted words have completed. The
       word is static when it is read.
   * - ``prb_pwr_ack``
     - outside
     - fabric
     - ``pcn_sync``
     - A level. A low ack restarts the settle count, and with ``PWR.on`` = 0 it ends
       SETTLE.

Trees as built
~~~~~~~~~~~~~~

Every tree of both levels is built from ``BUFx12_ASAP7_75t_L``. The tree builder gives
the registers of a clock one tree and its clock gates and hard macros another, and then
balances the two with delay buffers. At the top the tile clock pins and the eight
delay-line clock gates share the second tree. Each of its four leaves drives two tile
clock pins directly and two delay-line gates through three delay buffers (four for the
gates of tiles 6 and 7), and four more delay buffers stand before the root of the
register tree.

The SRAM clock pins are taken off the tree before it is built, since the builder put them
on the macro tree with the tile pins, which clocked the SRAMs 150 ps before their
registers. Afterwards each pin gets a BUFx12 of its own beside it, driven from the
nearest leaf of the tree below its delay line's clock gate. The trees of run
``release_1_3_b`` are these. Neither ECO stage adds or moves a clock cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock and tree
     - Sinks
     - BUFx12
     - Levels
   * - tile
     - ``trace_clk`` registers
     - 1,203 flops
     - 124, behind 1 delay buffer
     - 3 to 4
   * - tile
     - ``trace_clk`` clock gates
     - 57 gates (33 chain words, 16 stage-one and 8 stage-two actives), 2,113 flops
       below them
     - 17, and 5 below each gate (285), 1 delay buffer
     - 2 to 3, then 2
   * - top
     - ``trace_clk`` registers
     - 1,569 flops
     - 173, behind 4 delay buffers
     - 6 to 7
   * - top
     - ``trace_clk`` tile pins and delay-line gates
     - 8 tile clock pins, 8 gates, 1,024 flops and the 16 SRAM clock pins below the
       gates
     - 7, then 17 below each gate and 25 below that of tile 1 (144), 16 at the SRAM
       pins, 13 delay buffers
     - 3, then 2 (3 below the gate of tile 1)
   * - top
     - ``fabric_clk``
     - 359 flops
     - 39
     - 2 to 3

In all the tile has 428 BUFx12 on ``trace_clk`` and 269 dummy loads. The top has 357 on
``trace_clk`` with 227 dummy loads, and 39 on ``fabric_clk`` with 33. The long wire from
the ``trace_clk`` port was repaired with two more buffers ahead of both trees.

The latencies below are the mean of early and late arrival at each clock pin, in ps, as
the level checks of run ``release_1_2`` read them. Shift mode gives the same figures.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS
     - TT
     - FF
   * - Tile, ``trace_clk``, 3,316 registers
     - 201.1 to 221.7, mean 212.1, skew 20.7
     - 147.0 to 165.7, mean 155.0, skew 18.7
     - 115.4 to 135.9, mean 123.1, skew 20.5
   * - Top, ``trace_clk``, 2,593 registers
     - 386.6 to 425.0, mean 400.2, skew 38.4
     - 290.5 to 325.0, mean 301.6, skew 34.5
     - 235.2 to 268.6, mean 246.1, skew 33.4
   * - Top, 8 tile clock pins
     - 210.2 to 219.4
     - 163.1 to 171.3
     - 136.5 to 144.1
   * - Top, 16 SRAM clock pins
     - 434.7 to 472.0
     - 324.1 to 356.9
     - 261.7 to 292.4
   * - Top, ``fabric_clk``, 359 registers
     - 121.8 to 129.1, mean 125.9, skew 7.2
     - 89.0 to 95.6, mean 92.4, skew 6.6
     - 70.3 to 76.7, mean 73.5, skew 6.4

In run ``release_1_3_b``, whose trees are listed above, the level checks
read at SS: the tile's 3,316 registers at 203.1 to 223.7 ps (mean 212.2, skew 20.6), the
top's 2,593 ``trace_clk`` registers at 391.1 to 448.8 ps (mean 419.1, skew 57.8), the tile
clock pins at 215.6 to 223.7 ps, the SRAM clock pins at 436.5 to 468.7 ps and the 359
``fabric_clk`` registers at 132.8 to 138.0 ps (skew 5.2). The top's spread is 19.4 ps
wider than in ``release_1_2``; where it comes from was not traced, and the margins below
were not derived again for that run. Sign-off's port skew there is 23.7 ps at SS
against 50 ps, and the setup and hold slacks of both levels and of flat timing contain
the spread.

The margins that follow from the trees are derived below at SS, from the two tables
above and the tile's slow Liberty view. The last two rows are sign-off's. Every figure is
of run ``release_1_2``.

.. list-table::
   :header-rows: 1

   * - Margin
     - Built
     - Derivation
   * - Tile clock pins against the view
     - 180.8 to 190.0 ps before the top's mean
     - The view puts 171.4 to 200.0 ps (rising edge) between the tile's clock pin and
       its flops, so in the view the tile's flops fall at 382 to 419 ps, within 5 ps of
       the top's register range.
   * - Tile flops in the flat design
     - about 411 to 441 ps, 11 to 41 ps after the top's mean
     - Pin latency plus the tile's own tree. The view carries neither the derates nor
       the slew at the clock pin, and the tile's tree is 20 to 30 ps slower than the
       view says. The probe ports are timed from the top's mean, and flat timing sees the
       difference at the probe inputs (Port budgets).
   * - SRAM clock pins
     - 34 to 72 ps after the top's mean
     - A late SRAM clock makes hold harder on the SRAM inputs. Hold repair gives their
       clock pins 28 ps of hold uncertainty, the clock's 8 ps and 20 ps for the
       difference between estimated and routed wires into the inputs, and then sets the
       8 ps back.
   * - Clock cost of a register pair
     - tile 20.7 + 22.2 ps, top 38.4 + 42.5 ps
     - Spread of the tree plus the 5% early and late derates on the clock paths the two
       registers do not share, at most 10% of the largest latency. The budget set 30 ps
       for this. Sign-off's setup slack contains both, and is the margin left (Estimates).
   * - Port register skew
     - tile 12.8 ps, top 13.6 ps on ``trace_clk`` and 4.0 ps on ``fabric_clk``
     - Worst corner of each, against sign-off's 50 ps (200 ps on ``fabric_clk``). The
       sign-off settings give no limit on the skew of the whole tree.
   * - Clock pin slew at TT
     - tile 18.8 ps, top 53.2 ps
     - Against sign-off's 60 ps

Hold margins
~~~~~~~~~~~~

Hold is signed off with 8 ps of uncertainty on both clocks, and the flow repairs hold to
10 ps beyond that after the tree and again at global route. The ECO stage of each level
then repairs hold on the routed database against its own extraction and routes every
net again, which takes some of that repair back. Its margin is the 10 ps that the level
must keep at sign-off and in flat timing, plus the largest loss measured on that level:

.. list-table::
   :header-rows: 1

   * - Level
     - Loss measured (repaired, then read on the new routes)
     - Flat timing against the level alone
     - ECO margin
   * - Tile
     - 3.9 ps in ``release_1_2`` (20.0 ps repaired, +16.1 ps at sign-off); 0.9 ps in
       trial ``eco_margin_12`` on the same routed tile (12.0 ps, +11.1 ps); 3.2 ps in
       trial ``hold_trial_1`` and in ``release_1_3_b`` (14.0 ps, +10.8 ps)
     - 0 ps: flat timing of ``release_1_2`` read the tile's own paths at +16.1 ps in
       every copy (shift, FF), the tile's sign-off figure
     - 14 ps (10 + 3.9, rounded up)
   * - Top
     - 5.7 ps in ``release_1_2`` (16 ps, +10.3 ps), 2.9 ps in ``release_1_3_b``
       (16 ps, +13.1 ps), 1.7 ps in ``release_1_1``
     - flat hold +10.6 ps against +10.3 ps alone in ``release_1_2``
     - 16 ps (10 + 5.7, rounded up)

Up to release 1.2 the tile's ECO repaired to 20 ps. A scan step from one flop's QN to the
next flop's SI on the same clock branch has about 16 ps of hold without any cell
(clock-to-output less the hold time and the uncertainty), so at 20 ps nearly every scan
step and configuration shift took a delay cell (runs/hold_cells.rst).

Resets
------

Each reset enters its domain through ``pcn_reset_sync``, which asserts asynchronously and
releases on the destination clock. The trace domain also receives a synchronized copy of
``fabric_rst_n``, and the fabric domain receives the trace-reset flag. What a reset of
one domain alone does, and the minimum length of each reset, are given in the
Amberjack-PCN interface, section Clocks and resets.

All other flops in both levels have a synchronous reset from the reset synchronizer of
their domain, or no reset. Each then maps to a scan flop, since ASAP7 has no scan flop
with an asynchronous reset. The exceptions are these:

- The flops of each reset synchronizer, the trace-reset flag included.
- The isolation enable and ``prb_pwr_req``, which are reset asynchronously by
  ``fabric_rst_n`` so that isolation is asserted and the request falls at once.
- The address and response flops of ``pcn_ahb_slave``, which take ``fabric_rst_n``
  directly as a synchronous reset. They remain scan flops. Because the port is released
  on a ``fabric_clk`` edge, these flops leave reset on that edge and capture a transfer
  in the first cycle after it. The transfer is held in wait states until the internal
  fabric reset has ended.

The tile reset is the trace reset combined with the tile reset of the power-state
machine. The tile registers it once at its boundary.

In ``scan_mode`` each reset synchronizer's output is replaced by its reset port, so that
the resets are controlled from the ports during test.

Latency
-------

The pipeline from probe pin to ``trace_lane`` is tabulated in the Amberjack-PCN
interface, section Latency and delay lines. Its fixed part is 7 cycles plus the
programmed delay, against the specification's limit of 10 cycles. The three spare cycles
can only be spent on a stage added to all tiles alike (for example a split of the
stage-one trees). A stage added to the far tiles alone would give them a different fixed
latency from the others. The longest wire stage (under Timing budget) fits in one cycle
and needs no spare cycle.

Floorplan
---------

The die has three horizontal bands that follow the bump map: the north tile row, the
spine and the south tile row. Tiles 0 to 3 form the north row from west to east and tiles
4 to 7 the south row. North tiles are placed R0 and south tiles MX. The probe pins then
face the outer edge and the lane pins face the spine.

Sizes
~~~~~

We derive the outline from the tile area, the bump pitch and the macro height. The
figures are estimates until the trial placement runs replace them (see Estimates).

- Tile cells. At K = 8 a tile has about 3,520 flops (1,024 probe, 128 stage-one, 64 lane
  and 2,304 select), all scan flops (SDFHx1, 0.365 um²). We take 0.14 um² for the
  average of the other 22,480 cells, mostly AO/OA gates of the trees and buffers. That
  gives 3,520 x 0.365 + 22,480 x 0.14 = 1,280 + 3,150 = 4,430 um² of cells.
- Tile area. At the specification's starting utilization of 52%, 4,430 / 0.52 is about
  8,500 um².
- Tile height. Bumps are on a 50 um grid. A tile row under two whole bump rows gets a
  full set of VDD_PRB and VSS bumps, and the tile is made 100 um tall.
- Tile width. 8,500 / 100 = 85 um.
- Channels. Tiles are 10 um apart, below the specification's limit of 12 um. The
  channels hold the repeaters of lane runs that cross a tile, and their VDD rows.
- Spine. Two 28 um macros, one for a north and one for a south tile, stack to 56 um,
  which is more than one bump pitch. The spine is therefore 100 um tall, which also puts
  two bump rows of VDD and VSS over it (see Power).
- End columns. 20 um at the west and east ends hold the edge buffers, the escape routing
  from the spine to ports spread along the edge, and the VDD straps that reach them.
- Width. 20 + 4 x 85 + 3 x 10 + 20 = 410 um.
- Height. 6 + 100 + 100 + 100 + 6 = 312 um, where the two 6 um bands are the probe
  buffer strips.

The outline is fixed at RTL freeze from the tile trial placement at 52% and the needs of
the top. The RTL was frozen with the RTL of commit ``9ca280b``, and the outlines below
were fixed with it. The one later change to rtl/ is the exit from SETTLE on ``PWR.on`` = 0
(design review DR-28), in the top's power-state machine, which keeps both outlines.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Core (um)
   * - ``pcn_tile``
     - 76.086 x 89.100
     - 73.926 x 86.940
   * - ``pcn_top``
     - 374.544 x 290.790
     - 374.544 x 289.710

Sizes as built
~~~~~~~~~~~~~~

The top's outline follows from the tile's LEF. Widths are rounded to 0.432 um, where the
sites (0.054 um) and the M5 tracks (0.048 um) line up, and heights to whole rows of
0.27 um. The table sets the built figures of run ``release_1_3_b`` against the plan.
Positions are the lower left corner in um, with tile index ``t`` counted 0 to 3 in each
row.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built
     - Margin and derivation
   * - Tile outline
     - 85 x 100 um
     - 76.086 x 89.100 um
     - Core 73.926 x 86.940 um, 322 rows, inset 1.08 um on every side
   * - Tile utilization
     - 52%
     - 54.03%
     - 3,472.3 um² of standard cells in 6,427.1 um² of core, taps, fill and decap not
       counted. The core was sized for 52.0% of the synthesized netlist, and repair and
       hold buffers added the rest, 0.9% of the area in the ECO stage's hold repair.
   * - Tile pitch
     - 95 um
     - 85.968 um
     - Tile ``t`` at x = 20.304 + 85.968 t
   * - Channels
     - 10 um, at most 12 um
     - 9.882 um
     - 2.118 um under the limit
   * - End columns
     - 20 um
     - 20.304 um west, 20.250 um east
     - Each rounded up to the 0.432 um step
   * - Die width
     - 410 um
     - 374.544 um
     - 20.304 + 3 x 85.968 + 76.086 + 20.250
   * - Probe buffer strips
     - 6 um
     - 6.210 um
     - 23 rows
   * - Tile rows
     - 100 um
     - 89.100 um
     - 330 rows, the tile height
   * - Spine
     - 100 um
     - 100.170 um
     - 371 rows, from y = 95.310 to 195.480
   * - Die height
     - 312 um
     - 290.790 um
     - 2 x 6.210 + 2 x 89.100 + 100.170. The top's core stops 2 rows (0.54 um) short of
       the north and south edges.
   * - Die area
     - 127,920 um² (410 x 312)
     - 108,913.6 um²
     - Sign-off's goal is at most 108,920 um²
   * - North tiles
     - R0, lane pins on the spine
     - (20.304 + 85.968 t, 195.480), R0
     - Flush with the spine's upper edge
   * - South tiles
     - MX, lane pins on the spine
     - (20.304 + 85.968 t, 6.210), MX
     - Flush with the spine's lower edge
   * - SRAM macros in x
     - R0 under the lane pins, pin edge west
     - x = 68.688 + 85.968 t, R0
     - The pin edge lies 10.79 um east of the lane pins' centre (37.596 um into the
       tile). The east macros end 39.6 um from the east edge. Halo 1.08 um.
   * - North SRAMs in y
     - At the top of the spine
     - 163.152 to 191.152
     - 4.328 um (16 register rows) below the north tiles
   * - South SRAMs in y
     - At the bottom of the spine
     - 99.648 to 127.648
     - 4.338 um above the south tiles, and 35.5 um of spine between the two macros

Spine
~~~~~

The clamps, write register, bypass register, macro and read-data register of each tile
sit in the spine directly under its lane pins, for the north tiles in the upper half and
for the south tiles in the lower half. The lane, configuration and clock pins occupy the
middle of the inner edge of each tile. The control units (``pcn_ahb_slave``,
``pcn_regs``, ``pcn_pwr_ctrl``) and the clock entry sit at the west end.
The 513 output pins are spread along the east edge. The output registers of
``pcn_lane_out`` are left to the timing-driven placer, which puts each tile's 64
registers near its delay line, between x = 87 and 371 um in run ``release_1_2``. A
fence that held them within 6 um of the east edge (run ``top_lane_fence``) gave a more
even clock-to-output across the bus, but cost 34 ps of setup at placement, and the lane
ports meet their budget with 185.3 ps to spare without it (``release_1_2``). Port skew
is within its limit either way.

The spine holds about 6,900 cells and the eight macros, some 3,000 um² in 41,000 um².
This low density leaves room for the lane repeaters and for hold buffers.

Macros
~~~~~~

The macro is 8.36 x 28 um, with all signal pins on M4 along its left edge and its supply
pins as M4 rails across its width. Each macro is placed R0 under the lane pins of its
tile, just east of their centre, so that its pin edge faces west towards the lane pins,
where the write, read and hold-buffer cells of its delay line are placed. North macros
sit at the top of the spine and south macros at the bottom, each with a row band for its
registers between it and its tile. A halo of 1.08 um around each macro (20 placement
sites across, four rows high) keeps standard cells off its edges.

The bump map puts the VDD bumps of the upper spine row in the west bump column of each
tile and those of the lower row in the east column (Amberjack-PCN integration notes,
section Bump assignment). The south macros therefore lie beside a VDD bump, and the north
macros of tiles 0 and 1 lie under VSS pads, 23 and 30 um from the nearest VDD pad. We keep
them R0 all the same, since an MY macro would turn its pins away from the lane pins, and
the dense M5 straps over it would then cross its pin column. On the mesh the north macros
drop 1.44 to 1.56% on VDD at 1.25 times peak, against 0.75 to 0.95% for those beside a
VDD bump, which is inside the top's share of 2.5% (see IR budget).

Probe buffer strips
~~~~~~~~~~~~~~~~~~~

A strip along the north edge and one along the south edge hold one buffer for each probe
port, between the die edge and the tiles. The buffers drive only tile inputs and lie
under the VDD_PRB bumps. They are therefore placed in the switched domain on VDD_PRB and
need no clamps. Each is an ``HB4xp67_ASAP7_75t_L``, whose delay is the hold margin at the
tile's probe pins (see Timing budgets). One tile width needs 1,024 x 0.378 um / 85 um =
4.6 rows of them. A 6 um strip has 22 rows. It is then about 21% filled, and each buffer
can sit in line with its pin.

Pin density
~~~~~~~~~~~

A tile has 1,024 probe pins on its 85 um outer edge, about 12 pins per um. They go on the
vertical layers M3 and M5, since the edge is horizontal. Even indices use one M5 track in
three and odd indices one M3 track in four, both at a 0.144 um pitch. Each layer then
spans 512 x 0.144 = 73.7 um, which leaves about 5.6 um clear at each corner. The pins are
in index order from west to east in the R0 view. The probe ports of the top use the same
layers and lie in line with the tile pins they feed.

The 64 lane pins and the configuration, clock, reset and scan pins are on M5, spread
along the inner edge at a relaxed pitch with ``trace_clk`` at its middle.

Lane routing
~~~~~~~~~~~~

The lanes of the far tiles run east in the spine on M4 and M6. The 512 lanes need less
than a third of the 1,560 M6 tracks in the spine. Because no top cell can sit over a
tile, a lane gets a repeater at least every 95 um, which is the tile pitch of 85 um plus
a 10 um channel. The lanes of tiles 0 and 4 need three repeaters each (four segments),
and the whole design about 800.

Each tile leaves a third of its M6 tracks free for the top. Midway between each pair of
its M6 supply straps, and beyond the outer pair at each edge, 30 adjacent tracks
(1.92 um) form a band that the tile leaves empty and its abstract shows open. The bands
repeat at the 5.76 um strap pitch and run across the whole tile width. The tile of run
``release_1_2`` has 16 of them, 14 between its 15 strap pairs and one beyond each outer
pair, all 1.92 um wide. The count was 15 before the strap pairs were centred on the
core, which moved the bands 3.136 um towards the lane pins and made room for a sixteenth
at the probe edge. The VDD_PRB and VSS straps of the tile run between the bands. The
top's router may use a band for a run no longer than one tile between spine or channel
repeaters. The channel repeaters are fed by VDD rows that come up from the spine.

Timing budget
-------------

Setup and hold are signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF,
with 8 ps of hold uncertainty. A ``trace_clk`` stage is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - 30
   * - OCV on the non-common clock paths (estimate)
     - 30
   * - Scan flop clock-to-output and setup (estimate)
     - 140
   * - Left for logic and wire
     - 800
   * - Logic and wire budgeted per stage
     - 750

The 50 ps between the last two rows is kept for the 5% derate of the data path itself,
since 750 x 1.05 is about 790 ps. The fabric clock has 3% of its 4 ns period (120 ps) as
setup uncertainty and is not critical.

The longest wire stage runs from the read-data register of tile 0 to its output register
at the east end of the spine. The delay line of tile 0 lies near x = 40 um and the output
registers near x = 390 um. The run is about 350 um along the spine plus up to 30 um
across it, about 380 um in all. With a repeater every 95 um that is four segments of
about 80 ps, 320 ps in all (estimate), which leaves 430 ps of the stage for the lane
enable.

SLVT cells are limited to 25% of the cells at each level, as the specification requires.
The flow starts on RVT, and repair may use LVT and SLVT within that limit.

Port budgets
~~~~~~~~~~~~

The top port budgets are the specification's. The tile budgets follow from them and from
what the top spends between its ports and the tile pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Budget
     - Derivation
   * - ``probe``
     - top
     - 450 ps input delay
     - specification
   * - ``trace_lane``, ``trace_valid``
     - top
     - 400 ps output delay
     - specification
   * - AHB inputs and outputs
     - top
     - 2.0 ns input and output delay
     - specification, at 250 MHz
   * - ``probe``
     - tile
     - 550 ps input delay
     - 450 ps outside the die plus about 100 ps for the port buffer and the 6 um from
       the die edge to the tile pin. Inside the tile 1,000 - 550 - 30 - 30 - 70 = 320 ps
       remain for the route to the input register.
   * - ``lane``, ``cfg_out``
     - tile
     - 450 ps output delay
     - The top needs about 250 ps for the clamp, the wire to the write register below the
       pins, setup, uncertainty and OCV, and keeps the rest as margin. The tile has
       1,000 - 30 - 450 = 520 ps for clock-to-output and the route to its pin.
   * - ``cfg_shift``, ``cfg_in``, ``cfg_update``, ``trace_rst_n``
     - tile
     - 500 ps input delay
     - The engine's register (70 ps) and up to 380 um of repeated wire (320 ps) make
       390 ps, and the engine can sit anywhere in the spine. The tile keeps
       1,000 - 500 - 30 - 30 - 70 = 370 ps to fan these out to its clock gates and
       chain.

The tile budgets assume the clock balancing described under Clocking. Flat timing across
both levels checks them. It requires at least 10 ps of setup at SS and 10 ps of hold at
FF at every endpoint, for both levels, in both modes and at all three corners.

Every minimum input delay is 0 at the top. The tile closes hold on its probe pins for
8 ps, the least delay of a ``BUFx2_ASAP7_75t_L`` at FF. The top's Liberty view of the tile
carries neither the derates of the tile's own clock and data paths nor the slew at its
clock pin, so flat timing reads the probe hold worse than the view does. The strip buffer
is therefore an ``HB4xp67_ASAP7_75t_L``, which takes about 27 ps at FF, and 19 ps are kept
as margin. In run ``release_1_2`` flat timing reads +17.7 ps of hold at FF at the probe
pins (``probe[11]`` of tile 0), and +10.6 ps at the worst endpoint of the whole design,
the read address of the SRAM of delay line 6
(``u_delay_line_6.u_delay_ram.u_regfile/raddr_in[4]``). In run ``release_1_3_b`` the worst
endpoint of the whole design is a scan step inside each tile copy, at +10.8 ps, and the
worst path into a tile has +19.9 ps.
The buffer's extra 30 to 50 ps at SS come out of the probe paths' setup slack.

Slew and load limits
~~~~~~~~~~~~~~~~~~~~

The flow SDC of each level limits the slew of every net and the load on every input port.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Derivation
   * - Slew, every net (``set_max_transition`` on the design)
     - 320 ps
     - The ASAP7 libraries' ``default_max_transition``, and the last point of every slew
       axis in the kit's NLDM tables (5 to 320 ps) and of the tile views' input-slew
       axis. Beyond it a timer extrapolates.
   * - Load, every input port (``set_max_capacitance``)
     - 92.16 fF
     - The ``max_capacitance`` of ``BUFx2_ASAP7_75t_L``, the driving cell of the SDC on
       inputs, and the last load point of the tile views' output tables

The kit's limits sit only on the kit's pins, and the tile views of release 1.1 had none,
so a net of the top that ended at a tile pin was limited by nothing. The routed top of run
``release_1_1`` drove three kinds of tile pin past 320 ps at SS.

.. list-table::
   :header-rows: 1

   * - Tile pins
     - Worst at SS
     - Worst pin
   * - ``scan_in``
     - 641.0 ps
     - ``u_tile_6/scan_in[2]``
   * - ``cfg_update``
     - 503.3 ps
     - ``u_tile_7/cfg_update``
   * - ``scan_mode``
     - 480.0 ps
     - ``u_tile_3/scan_mode``
   * - ``cfg_in``, ``cfg_shift``, ``scan_en``, ``probe``, ``trace_rst_n``,
       ``trace_clk``
     - 67.7 to 238.6 ps
     -
   * - ``lane``, ``cfg_out``, ``scan_out`` (load)
     - 18.9 fF or less
     -

The tile view of that run was written with ideal input slews, and it timed the scan
input paths behind these pins about 157 ps faster than flat timing did. Flat timing
missed setup by 20.4 ps at SS in func, on ``scan_in[29]`` into ``u_tile_7``. With the
limits in both SDCs and on every pin of the tile views (Amberjack-PCN integration notes,
section Hand-off views), the top's repair buffers the long nets that end at tile pins,
and sign-off's electrical check judges them.

Our own check ``make tile-pins`` tables the worst slew at the tiles' input pins and the
worst load on their outputs, at SS on the top's sign-off run, and fails any pin over its
limit. It fails on run ``release_1_1`` with the three pin kinds above. On run
``release_1_2`` every pin is within its limit, the worst input being ``u_tile_6/cfg_shift``
at 205.2 ps and the worst ``scan_in`` at 180.9 ps, and flat timing reads +98.1 ps of setup
at SS and +10.6 ps of hold at FF. On run ``release_1_3_b`` the worst input is
``u_tile_6/scan_in[0]`` at 196.9 ps, and flat timing reads +94.6 ps and +10.8 ps.

Power
-----

The power intent is written in UPF. ``PD_TOP`` (VDD, VSS) is the default domain.
``PD_PRB`` (VDD_PRB, VSS) holds ``u_tile_0`` to ``u_tile_7`` and the probe buffer strips.
The isolation of ``PD_PRB`` outputs is the clamp logic ``pcn_iso_clamp``, built from kit
AND gates in ``PD_TOP`` and enabled by ``pcn_pwr_ctrl``, which clamps every output to 0.
The UPF declares the outputs with ``-no_isolation``, so that no tool inserts further
isolation cells. The RTL UPF names only the tiles in ``PD_PRB``, and the hand-off UPF adds
the strip buffers by name from the routed netlist.
Both rails have one voltage, and no level shifters are needed. Nothing is retained across
a power-down.

Grids
~~~~~

- Tile: M1 and M2 rails, M5 straps, and M6 straps between the reserved bands. The power
  pins are on M6, outside the bands.
- Top: M1 and M2 rails, M5 and M6 straps in the spine and the end columns, and an M7,
  M8 and M9 mesh over the whole die. The probe buffer strips have no M5 or M6, so that
  nothing lands in the tiles' M6 bands, and their rails go straight up to M7.

The top mesh is built from the bump map. M9 is an even array of 1.6 um straps, 19 slots
to each 50 um bump column, which alternate between the band's supply and VSS. Nine slots
lie under every 24 um pad, and four or five of them carry the pad's own net, so every
bump feeds straps of its net over the width of its pad. The slots run on through the
band edges, and short M9 patches join each net's straps where pdngen stops them at a
region edge. In the spine one supply slot midway between two pads carries VDD_PRB from
one tile row to the other, so VDD_PRB and VSS are each one net across the die and not
only through the bumps.

- M8 straps of 1.6 um every 2.6 um cross each band, so a bump reaches the M8 mesh
  through many vias and not through one or two.
- M7 supply and ground straps (0.544 um) go in adjacent pairs every 5.37 um over the
  tile rows and the strips, sixteen to a tile pitch, so that every tile sees the same
  pattern and one pair crosses each tile's centre. The strip rails carry the probe
  buffers' current to them on M1 and M2 alone, which sets the pair pitch. The spine
  keeps every other pair, one over the middle of each macro, to leave M7 tracks for the
  lanes.
- Dense M5 straps (0.12 um every 0.48 um) cross each macro's M4 supply rails and keep
  1.5 um clear of its signal pins on the pin edge. They carry the macro's current to the
  spine's M6 straps and the M7 pair above it.
- Vias between M6 and M7 and in the strips' M2 to M7 stacks use a cut pitch of 0.078 um,
  and those between M8 and M9 one of 0.114 um, since pdngen's default arrays break the
  kit's via spacing rules there.

The mesh takes 12.3% of the M7 tracks in the spine, 25% over the strips and 20% in the
end columns and channels (run ``top_grid_mesh``). The lanes of the far tiles are planned
on M4 and M6, and the router may also use the free M7 tracks.

The signal layers are M1 to M6 in the tile and M1 to M7 at the top. M8 and M9 carry power
only.

The straps as built in run ``release_1_2`` are listed below. Except on M1, M2 and M9,
an entry is a supply strap and a VSS strap side by side, with the gap between them, and
the pair repeats at the pitch given. The VDD area of the top is the spine, the end
columns and the channels.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top, VDD area
     - Top, tile rows and strips
   * - M1, M2
     - 0.018 um rails on the rows
     - 0.018 um rails on the rows
     - 0.018 um rails on the rows
   * - M5
     - 0.12 um, 0.072 um apart, every 2.7 um
     - 0.12 um, 0.072 um apart, every 5.4 um, and over each SRAM 0.12 um, 0.12 um
       apart, every 0.48 um
     - none
   * - M6
     - 0.288 um, 0.096 um apart, every 5.76 um, 15 pairs centred on the core (the
       supply pins)
     - 0.288 um, 0.096 um apart, every 5.76 um
     - none, the tiles' own pins
   * - M7
     - none
     - 0.544 um, 0.096 um apart, every 10.75 um
     - 0.544 um, 0.096 um apart, every 5.37 um
   * - M8
     - none
     - 1.6 um, 1.0 um apart, every 5.2 um
     - 1.6 um, 1.0 um apart, every 5.2 um
   * - M9
     - none
     - 1.6 um slots every 2.63 um, 19 to a bump column
     - 1.6 um slots every 2.63 um, 19 to a bump column

IR budget
~~~~~~~~~

The specification's limit is 3% static drop on each of VDD and VDD_PRB at 1.25 times peak
load. Drop scales with load, and this is 3 / 1.25 = 2.4% at peak. The drops of the two
levels add, and the limit is divided between them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - At peak load
     - At 1.25 times peak
   * - VDD_PRB
     - top, bumps to tile pins
     - 2.0%
     - 2.5%
   * - VDD_PRB
     - tile
     - 0.4%
     - 0.5%
   * - VDD
     - top
     - 2.0%
     - 2.5%

VDD has no lower level, and we hold it to the top's share all the same. VSS carries the
same currents and is held to the same limits.

The tile first met its share at the workload's average load and read 0.52% at its peak
of 16.2 mW, worst in the top rows, where the last M6 pair had room only for its VSS
strap. Its M6 strap pairs are now centred on the core, which read 0.18% on VDD at the
workload in the tile's grid trials (about 0.3% at peak).

Peak load is all probe nets toggling each cycle with all 512 lanes selected and all tiles
capture-enabled. The workload run of the testbench gives the activity.

.. list-table::
   :header-rows: 1

   * - Rail
     - Load at 1.25 times peak (estimate)
     - Bumps
     - Each bump
   * - VDD_PRB
     - 8 tiles at about 16 mW, 128 mW (the probe buffer strips add about 2 mW)
     - 16
     - 8 mW, about 11 mA at 0.7 V
   * - VDD
     - 32 mW for the macros at 4 mW each, plus about 18 mW of logic, clock tree and
       repeaters, 50 mW
     - 8
     - 6.3 mW, about 9 mA at 0.7 V

The macro abstract carries no power, and each macro is counted at the specification's
4 mW. The drop is first analysed at the floorplan with the bumps as sources, before
routing.

On the routed top of the release run ``release_1_2`` the analysis takes each tile at 1.25
times its sign-off peak (20.59 mW), each SRAM at 5 mW and the top's own cells at their
power under the workload. Each bump feeds the M9 straps of
its net under its pad, at the points counted below. The tile's own drop from its M6 pins
is added to the top's on each rail (run record Static IR drop of both levels).

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Feed points
     - Load (mW)
     - Drop at 1.25 times peak
     - Left of 2.5%
     - Worst place (um)
   * - VDD
     - 8
     - 160
     - 65.08
     - 10.50 mV, 1.50%
     - 1.00%
     - Clock buffer below the south SRAM of tile 7, on the gated clock of delay line 7
       (332.9, 98.5)
   * - VDD_PRB
     - 16
     - 328
     - 172.41
     - 5.23 mV, 0.75%
     - 1.75%
     - Supply pin of ``u_tile_5`` (144.3, 50.6)
   * - VSS
     - 24
     - 520
     - 237.49
     - 7.87 mV, 1.12%
     - 1.38%
     - Clock gate buffer of delay line 6, beside the south SRAM of tile 6 (250.6, 105.3)

Test
----

Scan
~~~~

The design is fully scanned, and scan shift runs at 100 MHz on both clock ports. All
flops are on chains except these:

- the first stage of each data synchronizer
- the flops of each reset synchronizer, the trace-reset flag included
- the isolation enable and ``prb_pwr_req``, which have asynchronous resets

The scan check lists each of these with its reason. Chains do not mix clocks.

Each tile has four chains of 829 flops at K = 7 (run ``tile_k7_lvt_rvt``), declared as ``scan_in``
and ``scan_out`` in the RTL so that the LEF and the RTL agree. Each chain takes a strip of
the tile, a quarter of its flops from west to east. It runs up the strip through the flops
of the register tree and then down it one clock gate's flops after another, so that it
changes clock branch about once for each gate in the strip, 17 to 22 times a chain. A
step between branches shares less of the clock path, so more of the derates' spread
counts against its hold; ordered by place alone, as up to release 1.2, the tile's chains
took 892 delay cells on steps between branches (runs/hold_cells.rst). The crossings need no
lock-up latch: the two branches are less than 15 ps apart, and a delay cell serves. The top has 32 chains on
``trace_clk``. Top chain ``4*t + c`` carries chain ``c`` of tile ``t`` through its clamp,
together with a share of the ``trace_clk`` flops of the top.

The ``fabric_clk`` flops of the top (AHB slave, registers, power control and the fabric
ends of the handshakes) cannot join those 32 chains without mixing clocks, so they form
chain 32 of their own, with its own ``scan_in[32]`` and ``scan_out[32]``.

``scan_mode`` holds ``prb_pwr_req`` high through a gate after its flop, makes the
isolation enable follow the inverse of the raw ``prb_pwr_ack``, and takes the resets from
the reset ports. The preconditions for entering it are in the Amberjack-PCN integration
notes, section Scan mode.

Clock gating
~~~~~~~~~~~~

Clock gates (``pcn_clock_gate``) cover the select chain and the active selects of each
tile, the delay line of any tile that is neither capture-enabled nor under BIST, and the
BIST logic. Each takes ``scan_en`` as its test enable.

Memory BIST
~~~~~~~~~~~

``pcn_mbist`` runs March C- on all eight macros in parallel at ``trace_clk``. It is
started from the AHB registers, and its result appears in the registers and on
``stat_bist_done`` and ``stat_bist_fail``. The algorithm and the rules for starting it are
in the Amberjack-PCN interface, section Memory BIST. BIST runs in any power state, since
the macros are on VDD.

Estimates
---------

Each figure below was an estimate of the plan. The table gives what the named run
measured where it exists. Figures that rest on the macro model stay estimates, because
the macro has a single typical Liberty model (0.7 V, 25 C) and an abstract with no power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Placed cells a tile
     - 26,000
     - 25,492 at K = 7, 27,661 routed
     - ``tile_k7_lvt_rvt``, ``release_1_3_b``
   * - Tile size at 52%
     - 85 x 100 um
     - 76.1 x 89.1 um
     - ``tile_k7_lvt_rvt``
   * - Top cells
     - about 15,100 (below)
     - 22,353 and 5,302 taps placed, 25,703 routed, of which 8,192 strip buffers
     - ``top_trial_place``, ``release_1_3_b``
   * - Cells of the whole design
     - about 219,000 (specification), 226,000 placed before the clock trees (below)
     - 246,991 routed, 25,703 at the top and 27,661 in each tile, taps, fill and decap
       not counted
     - ``release_1_3_b``
   * - Lane repeaters
     - about 800
     - not measured
     -
   * - SLVT share
     - at most 25% at each level
     - tile 0% (10,474 LVT, 17,187 RVT), top 6.98% (1,793 of 25,703)
     - ``release_1_3_b``
   * - Die size
     - 410 x 312 um
     - 374.5 x 290.8 um, fixed at RTL freeze
     - ``top_trial_place``
   * - Channels between tiles
     - 10 um, at most 12 um
     - 9.882 um
     - ``release_1_3_b``
   * - Scan flop clock-to-output and setup
     - 140 ps
     - not measured separately, and covered by the tile's setup slack (below)
     - ``release_1_2``
   * - OCV on the non-common clock paths
     - 30 ps
     - Tree spread at SS of 20.7 ps in the tile and 38.4 ps on the top's ``trace_clk``,
       and derates on the unshared clock paths of at most 22.2 and 42.5 ps (Trees as
       built); tree spread 20.6 and 57.8 ps in ``release_1_3_b``
     - ``release_1_2``, ``release_1_3_b``
   * - Setup at SS and hold at FF, signed off
     - 0 or more, with 30 ps and 8 ps of uncertainty
     - tile +44.3 and +10.8 ps, top +102.3 and +13.1 ps. Flat timing across both levels
       reads +94.6 ps of setup and +10.8 ps of hold (inside each tile copy), and +19.9 ps
       of hold at the worst path into a tile.
     - ``release_1_3_b``
   * - Longest wire stage
     - 380 um, 320 ps
     - +193 ps of setup slack with ideal clocks. As built the output registers sit by
       their delay lines, and the longest runs are from those of tiles 0 and 4
       (x = 87 to 105 um) to the east edge, about 270 to 290 um. The worst lane
       (``trace_lane[6]``, from tile 0) meets the 400 ps output delay with +185.3 ps
       at SS, and the output registers' data inputs have +258 ps or more.
     - ``top_trial_place``, ``release_1_2``
   * - Tile power at peak
     - 12.8 mW (16 mW at 1.25 times peak)
     - 16.28 mW at the typical corner, over the workload's toggle phase
     - ``release_1_3_b``
   * - Top power on VDD
     - 50 mW at 1.25 times peak, macros included
     - 233.3 mW at peak in all, of which sign-off counts 206.9 mW in the tiles and
       macros and 26.4 mW in the top's own cells
     - ``release_1_3_b``
   * - Load at 1.25 times peak
     - VDD_PRB 128 mW, VDD 50 mW
     - VDD_PRB 170.58 mW (162.8 mW in the tiles, 7.7 mW in the probe strips), VDD
       65.31 mW (40 mW in the SRAMs, 25.3 mW in the top's cells)
     - ``release_1_3_b``
   * - Static drop
     - top 2.5% on each rail at 1.25 times peak, tile 0.4% at peak
     - at 1.25 times peak, top VDD 1.54%, VDD_PRB 0.74%, VSS 1.34% (IR budget), tile
       0.33% on its VDD and 0.35% on VSS, summed VDD_PRB 1.07% and VSS 1.68%. At peak,
       sign-off reads the top at 1.74% (12.2 mV, on VSS) and the tile at 0.28%.
     - ``release_1_3_b``
   * - Macro power and timing
     - 4 mW, typical timing
     - 5.57 to 5.59 mW at peak in sign-off's power, from the macro's Liberty. Timing
       stays an estimate.
     - ``release_1_2``

The cells of the top come to about 15,100 in all:

- 8,192 probe port buffers
- about 2,000 for the delay-line registers and lane enables
- 520 output registers and 552 clamps
- about 800 lane repeaters
- about 3,000 for the AHB slave, registers, power control, configuration engine, BIST
  and synchronizers

This is more than the 11,000 that the specification estimates for the top, mainly because
of the port buffers. The top's trial placement holds 22,353 cells, so with eight tiles of
25,492 the design has about 226,000 placed cells before the clock trees, against about
219,000 in the specification. The choice of K does not try to recover the difference.

Risks
-----

- Tile fan-in. About 12 probe pins per um feed 16K wide mux trees under a grid heavy
  enough for full toggle, with a third of M6 given to the top. The tile trial placement
  shows whether the two-layer pin plan and the placement of each group under its pins
  route.
- Far-tile lanes. The lanes of tiles 0 and 4 pass the clamps, the macros and the
  delay-line registers of the other tiles on their way to the east edge. Their stage is
  the longest in the design.
- VDD_PRB drop at peak toggle. 16 mW over 8,500 um² is about 1.9 W/mm² at 1.25 times
  peak, 1.5 W/mm² at peak.
- Macro model. The timing of the macro at SS and FF and its power are not modelled. The
  delay-line paths and the VDD load rest on estimates.
- Scan chain lengths. The ``fabric_clk`` chain 32 is short and the tile chains are long,
  so shift time is set by the tile chains.
