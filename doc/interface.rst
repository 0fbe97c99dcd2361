Amberjack-PCN interface
=======================

Amberjack-PCN takes 8,192 probe nets and places a runtime-selected 512 of them on a
valid-qualified trace lane bus, one 512-bit word per ``trace_clk`` cycle. Software
programs it through an AHB-Lite slave on ``fabric_clk``. This document gives what is
seen at the ports of ``pcn_top`` and ``pcn_tile`` and in the registers, in enough
detail to verify the design against it. The reference model (``model/pcn_model.py``)
implements the same rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``trace_clk``
     - 1.0 GHz (10 ns in scan shift)
     - probe, lane and delay-line domain
   * - ``fabric_clk``
     - 250 MHz (10 ns in scan shift)
     - AHB, registers and power control; asynchronous to ``trace_clk``
   * - ``trace_rst_n``
     - active low
     - asserted asynchronously, released through a reset synchronizer
   * - ``fabric_rst_n``
     - active low
     - the AHB HRESETn; asserted asynchronously, released on a ``fabric_clk`` rising edge

Both clocks must run while their reset is asserted.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``trace_rst_n``
     - 24 ``trace_clk`` cycles and 6 ``fabric_clk`` cycles, whichever is longer
       (24 ns at the rated clocks)
     - The trace-reset flag reaches the AHB logic through the flag flop and two
       more ``fabric_clk`` flops (3 edges), the fabric end of the handshake is
       cleared on the next edge (4 edges, 16 ns), and one ``fabric_clk`` period is
       added for the unknown phase. The fabric end is therefore clear before the
       trace side leaves reset.
   * - ``fabric_rst_n``
     - 16 ns (4 ``fabric_clk`` cycles)
     - The fabric reset synchronizer (2 edges) and the trace-side copy of the
       fabric reset (asserted asynchronously, 2 ``trace_clk`` edges to release).

A shorter pulse is outside the specification.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``trace_rst_n`` alone:

- Resets the configuration engine, the delay lines, BIST, the lane output registers and
  the trace end of every handshake. ``trace_lane`` and ``trace_valid`` are 0 from the
  first ``trace_clk`` edge of the reset.
- The tiles are reset too (the tile reset includes the trace reset), so their lane
  registers go to 0. Their select registers keep their contents; a configuration
  word that was being shifted is left partly shifted, and software must reload the
  chain of the tiles it targeted.
- In the fabric domain the trace-reset flag (``STATUS.trace_reset``) is set. While it
  is set, the capture is disarmed (``ARM`` reads 0), a pending trace-side write ends
  with ERROR and sets its refused bit (a pending ``ARM`` = 0 ends with OKAY), and new
  writes to ``ARM`` (1), ``BIST_START``, ``CFG_DATA`` and
  ``CFG_UPDATE`` get ERROR. The flag clears on the fourth or fifth ``fabric_clk`` edge
  after the trace reset is released (two in its reset synchronizer and two more flops,
  plus one edge where the release falls too near an edge to be taken). Other registers and the power state are untouched.
- A completed BIST result (``done``, ``fail``, fail mask) stays as it was; a BIST run
  that was in progress ends with ``done`` = 0 and ``running`` = 0.

``fabric_rst_n`` alone:

- Every register returns to its reset value, the power state machine goes to OFF
  with isolation asserted and ``prb_pwr_req`` low at once (both flops are reset
  asynchronously), and the capture is disarmed.
- ``stat_irq``, ``stat_bist_done`` and ``stat_bist_fail`` are low from the first
  ``fabric_clk`` edge of the reset and stay low until the reset has ended: their flops
  take their reset value, 0, at that edge, as ``IRQ_STATUS``, ``STATUS.bist_done`` and
  ``STATUS.bist_fail`` do.
- The trace end of every handshake, the configuration engine and BIST are reset through
  a trace-domain copy of the fabric reset. The lanes go to 0 and ``trace_valid``
  falls within three ``trace_clk`` edges, through the isolation path.
- The AHB slave's address and response flops are reset from ``fabric_rst_n``
  directly, so the slave captures a transfer in the first cycle after the release.
  Its data phase is held in wait states until the internal fabric reset has ended
  (two ``fabric_clk`` edges), and then completes normally.

