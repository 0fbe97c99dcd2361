Probe hold at the tile pins
===========================

Run ``strip_hold``: flat timing of the closing run's final netlists and sign-off SPEF
(``top_route_mesh``) in OpenSTA, func mode, once as built and once with the cell of the
8,192 probe strip buffers swapped by ``replace_cell`` from ``BUFx2_ASAP7_75t_L`` to
``HB4xp67_ASAP7_75t_L``. The swap kept the routed wires and their SPEF, so the swapped
buffers' new pin positions are not in it. For each tile probe pin the slack was read at
its load inside the tile.

Cause
-----

As built, hold at FF failed at the probe pins of every tile, by up to 12.6 ps
(``probe[4107]`` into ``u_tile_4/u_probe_reg.probe_q[11]``). Sign-off times the top with
the tile's Liberty view and passes the same pins. The view's hold constraint on
``probe[11]`` is 73.0 ps, and the tile alone, timed in OpenSTA at FF from its clock
port, needs 82.2 ps. The view does not carry the 5% derates of the tile's own clock and
data paths, and it is written with a sharp edge at the clock pin. With a 25 ps edge
there the written constraint rose to 78.4 ps. At the top the tile's clock pin is reached
over a top wire, and the first tile buffer took 38.9 ps there against 16.2 ps alone.

The top can't repair these paths, because the strip buffers and their nets are kept from
being touched. The tile closes its probe hold for 8 ps, the delay of a BUFx2 at FF.

Fix
---

The strip buffer becomes an ``HB4xp67_ASAP7_75t_L``, which takes about 27 ps at FF where a
BUFx2 takes 10. Its output slew is no worse than the BUFx2's, so the tile's driving-cell
model stays. It needs 0.378 um of row against 0.27 um, and the strips still hold every
buffer within 0.051 um of its port (floorplan of commit ``b8953fd``).

.. list-table::
   :header-rows: 1

   * - Strip cell
     - Probe pins with hold below 0 / 10 ps at FF
     - Worst probe hold at FF
     - Worst probe setup at SS
     - Worst hold at FF, whole design
   * - ``BUFx2_ASAP7_75t_L`` (as built)
     - 1,061 / 5,713 of 8,192
     - -12.6 ps
     - +209.0 ps
     - -12.6 ps
   * - ``HB4xp67_ASAP7_75t_L`` (swapped)
     - 0 / 0
     - +14.3 ps
     - +109.2 ps
     - +4.5 ps, inside ``u_tile_4``

The whole design's setup at SS stayed at +22.8 ps, which is not on a probe path. The
swap was not legalized, routed or extracted here. The release run builds it from the
flow.
