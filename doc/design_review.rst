Amberjack-PCN design review
===========================

The plan was reviewed in three independent passes over the requirements and the plan,
each looking for one class of fault (ordinary operation, limits and mode changes,
budgets), and DR-16 to DR-20 come from a second read of the plan. DR-21 to DR-24 come from
one review of the top's power grid against the requirements and the plan, and some of
their fixes are in the grid scripts. DR-25 and DR-26 come from flat timing of the
closing and release runs, DR-27 from the class table of the tile's hold delay cells,
DR-28 and DR-29 from a read of the power-state machine and the crossing list against the
interface. Every other fix is in the Amberjack-PCN plan or interface. Bench runs are
``+test=NAME`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - An update during a capture loaded the stage-one and stage-two selects on the same
       edge, and one lane word was built under neither selection. Tiles with different
       delays also switched on different output words.
     - Stage two loads one cycle after stage one. The engine raises each tile's update
       ``D - d_t`` cycles from a common start, and all updated tiles change on one word.
     - ``update_align``
   * - DR-02
     - serious
     - In scan shift the ``prb_pwr_req`` flop followed the chain data and could drop the
       rail. ``scan_mode`` also released isolation with the rail possibly down, letting
       floating tile outputs into the top chains.
     - A gate after the flop holds the request high in ``scan_mode``, and isolation
       follows the inverse of the raw ack. The rail must be up with the ack high before
       ``scan_mode``.
     - scan shift simulation of the stitched top (``make top-scan-sim``)
   * - DR-03
     - serious
     - BIST with no tile enabled found the delay-line clocks gated off. BIST while armed
       overwrote samples with ``trace_valid`` high, and capture writes broke BIST.
     - The delay-line clock gate opens for capture or BIST. A BIST start while armed and
       an arm during BIST end with ERROR and their refused bits.
     - ``bist``, ``bist_stuck``
   * - DR-04
     - serious
     - One tile mask served both for loading and for capture. Reloading tile 3 during a
       capture of all tiles either stopped the others or loaded all of them.
     - A capture-enable mask sampled at arm, and a target mask carried with each
       configuration word.
     - ``config``
   * - DR-05
     - serious
     - A trace reset during a load left the fabric request toggle set, so the last word
       was shifted again and later selects were 32 bits off. A fabric reset made the
       engine shift zeros. A second word during a trace reset stalled the bus for the
       whole reset.
     - Both ends of each handshake are reset by either reset. Trace-side writes get
       ERROR while the trace-reset flag is set.
     - ``reset_trace``, ``reset_fabric``, ``reset_random``
   * - DR-06
     - serious
     - After a fabric reset alone the ack was still high, and a new request released
       isolation just before the rail fell. ON did not watch the ack, and up to three
       words left with ``trace_valid`` high after isolation rose.
     - The request rises from OFF only with the ack low. A low ack restarts the settle
       count, and an ack fall in ON is an error with isolation, tile reset and disarm.
       ``trace_valid`` is cleared as in DR-16.
     - ``power_faults``, ``reset_fabric``
   * - DR-07
     - serious
     - Flops with asynchronous resets have no ASAP7 scan flop, and a scanned reset
       synchronizer stage would reset its domain during shift.
     - Synchronous resets, with the listed exceptions kept off the chains. In
       ``scan_mode`` each synchronizer's output is replaced by its reset port.
     - floorplan check script (flops off scan, found by name and by D input) and the
       scan shift simulation of the stitched top
   * - DR-08
     - serious
     - A mask or delay written just after the arm changed while the trace side sampled
       it, and tiles were misaligned with ``trace_valid`` high.
     - Holding registers loaded at arm and static while armed. Later writes take effect
       at the next arm.
     - ``delays``
   * - DR-09
     - serious
     - A 28 um macro did not fit in half of a 50 um spine, and a north and south pair
       needs 56 um.
     - Spine 100 um over two bump rows, die about 410 x 312 um.
     - top trial placement, floorplan check script
   * - DR-10
     - serious
     - A 50 um spine had four VDD bumps for about 50 mW at 1.25 times peak, 32 mW of it
       in the macros, which gave about 4% drop.
     - Two bump rows over the spine (eight VDD bumps), each macro beside a VDD bump, VDD
       held to 2.0% at peak.
     - IR analysis at 1.25 times peak with the bumps as sources (``make ir-report``) and
       sign-off's ir on ``release_1_2``: VDD 1.50% at 1.25 times peak with every cell at
       its workload power, and 1.68% on VDD and 1.73% on VSS of the top at peak. The flow's first grid missed it (5.3 to 7.2%,
       runs/top_grid.rst).
   * - DR-11
     - serious
     - A split of 1.6% top and 0.8% tile left the top short, since bumps to tile pins
       come to about 2.1% at peak while a tile drops 0.2% to 0.4%.
     - 2.0% top and 0.4% tile. Fine M6 bands between the tile straps, and each bump
       feeding the mesh over its pad width.
     - IR analysis at both levels (the tile's sign-off ir, ``make ir-report`` at the
       top), then sign-off's ir, on ``release_1_2`` (tile 0.29% at peak, sums of 1.50%,
       1.11% and 1.46% at 1.25 times peak)
   * - DR-12
     - minor
     - A lane over three tiles ran 370 um of M6 without a repeater, about 490 ps of slew
       against 320 ps.
     - Lanes run in the spine with a repeater at least every 95 um, and over a tile only
       between spine or channel repeaters.
     - top trial placement for the repeaters. Slew is checked after routing at sign-off.
   * - DR-13
     - minor
     - The stage budget of 800 ps left out the scan flop clock-to-output and setup
       (140 ps) and clock OCV (30 ps).
     - 750 ps of logic and wire a stage.
     - tile and top trial placement timing at SS
   * - DR-14
     - minor
     - Power-down asserted isolation before the tile reset. Clamp outputs then switched
       under the write registers while the tiles ran.
     - Tile reset first, with the lane registers at 0, then isolation.
     - ``power``
   * - DR-15
     - minor
     - Read-data registers of disabled tiles loaded X from unwritten macro words, making
       ``scan_out`` unknown in the clamp simulation.
     - Read-data and output registers are held at 0 for tiles that are not
       capture-enabled or are isolated.
     - four-state clamp simulation of the top netlist
   * - DR-16
     - serious
     - ``trace_valid`` was gated after its register by the fabric-domain isolation
       enable. It could fall at any point in a trace cycle, and receiving flops could
       disagree.
     - No gate. The isolation enable is synchronized into the trace domain and clears
       the ``trace_valid`` register. A clamped word needs more edges to reach the lanes
       than the synchronizer does.
     - ``power_faults``, ``power``
   * - DR-17
     - serious
     - An arm was accepted with the tiles off, and after power-up ``trace_valid`` rose on
       zeros and unloaded selections.
     - ``ARM`` is accepted only in ON with no power-down pending, and otherwise ends with
       ERROR and ``arm_refused``. The arm register is held clear in every other state.
     - ``power``
   * - DR-18
     - serious
     - The first AHB transfer after a fabric reset was lost, because the slave flops
       stayed in reset for two more cycles while ``ahb_hready`` was high.
     - The address and response flops reset from ``fabric_rst_n`` directly. The
       captured transfer is held in wait states until the internal reset ends.
     - ``ahb``, ``reset_fabric``
   * - DR-19
     - serious
     - The trace-reset flag entered the AHB response logic asynchronously. A write could
       end OKAY and never be sent, or see an illegal one-cycle ERROR.
     - Two more fabric flops on the flag. Each trace-side write waits for the trace
       side's acknowledge, or ends with ERROR when the synchronized flag rises.
       Acknowledge toggles pass one more stage than the flag. OKAY always means done.
       A word that completes just before the trace reset can still end with ERROR,
       since its acknowledge is lost with the trace side's state, so ERROR means
       that the word was shifted by 0 to 32 bits and the chain must be reloaded.
     - ``reset_trace``, ``reset_random`` (the bench found the whole-word case at
       seeds 4 and 8 before the interface stated it)
   * - DR-20
     - serious
     - A repeated BIST could report the previous run's pass before the new run had
       started.
     - An accepted start clears done and fail and sets a running flag in the fabric
       domain in the same cycle. The arm check uses that flag, and done sets only when
       the new result has crossed.
     - ``bist``
   * - DR-21
     - moderate
     - The tile's share rests on sign-off's 0.30% on VDD, which is taken at the workload's
       9.94 mW. A solve of the routed tile at its peak of 17.21 mW, the load that the
       top's IR already uses, gives 0.52% on VDD against the 0.4% share (0.65% against
       0.5% at 1.25 times peak) and 0.28% on VSS. The plan's estimates give the workload's
       9.9 mW as the measured tile peak. At 1.25 times peak the top drops at most 0.86%
       to the tile pins and the sum is 1.5%, so only the split is missed, not the 3% of
       the Amberjack-PCN requirements (Targets).
     - Sign-off judges the tile's ir over the workload's toggle phase, which is the peak
       load, and the tile's M6 strap pairs are centred on the core so that its top rows
       get a VDD strap. The split stays 2.5% and 0.5% at 1.25 times peak.
     - the tile's sign-off ir at peak load (0.29%, 16.47 mW) and ``make ir-report`` on
       ``release_1_2`` (tile 0.36% on VDD at 1.25 times peak, each cell at its workload
       power, which equals sign-off's tile ir at every pin)
   * - DR-22
     - moderate
     - The top's sign-off feed points (``pcn_top.sources.toml``) were written from the
       flow grid. On the redesigned grid 4 of the 13 VDD points, all 26 VDD_PRB points and
       30 of the 39 VSS points lie on no strap of their net, so sign-off's ir would feed
       the top at the wrong places. The bump script finds 160, 328 and 520 points on M9
       on the trial run's placement.
     - The points are written again (``make ir-sources``) from a database with the new
       grid, in the same change as the grid.
     - sign-off grid and ir on ``release_1_2``, fed at the 160, 328 and 520 points
   * - DR-23
     - moderate
     - The plan places each north macro MY just west of its tile's lane pins, beside the
       VDD bump of the upper spine row. The floorplan places all eight R0 east of the lane
       pins, and macros 0 and 1 lie under VSS pads, 23 and 30 um from the nearest VDD
       pad. On the trial run's placement macros 0 to 2 drop 1.44 to 1.56% on VDD at 1.25
       times peak, against 0.75 and 0.95% for macros 5 and 4 under their VDD pads. The
       macro straps keep their 1.5 um only at R0. With macro 0 placed MY, pdngen lays a
       VDD strap at x = 76.968 to 77.088 um over 161 of its 208 signal pins (77.024 to
       77.048 um).
     - All eight macros stay R0 with their pins towards the lane pins, and the plan's
       Macros section now says so. An MY macro would turn its pins away from its delay
       line's registers and put a strap over its pin column. The north macros' 1.44 to
       1.56% is inside the top's 2.5% share, and DR-10's macro beside a VDD bump holds
       for the south row only.
     - ``make ir-report`` on ``release_1_2`` (VDD 1.50% at 1.25 times peak), and
       sign-off's ir (1.68% on VDD at peak)
   * - DR-24
     - minor
     - The plan gives each tile a band of 16 tracks in every 48 M6 tracks (3.072 um), and
       its IR budget a 3 um period. The tile as built has 15 bands of 30 tracks (1.92 um)
       at a 5.76 um pitch, one between each pair of its M6 supply pins. Both are a third of
       M6, but the plan's figures give 29 bands.
     - The plan now states the built bands, 1.92 um wide at a 5.76 um pitch, midway
       between the strap pairs and beyond the outer pair at each edge, 16 to a tile.
     - tile view check (bands read from the tile database) on ``release_1_2``, in the
       tile flow and again on the hand-off views
   * - DR-25
     - serious
     - The plan closes the tile's probe hold for 8 ps after the top's clock reference, the
       least delay of a BUFx2 strip buffer, and the top is signed off with the tile's
       Liberty view. The view leaves out the derates of the tile's own clock and data
       paths and the slew at its clock pin. Flat timing of ``top_route_mesh`` missed hold
       at FF by up to 12.6 ps at the probe pins of every tile, where sign-off passed, and
       the top can't repair the strip nets, which it keeps untouched.
     - Each probe strip buffer is an ``HB4xp67_ASAP7_75t_L``, which takes about 27 ps at
       FF. The plan's port budgets give the margin that this leaves (run ``strip_hold``).
     - ``make flat-timing`` in the release run ``release_1_2``, with +17.7 ps of hold at
       FF into the tiles
   * - DR-26
     - serious
     - The tile's Liberty view sets no slew limit on its inputs, so neither the top's
       repair nor sign-off sees the slew of the nets into the tile pins. The top drives 13
       tile ``scan_in`` pins with more than 320 ps at SS (up to 641 ps), where the view
       reads the path into the tile about 157 ps faster than the tile's netlist. With the
       tile's hold ECO adding a delay cell behind each scan input, flat timing misses
       setup at SS in ``func`` by 20.4 ps.
     - Both levels' SDCs limit every net to 320 ps, and the tile views time their input
       checks on the input's slew and state a limit on every pin (plan, Slew and load
       limits). The top's repair buffers the nets into the tile pins, and sign-off's
       electrical check judges them.
     - ``make tile-pins``, ``make flat-timing`` and ``make level-gap`` in the release run
       ``release_1_2``: worst tile pin 205.2 ps at SS, flat setup +98.1 ps at SS, and the
       five worst flat paths within 8 ps of the top's own timing. The same tile pin check
       fails on ``release_1_1`` (641.0 ps).
   * - DR-27
     - moderate
     - The tile carried 3,261 hold delay cells, 11% of its cells, in every copy. Its scan
       chains were ordered by place alone and changed clock branch at 892 steps, each
       needing a cell, since the register tree and the gated branches share almost no
       clock path; and the tile's ECO repaired hold to 20 ps, above the 16 ps that a scan
       step or configuration shift has without a cell, which took 1,559 more.
     - The chains run through the register tree and then one clock gate's flops after
       another (plan, section Scan), and the ECO repairs to 14 ps, the 10 ps that the tile
       keeps plus the largest loss measured when routing again (plan, section Hold
       margins).
     - ``make tile-hold-cells`` on release run ``release_1_3_b``: 1,431 delay cells a
       tile; the tile's sign-off reads hold +10.8 ps at FF and setup +44.3 ps at SS
       (runs/release_1_3_b.rst). The first release run of the fix, ``release_1_3_a``,
       failed the tile's layout checks (runs/release_1_3_a.rst).
   * - DR-28
     - serious
     - An ack that fell in SETTLE only restarted the settle count, and ``PWR.on`` = 0 was
       not looked at there. A rail that failed during the settle count, which the
       requirements allow while no capture is armed, left the block in SETTLE with the
       request high until ``fabric_rst_n``.
     - ``PWR.on`` = 0 ends SETTLE while the synchronized ack is low, as it ends
       WAIT_ACK: the request falls and the machine goes to WAIT_ACK_LOW (interface,
       Power states).
     - ``settle_rail_loss``, which fails on the design before the fix, and
       ``make pwr-proofs``; in ``release_1_3_b`` the test passes on the RTL and on both
       netlists of the top.
   * - DR-29
     - moderate
     - The crossing from the isolation enable to the delay-line write registers and the
       read-back capture was listed as static, on the reason that the enable changes
       only while the tiles are held in reset. An ack error and ``fabric_rst_n`` set it
       while the tiles run, so the reason was false and no check guarded the crossing.
     - The crossing is listed as two entries of scheme ``other``, each with a reason
       that holds of every endpoint it names. At the delay-line write registers a word
       sampled while a clamp changes is cleared by the synchronized isolation enable,
       and after ``fabric_rst_n`` also by ``capture_en``, before it reaches the
       read-data register or ``trace_lane``. The read-back register's word is not
       cleared: after an ack error a word that is shifting completes and reaches
       ``CFG_READBACK``. Its entry says why no user relies on that word and why the bit
       taken at the clamp's change settles before the copy. The plan's crossing table
       gives both.
     - Delay-line write registers: ``iso_capture``, ``trace_valid`` low in every word
       from the fourth ``trace_clk`` edge after isolation rises, at 16 phases, with
       delay 0; in ``release_1_3_b`` it passes on the RTL and on both netlists of the
       top. Read-back register: argued in its entry, not tested at the ports. The top's
       sign-off with both entries: run ``top_signoff_crossing``