Both resets together reset everything; the order of their releases is free.

No port accepts a transfer while the logic behind it is in reset. For the AHB slave
this means the wait states above; for the trace side it means the ERROR responses
above.

Ports of ``pcn_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``probe``
     - in
     - 8192
     - ``trace_clk``
     - probe nets; tile ``t`` takes ``probe[1024*t +: 1024]``
   * - ``trace_lane``
     - out
     - 512
     - ``trace_clk``
     - lane word; tile ``t`` drives ``trace_lane[64*t +: 64]``
   * - ``trace_valid``
     - out
     - 1
     - ``trace_clk``
     - the lane word is a valid sample
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``prb_pwr_req``
     - out
     - 1
     - ``fabric_clk``
     - request for VDD_PRB to the system power controller
   * - ``prb_pwr_ack``
     - in
     - 1
     - asynchronous
     - VDD_PRB is up and stable
   * - ``stat_irq``
     - out
     - 1
     - ``fabric_clk``
     - ``|(IRQ_STATUS & IRQ_ENABLE)``, registered
   * - ``stat_bist_done``, ``stat_bist_fail``
     - out
     - 1
     - ``fabric_clk``
     - the flops of ``STATUS.bist_done`` and ``STATUS.bist_fail``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static in each mode
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33
     - shift clock
     - chains 0 to 31 are on ``trace_clk``, and chain ``4*t + c`` passes through
       chain ``c`` of tile ``t`` and the clamps; chain 32 holds the ``fabric_clk`` flops

Ports of ``pcn_tile``
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``trace_clk``
     - in
     - 1
     - clock
   * - ``trace_rst_n``
     - in
     - 1
     - tile reset, active low, synchronous to ``trace_clk``
   * - ``probe``
     - in
     - 1024
     - probe nets, registered at the tile edge
   * - ``lane``
     - out
     - 64
     - stage-two registers
   * - ``cfg_shift``, ``cfg_in``, ``cfg_update``
     - in
     - 1
     - configuration chain controls
   * - ``cfg_out``
     - out
     - 1
     - last bit of the configuration chain
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (``scan_out`` is driven once the chains are stitched)

Lane selection
--------------

Each tile has K = 7 stage-one outputs per group of 64 probe nets, 16 groups, and
two stage-two halves of 32 lanes. With ``S2W = ceil(log2(8*K))`` (6 at K = 7):

- Stage-one output ``j = K*g + k`` (group ``g`` = 0 to 15, ``k`` = 0 to K-1) carries
  ``probe[64*g + sel1[j]]`` of the tile, where ``sel1[j]`` is a 6-bit select.
- Lane ``l`` (0 to 63) is in half ``h = l / 32`` (0 west, groups 0 to 7; 1 east,
  groups 8 to 15). Its select ``sel2[l]`` picks stage-one output ``8*K*h + sel2[l]``.
  A select of ``8*K`` or more (56 to 63 at K = 7) gives 0.
- Global lane ``64*t + l`` of ``trace_lane`` is lane ``l`` of tile ``t``.

Configuration chain
~~~~~~~~~~~~~~~~~~~

Each tile's selects form one chain of ``CHAIN_LEN = 96*K + 64*S2W`` bits (1,056 at
K = 7, 33 words of 32 bits). On a ``trace_clk`` edge with ``cfg_shift`` high the
chain takes ``chain <= {chain[CHAIN_LEN-2:0], cfg_in}``, and ``cfg_out`` is
``chain[CHAIN_LEN-1]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Chain bits
   * - ``sel1[j]``, ``j`` = 0 to 16K-1
     - ``chain[6*j +: 6]``
   * - ``sel2[l]``, ``l`` = 0 to 63
     - ``chain[96*K + S2W*l +: S2W]``

The configuration engine shifts each 32-bit word bit 31 first. After software
writes words ``w[0]`` to ``w[32]`` to a tile, the chain holds
``{w[0], w[1], ..., w[32]}`` with ``w[0]`` in the top bits.

