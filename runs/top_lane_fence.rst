Lane output fence
=================

Runs ``top_lane_nofence`` and ``top_lane_fence``: the top through detailed placement
with two threads, with and without an exclusive placement region for the 512 lane output
registers and ``trace_valid`` at the east end of the spine. The region was built before
global placement and removed before detailed placement, since ``check_placement`` stops
with a region in place (``vector::_M_range_check``). Figures are from the func SDC at SS
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Lane ports
     - Read data to output register
     - Register x (um)
   * - ``top_lane_nofence``
     - +191.2 ps
     - 0
     - +208.1 ps
     - +648.4 ps
     - 108 to 360
   * - ``top_lane_fence``
     - +157.3 ps
     - 0
     - +364.5 ps
     - +514.6 ps
     - 364.6 to 369.9

With the fence each tile's registers sat beside their pins, 4.6 to 9.9 um from the die
edge, and detailed placement moved cells by at most 6.0 um. The worst path then became
the lane enable into the output AND gates. We keep the registers where the placer puts
them and changed the plan instead, because the lane ports already meet their budget by
208 ps. The fence was not taken through the clock tree or routing, and its script is not
in the flow.
