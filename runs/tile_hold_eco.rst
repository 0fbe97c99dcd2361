Tile hold ECO
=============

Run ``tile_hold_eco``: ``make tile-eco`` at commit ``a5391c0`` on the tile's routed
database of the 1.0 flow, rebuilt from an empty build folder and identical to that of
``release_1_0``, followed by ``signoff run signoff/pcn_tile.toml --only timing`` on the
result. The ECO took 32 minutes on six threads, most of it in detailed routing.

Where the margin went
---------------------

The tile repairs hold twice before routing, both times to 10 ps. After the tree the
placement estimate found 1,706 register inputs short and 1,702 delay cells were added.
At global route the estimate found 36 more, worst +6.4 ps, and 36 cells brought them to
+10.0 ps. With the routed extraction the worst path read +5.48 ps at FF, the same as
sign-off's +5.481 ps, and 33 register inputs were under 10 ps.

The worst path is a scan path from a stage-two lane register into the select chain. It
has no cell between the two flops, so all of its hold margin is clock skew. The lane
register hangs on the register tree and the chain flop on the tree behind its word's
clock gate, and the routed clock nets put the gated branch 11.4 ps after the register
branch, more than either estimate did.

.. code-block:: text

   u_stage2.g_lane[40].lane_q$_SDFF_PN0_/CLK             0.1194 (register tree)
   u_stage2.g_lane[40].lane_q$_SDFF_PN0_/QN              0.1489
   u_select_chain.g_chain_word[29].word[0]$_DFF_P_/SI    0.1490   data arrival time
   u_select_chain.g_chain_word[29].word[0]$_DFF_P_/CLK   0.1308 (behind u_gate.u_icg)
                                                         0.1435   data required time
                                                         0.0055   slack (MET)

The extraction of the ECO (OpenRCX with the kit's rules, one SPEF read into each corner)
agrees with sign-off's to 0.01 ps on this path. The gap is therefore between the
estimates and the routed tile, in the clock nets as much as in the data nets, and repair
on the routed database closes it.

Fix
---

``flow/pcn_tile/eco.tcl`` repairs hold on the routed tile against its own extraction with
a margin of 20 ps, legalises only the new cells, routes every net again from the
global-route guides and fills. The margin was set from the 1.0 figures. Routing the top
again in its own ECO cost 3.3 ps of hold (10 ps repaired, +6.7 ps at sign-off), and flat
timing read the tile's worst path 1.3 ps worse than the tile alone.

.. code-block:: text

   [INFO FLW-0941] routed: 33 register data pins under 10 ps of hold.
   [INFO FLW-0941] routed: 541 register data pins under 15 ps of hold.
   [INFO FLW-0941] routed: 1847 register data pins under 20 ps of hold.
   [INFO RSZ-0046] Found 1847 endpoints with hold violations.
   [INFO FLW-0940] repaired fast: setup 250.27 ps, hold 20.00 ps
   [INFO FLW-0942] 1559 new or resized cells.
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base variant (``release_1_0``)
     - Eco variant
   * - Sign-off hold at FF, func and shift
     - +5.5 ps
     - +16.1 ps
   * - Sign-off hold at SS
     - +9.8 ps
     - +37.0 ps
   * - Sign-off setup at SS, func
     - +47.4 ps
     - +48.1 ps
   * - Delay cells (HB*xp67)
     - 1,702
     - 3,261
   * - Design area and utilisation
     - 3,528 um2, 55%
     - 3,687 um2, 57%
   * - Router violations
     - 0
     - 0

Routing every net again gave back 3.9 of the 20 ps. The worst hold path is now a scan
path inside the probe register, ``u_probe_reg.probe_q[447]`` to ``probe_q[463]``, at
+16.1 ps in both modes. The release run 1.1 repeats this stage from an empty build
folder (release_1_1.rst).

Not checked here
----------------

Flat timing and the top were not run on this database. They are part of the release
run, in which flat setup at SS fell from +23.0 to -20.4 ps on paths through the delay
cells that this stage puts behind the tile's scan inputs, which the top drives with a
slow slew (release_1_1.rst).