Update timing
~~~~~~~~~~~~~

The selects in use (the active stage) are separate from the chain. On the edge where
a tile samples ``cfg_update`` high, its stage-one selects load from the chain; on the
next edge its stage-two selects load. The lane word built from the probe sample that
the tile registers on the edge where it samples ``cfg_update`` is the first one under
the new selection, and no lane word mixes two selections. If ``cfg_shift`` and
``cfg_update`` are high on the same edge, the update takes the chain as it was
before that edge's shift.

At the top, an update command names a set of tiles. The engine finds ``D``, the
largest armed delay among those tiles, and raises ``cfg_update`` of tile ``t``
exactly ``D - d_t`` cycles after a common start. Every updated tile then changes
selection on the same output word. When the capture is not armed, ``D`` comes from
the delays of the last arm, or 0 if there was none since a reset.

Latency and delay lines
-----------------------

.. list-table::
   :header-rows: 1

   * - ``trace_clk`` edge
     - Register
   * - 1
     - probe input register (tile)
   * - 2
     - stage-one register (tile)
   * - 3
     - stage-two register, ``lane`` port (tile)
   * - 4
     - write register after the clamps (top)
   * - 5
     - memory write, or the bypass register for a delay of 0
   * - 5 + d
     - memory read (d = 1 to 63)
   * - 6 + d
     - read-data register
   * - 7 + d
     - output register, ``trace_lane``

A probe value that is stable before edge ``n`` of ``trace_clk`` appears on its lane
after edge ``n + 6 + d_t``; that is, the word that ``trace_lane`` holds after edge
``m`` carries, for tile ``t``, the probe values sampled at edge ``m - 6 - d_t``.
The fixed latency is 7 cycles plus the programmed delay ``d_t`` (0 to 63).

Each delay line keeps the last 64 samples of its tile's 64 lanes in a
``fakeregfile_64x64`` macro. Its write pointer starts at 0 when the capture is armed
and advances every cycle while the tile is capture-enabled. A delay ``d`` of 1 to 63
reads the address written ``d`` cycles earlier, so no word is read in the cycle in
which its address is written.

Capture and ``trace_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- While the capture is not armed, every lane and ``trace_valid`` are 0.
- At an accepted arm, the capture-enable mask (``CAPTURE_EN``) and the eight delays
  (``DELAY0`` to ``DELAY7``) are copied into holding registers, which stay static
  while armed. The trace domain samples them after the synchronized arm. Writes to
  ``CAPTURE_EN`` and ``DELAYn`` while armed complete normally and take effect at the
  next arm.
- Lanes of a tile that is not capture-enabled are 0 in every word.
- While armed, ``trace_valid`` rises once every enabled tile's output comes from
  samples registered after arming, and then stays high in every cycle until the
  capture is disarmed. It rises within ``D + 12`` ``trace_clk`` cycles of the end of
  the arm write, ``D`` being the largest delay among enabled tiles (0 if none). While
  ``trace_valid`` is low, the lanes of enabled tiles carry no defined value.
- At a disarm, ``trace_valid`` and every lane fall together on one output word.
- ``trace_valid`` and the lanes come from ``trace_clk`` registers only. When
  isolation is asserted, the synchronized isolation enable clears them; a word that
  carries a clamped sample is never marked valid.

Power states
------------

VDD_PRB supplies the eight tiles and the probe buffer strips. The power-state
machine runs on ``fabric_clk`` and follows ``PWR.on``, the state that software asks
for. ``STATUS.pwr_state`` shows the state.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - ``prb_pwr_req``
     - Isolation
     - Tile reset
     - Leaves when
   * - 0
     - OFF
     - 0
     - asserted
     - asserted
     - ``PWR.on`` = 1 and the synchronized ack is low: to WAIT_ACK
   * - 1
     - WAIT_ACK
     - 1
     - asserted
     - asserted
     - ack high: to SETTLE; ``PWR.on`` = 0: to WAIT_ACK_LOW (``PWR.on`` = 0 takes
       precedence)
   * - 2
     - SETTLE
     - 1
     - asserted
     - asserted
     - 64 ``fabric_clk`` cycles with the ack high (a low ack restarts the count): to
       RELEASE; ``PWR.on`` = 0 with the ack low: to WAIT_ACK_LOW
   * - 3
     - RELEASE
     - 1
     - released
     - asserted, then released
     - the released tile reset has been seen back from the trace domain: to ON
   * - 4
     - ON
     - 1
     - released
     - released
     - ``PWR.on`` = 0: to POWER_DOWN; ack low: error, to WAIT_ACK_LOW
   * - 5
     - POWER_DOWN
     - 1
     - released, then asserted
     - asserted
     - disarm, tile reset, then isolation: to WAIT_ACK_LOW
   * - 6
     - WAIT_ACK_LOW
     - 0
     - asserted
     - asserted
     - ack low: to OFF

