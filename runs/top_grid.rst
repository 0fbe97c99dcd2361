Top power grid
==============

Runs ``top_ir_floorplan`` and ``top_grid_mesh``: the static drop of the top at 1.25
times peak load with the 48 bumps of the integration notes as the only sources, first
on the flow's grid and then on a redesigned grid put on the same databases. The
analysis is scripts/ir (``make ir-floorplan``), with M8 and M9 at sign-off's 0.01
kOhm/um, each tile at 21.51 mW (its peak of 17.21 mW times 1.25), each SRAM at 5 mW and
the top's cells from OpenSTA at peak activity. The limit is the top's share of the
specification's 3%, 2.5% at 1.25 times peak.

Flow grid
---------

The flow's grid put one M9 strap under each bump column, alternating supply and ground
by column, and M8 straps in pairs every 25 um. The bump map is a checkerboard, so 24 of
the 48 bumps had no M9 strap of their own net under the pad. VDD_PRB was in one piece
for each tile row and VSS in one for each band, joined only through the bumps, which
``check_power_grid`` fails.

.. code-block:: text

   net      island   drop mV  drop %  limit %  verdict   (3_place.odb)
   VDD      VDD         49.3    7.04      2.5   FAIL
   VDD_PRB  south       46.7    6.67      2.5   FAIL
   VSS      spine       50.0    7.15      2.5   FAIL

Even with M8 and M9 at a tenth of their resistance the drop stayed at 2.8 to 4%, since
each bump reached the mesh through one or two vias and current ran 50 um along 1.6 um
M8 straps.

Redesigned grid
---------------

The trial grid keeps the lower layers and changes the upper ones:

- M9 is an even array of 1.6 um straps, 19 slots to a bump column, alternating the
  band's supply and VSS, so that nine slots lie under every 24 um pad and four or five
  of them carry the bump's own net. One slot in each spine column carries VDD_PRB from
  one tile row to the other, and patches join each net's straps across the band edges.
- M8 straps of 1.6 um every 2.6 um across each band.
- M7 supply and ground pairs every 5.37 um over the tile rows and the strips, and every
  10.75 um in the spine, one pair over the middle of each SRAM.
- Dense M5 straps over each SRAM's M4 supply rails, 1.5 um clear of its signal pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Flow grid, placed
     - Trial grid, placed
     - Trial grid, after the tree
   * - VDD
     - 7.04%
     - 1.755%
     - 1.664%
   * - VDD_PRB
     - 5.42 / 6.67% (two pieces)
     - 1.208%
     - 1.208%
   * - VSS
     - 5.30 / 6.21 / 7.15% (three pieces)
     - 1.610%
     - 1.692%

``check_power_grid`` passes VDD, VDD_PRB and VSS on the trial grid, and fails VDD_PRB
and VSS again when the band patches are removed. The grid takes 12.3% of the M7 tracks
in the spine (13.3% before), 25% over the strips and 20% in the end columns and
channels.

Routed
------

The trial grid became the flow's grid (``flow/pcn_top/pdn.tcl``), with the feed points
written again from it. On the flow's own placement it read 1.61% on VDD, 1.21% on
VDD_PRB and 1.84% on VSS (run ``top_mesh_grt``), and global routing had no overflow with
0.08% of M7 used. The routed top of ``top_route_mesh`` used 340 um of M7 wire in all, and
sign-off's grid, drc and ir pass on it (runs/top_route_mesh.rst).
