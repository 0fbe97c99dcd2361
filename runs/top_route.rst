Top routing
===========

Runs ``top_route_offgrid`` and ``top_route``: the top from the clock tree of ``top_cts``
through global and detailed routing.

Lane pins off the M4 tracks
---------------------------

Global routing of ``top_route_offgrid`` had no overflow (5.3% of the resources used,
325,192 um of wire), and repair at global route left mission mode as it was after the
tree. Detailed routing then stopped after its first pass:

.. code-block:: text

   Error: trace_lane[35] 1 pin not visited #guides = 12
   ...                                  (384 of the 513 lane and valid pins)
   [ERROR DRT-0206] checkConnectivity error.

The floorplan script spread the 513 east pins over the spine at a pitch of four M4
tracks, but counted that pitch from the spine's top edge, which lies between two tracks.
The router warned that no track passed through the centre of the west pins as well
(DRT-0422), and found no access to three quarters of the east pins. The pins are now
snapped to the M4 track grid (first track at 0.012 um). The next run passed the first
detailed-routing pass with every pin connected.

SRAM clock pins
---------------

A macro clock pin loads 25 fF. Hung on the nearest register leaf after the tree, it
raised that leaf's slew to about 110 ps at the slow corner (estimate with placement
parasitics), against the 60 ps that sign-off allows at the typical corner. Each SRAM
clock pin now gets a BUFx12 of its own beside the macro, driven from that leaf.

Scan exceptions
---------------

The scan shift simulation of the stitched top found 16 synchronizer flops off the
chains that belong on them. Synthesis names every stage of a ``pcn_sync``
``sync_q[0][i]``, so the name pattern for first stages matched all 28 flops. The swap
now finds a first stage by its D input, which no flop of its own synchronizer drives,
and keeps 22 flops off scan: the ten with an asynchronous set or clear and the twelve
first stages. The run with the pin fix was stopped during detailed routing so that the
next full run carries this fix.

Probe pins on the tile's layers
-------------------------------

The run with the first two fixes (``top_route_m5_probes``) stopped converging in
detailed routing at about 1,210 violations, all at the probe ports on the north and
south die edges:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7114.    (pass 0)
   [INFO DRT-0199]   Number of violations = 1322.    (pass 3)
   [INFO DRT-0199]   Number of violations = 1210.    (pass 10)
   violation type: Lef58EolKeepOut   srcs: net:probe[4754] net:probe[4755]  on Layer M5
   607 Lef58EolKeepOut, 601 Metal Spacing

The tile's probe pins alternate between M5 and M3, 0.084 um apart, but the floorplan
put every probe port on M5 over its tile pin, so neighbouring ports broke the M5
end-of-line and spacing rules. Each port now takes its tile pin's layer and width.

Not checked here
----------------

DRC, LVS, antennas, IR drop and timing on extracted parasitics are judged by the
sign-off run on the routed top.