Rules:

- Power-down runs in this order: disarm (and wait until the trace domain has
  disarmed), assert the tile reset (and wait until the trace domain has seen it, so
  the tile lane registers are 0), assert isolation, drop ``prb_pwr_req``.
- An ack that falls in RELEASE or ON is an error: isolation, the tile reset and the
  disarm are asserted at once, ``IRQ_STATUS.pwr_error`` is set and the machine goes
  to WAIT_ACK_LOW. An ack that falls in SETTLE restarts the count. An ack that falls
  in POWER_DOWN is not an error, and the power-down completes.
- An ack error leaves ``PWR.on`` unchanged, so with ``PWR.on`` = 1 the machine leaves
  OFF at once and requests the rail again.
- A ``PWR`` write during a transition is held in ``PWR.on`` and acted on when the
  machine reaches OFF or ON. Two transitions end early on ``PWR.on`` = 0, because the
  ack may never come or never return: WAIT_ACK, and SETTLE while the synchronized ack
  is low.
- After ``fabric_rst_n`` the machine is in OFF and cannot raise the request until the
  synchronized ack is low.
- The capture can be armed only in ON with ``PWR.on`` = 1. In every other state the
  arm register is held clear.
- The settle count of 64 cycles (256 ns) is fixed.

AHB-Lite slave
--------------

The slave decodes 12 address bits. Every register is 32 bits wide and word aligned.

- A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
  IDLE and BUSY transfers get a zero-wait OKAY.
- ERROR (the two-cycle response) is given for: an unmapped address, an access with
  ``ahb_hsize`` other than word (2), an address that is not word aligned, and the
  refused writes listed under the registers below. A refused or erroneous write has
  no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored; bursts are taken as
  single transfers.
- A write to a read-only register is ignored with OKAY; a read of a write-only
  register returns 0.
- Reads have no wait states, except ``CFG_READBACK`` (below) and a transfer held in
  the first cycles after ``fabric_rst_n``. Writes to other registers may take one.
- Writes to ``ARM``, ``BIST_START``, ``CFG_DATA`` and ``CFG_UPDATE`` cross into the
  trace domain. Each is held in wait states until the trace side has acknowledged it
  (a word or an update once it has been carried out), and ends with OKAY. If the
  trace-reset flag rises first, it ends with ERROR: the trace side was reset while the
  command was in flight, and the command may have been carried out in part, in whole
  or not at all. A ``CFG_DATA`` word that ends so has been shifted by 0 to 32 of its
  bits into its target tiles, whose chains must then be reloaded (see Reset of one
  domain alone); a word that completes just before the reset can still end with ERROR,
  because its acknowledge is lost with the trace side's state. A word is never shifted
  twice, and OKAY always means that the command was carried out.
- A ``CFG_DATA`` or ``CFG_UPDATE`` write while the engine is busy waits
  until the engine can take it. A word takes at most 20 ``fabric_clk`` cycles of wait
  states, and an update whose largest delay is ``D`` (see Update timing) at most
  20 + ``D``/4.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50434E01
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000000
     - [2:0] ``pwr_state``, [3] ``armed``, [4] ``valid``, [5] ``cfg_busy``,
       [6] ``bist_running``, [7] ``bist_done``, [8] ``bist_fail``,
       [9] ``trace_reset``, [10] ``ack``, [23:16] ``bist_fail_mask``
   * - 0x008
     - ``PWR``
     - RW
     - 0
     - [0] ``on``: the power state that software asks for
   * - 0x00C
     - ``ARM``
     - RW
     - 0
     - [0] write 1 to arm, 0 to disarm; reads the fabric arm register
   * - 0x010
     - ``CAPTURE_EN``
     - RW
     - 0
     - [7:0] capture-enable mask, one bit a tile
   * - 0x014
     - ``BIST_START``
     - WO
     - 0
     - [0] write 1 to start memory BIST on all eight macros
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``pwr_error``, [1] ``bist_done``, [2] ``arm_refused``,
       [3] ``bist_refused``, [4] ``cfg_refused``; a bit that sets in the cycle of its
       clear stays set
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0x1F
     - [4:0] enable for each ``IRQ_STATUS`` bit
   * - 0x020 + 4t
     - ``DELAYt``
     - RW
     - 0
     - [5:0] delay of tile ``t`` in ``trace_clk`` cycles, 0 to 63
   * - 0x040
     - ``CFG_CTRL``
     - RW
     - 0
     - [7:0] target mask of the following ``CFG_DATA`` words and read-back,
       [10:8] read-back tile
   * - 0x044
     - ``CFG_DATA``
     - WO
     -
     - 32-bit word shifted into every tile of ``CFG_CTRL.target``
   * - 0x048
     - ``CFG_UPDATE``
     - WO
     -
     - [7:0] tiles whose new selection takes effect
   * - 0x04C
     - ``CFG_READBACK``
     - RO
     - 0
     - the 32 bits that left the read-back tile's chain during the last word. A word
       that leaves out the read-back tile leaves ``CFG_READBACK`` unchanged.

Unused bits read 0 and ignore writes. Every other address is unmapped.

``STATUS.valid``, ``cfg_busy`` and ``ack`` are synchronized copies and lag their
source by two or three ``fabric_clk`` edges. ``STATUS.armed`` and ``bist_running`` are
fabric registers. ``STATUS.armed`` reads the arm register, as ``ARM`` does.

Arm and disarm
~~~~~~~~~~~~~~

- ``ARM`` = 1 is accepted in ON with ``PWR.on`` = 1, with no BIST running and the
  trace-reset flag clear. The write is held until the trace domain has armed and then
  ends with OKAY. Otherwise it gets ERROR and sets ``IRQ_STATUS.arm_refused``.
- ``ARM`` = 1 while armed is accepted with no effect; the holding registers are not
  reloaded.
- ``ARM`` = 0 disarms. It is held until the trace domain has disarmed, so that
  ``trace_valid`` is low when the write ends. It always ends with OKAY.
- The arm register is cleared by a power-down, an ack error, the trace-reset flag and
  ``fabric_rst_n``.

Memory BIST
~~~~~~~~~~~

- ``BIST_START`` = 1 is accepted when the capture is not armed, no BIST is running and
  the trace-reset flag is clear; otherwise it gets ERROR and sets
  ``IRQ_STATUS.bist_refused``. Writing 0 has no effect, except while
  ``STATUS.trace_reset`` is set, when it gets ERROR and ``bist_refused``.
- On an accepted start, ``bist_done``, ``bist_fail`` and the fail mask clear and
  ``bist_running`` sets in the same ``fabric_clk`` cycle, so a read in the next
  transfer already shows the new run. ``bist_done`` sets, with ``bist_fail`` and the
  mask, only once the new run's result has crossed into the fabric domain; then
  ``IRQ_STATUS.bist_done`` sets and ``bist_running`` clears.
- The test is March C- on all eight macros in parallel at ``trace_clk``, with all-0
  and all-1 data: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
  Bit ``t`` of the fail mask is set when macro ``t`` returned a wrong word.
  The mask covers the current run only, and a macro that returned a wrong word in
  an earlier run but none in this one reads 0. ``bist_fail`` is the OR of the mask.
  A run takes under 1,000 ``trace_clk`` cycles.
- BIST and capture exclude each other through the arm and start checks above. BIST
  runs in any power state, since the macros are on VDD.

Configuration
~~~~~~~~~~~~~

- A ``CFG_DATA`` write with a non-zero target mask is accepted in ON with the
  trace-reset flag clear, and otherwise gets ERROR and sets
  ``IRQ_STATUS.cfg_refused``. With a zero mask it ends with OKAY and has no effect.
- An accepted word is shifted, bit 31 first, into every target tile in 32
  ``trace_clk`` cycles. Meanwhile the engine captures the bits that leave the
  read-back tile's ``cfg_out``, the first in bit 31.
- A ``CFG_UPDATE`` write follows the same acceptance rule and is carried out after
  every word written before it.
- A read of ``CFG_READBACK`` is held in wait states until every accepted word and
  update has completed, and returns the read-back word of the last word. Writing
  the 33 words of a chain and reading ``CFG_READBACK`` after each returns the chain
  that was there before.
- Words and updates are executed in the order written. The select registers lose
  their contents at power-down and must be reloaded after power-up.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CFG_DATA`` while the engine is shifting
     - wait states until the engine takes the word, then OKAY
   * - ``CFG_DATA`` or ``CFG_UPDATE`` while armed
     - accepted; an update then changes every updated tile on one output word
   * - ``CFG_CTRL`` written while a word is shifting
     - the word keeps the mask it was written with
   * - ``ARM`` = 1 while BIST runs
     - ERROR, ``arm_refused``
   * - ``BIST_START`` while armed or running
     - ERROR, ``bist_refused``
   * - ``ARM`` = 1 outside ON, or with ``PWR.on`` = 0
     - ERROR, ``arm_refused``
   * - ``CFG_DATA`` or ``CFG_UPDATE`` with a non-zero mask outside ON
     - ERROR, ``cfg_refused``
   * - ``CAPTURE_EN`` or ``DELAYt`` written while armed
     - OKAY; takes effect at the next arm
   * - Any trace-side write while ``STATUS.trace_reset`` is set
     - ERROR and its refused bit (``ARM`` = 0 and a zero-mask ``CFG_DATA`` or
       ``CFG_UPDATE`` aside, which are OKAY)
   * - ``PWR`` written during a power transition
     - OKAY; acted on when the transition ends
   * - Any access during the internal fabric reset after ``fabric_rst_n``
     - wait states until it ends
   * - An ack fall and a register write in one cycle
     - the error takes effect first; the write is then judged in the new state. A held
       write is judged in the second cycle of its data phase. An error seen by then
       refuses it, and a later one ends it as in the next two rows.
   * - Ack error while ``ARM`` = 1 waits
     - ERROR and ``arm_refused``, unless the trace domain has already armed
   * - Ack error while ``CFG_DATA``, ``CFG_UPDATE`` or ``BIST_START`` waits
     - the write completes with OKAY, and the selections are lost with the rail

Test mode
---------

- In mission mode (``scan_mode`` = 0) every ``scan_out`` bit of ``pcn_top`` reads 0,
  from power-up and through reset, whatever its chain holds. Each chain reaches its
  port through an AND with ``scan_mode``, which the flow inserts when it stitches the
  chains, so ``scan_out`` follows the chain only while ``scan_mode`` = 1.
- ``scan_mode`` = 1 replaces every reset synchronizer's output by its reset port,
  holds ``prb_pwr_req`` high through a gate after its flop, and makes the isolation
  enable the inverse of the raw ``prb_pwr_ack``. VDD_PRB must be up, with the ack
  high, before ``scan_mode`` is asserted; with the ack low the clamps hold every tile
  output at 0.
- ``scan_en`` = 1 shifts every chain by one bit per edge of its clock. The chains
  never mix clocks. Tile chain ``c`` of tile ``t`` is part of top chain ``4*t + c``,
  and top chain 32 is the ``fabric_clk`` chain. The first stage of a synchronizer is
  on no chain.
- Clock gates take ``scan_en`` as their test enable.
- After every change of ``scan_en``, at least ten ``trace_clk`` cycles must pass before
  the first ``trace_clk`` or ``fabric_clk`` edge whose shift or capture result is used,
  because the paths from ``scan_en`` are timed as ten-cycle multicycle paths.
