Runs
====

One row for each run that decided something. Timing is in ps at the slow corner for
setup and the fast corner for hold; before the clock tree, clocks are ideal. Overflow
and DRC are counted only after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - ``tile_k8``
     - tile, K = 8
     - detailed placement
     - +32.2
     - 0
     - -0.7
     - not routed
     - not routed
     - die 79.5 x 93.2 um, 27,969 cells
     - k_choice.rst, tile_trial_place.rst
   * - ``tile_k7``
     - tile, K = 7, with SLVT
     - detailed placement
     - +28.3
     - 0
     - -0.6
     - not routed
     - not routed
     - die 75.6 x 88.6 um, 25,605 cells, 25.4% SLVT
     - k_choice.rst
   * - ``tile_k7_lvt_rvt``
     - tile, K = 7
     - detailed placement
     - +24.6
     - 0
     - +0.8
     - not routed
     - not routed
     - die 76.1 x 89.1 um, 25,492 cells
     - tile_trial_place.rst
   * - ``tile_route``
     - tile, K = 7
     - GDS, SIGNOFF PASS
     - +37.9
     - 0
     - +5.0
     - 0
     - 0 router violations, drc passed on 36 of 72 windows
     - die 76.1 x 89.1 um, 27,935 cells, 54.9%
     - tile_route.rst
   * - ``top_trial_place``
     - top, tiles as placed views
     - detailed placement
     - +193.4
     - 0
     - -15.7 (SRAM pins, before the tree)
     - not routed
     - not routed
     - die 374.5 x 290.8 um, 22,353 cells and 5,302 taps
     - top_trial_place.rst
   * - ``top_cts_scan_en``
     - top, routed tile views, 33 chains
     - clock tree, stopped
     - -518 (``scan_en`` at 1 GHz)
     - -18136
     - not repaired
     - not routed
     - not routed
     - not measured
     - top_cts.rst
   * - ``top_cts``
     - top, ``scan_en`` held to ten cycles in the flow
     - clock tree and repair
     - +36.9 (mission mode)
     - 0
     - +2.7
     - not routed
     - not routed
     - 24,555 cells and 5,302 taps, 1,305 hold buffers, 5.6% SLVT
     - top_cts.rst
   * - ``top_cts_balance``
     - top, tree with ``-balance_levels``
     - clock tree and repair
     - same as ``top_cts``
     - 0
     - same as ``top_cts``
     - not routed
     - not routed
     - same as ``top_cts``
     - top_cts.rst
   * - ``top_route_offgrid``
     - top, routed tile views
     - detailed routing, stopped
     - +36.9 (mission mode, before routing)
     - 0
     - +2.7
     - 0
     - 384 lane pins without access
     - 24,681 cells and 5,302 taps
     - top_route.rst
   * - ``top_route_m5_probes``
     - top, lane pins on tracks
     - detailed routing, stopped at pass 11
     - not extracted
     - not extracted
     - not extracted
     - 0
     - about 1,210 M5 markers at the probe ports
     - not measured
     - top_route.rst
   * - ``top_route``
     - top, probe ports on the tile's pin layers
     - GDS, SIGNOFF OPEN
     - +164.7
     - 0
     - -0.8
     - 0
     - 0 router violations, 6,489 V6 markers in the deck
     - die 374.5 x 290.8 um, 24,633 cells, 54.6%, 5.5% SLVT
     - top_signoff.rst
   * - ``top_grid_mesh``
     - top, redesigned grid on copies of ``top_route``'s placed and tree databases
     - IR analysis only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - drop 1.21 to 1.69% at 1.25 times peak
     - top_grid.rst
   * - ``top_mesh_grt``
     - top, the mesh as the flow's grid
     - global routing
     - not recorded
     - not recorded
     - not recorded
     - 0 (M7 0.08% used, 1.5% of its resource taken by the grid)
     - not routed
     - drop 1.61% VDD, 1.21% VDD_PRB, 1.84% VSS at 1.25 times peak on its placement
     - top_grid.rst, top_route_mesh.rst
   * - ``top_lane_nofence``, ``top_lane_fence``
     - top, lane output registers free or fenced at the east end
     - detailed placement
     - +191.2, +157.3 (ideal clocks)
     - 0
     - not repaired
     - not routed
     - not routed
     - not measured
     - top_lane_fence.rst
   * - ``tile_mesh_centred``
     - tile, M6 strap pairs centred
     - GDS, SIGNOFF PASS at peak load
     - +47.4
     - 0
     - +5.5
     - 0
     - 0
     - 27,934 cells, IR 0.28% at 16.18 mW
     - top_route_mesh.rst
   * - ``top_route_mesh``
     - both levels, ``make signoff`` with the ECO stage
     - GDS, SIGNOFF PASS at both levels
     - +159.7
     - 0
     - +4.5
     - 0
     - 0
     - 24,940 cells, 54.6%, 3.84% SLVT, IR 1.74% at peak
     - top_route_mesh.rst
   * - ``strip_hold``
     - both levels flat, probe strip cell swapped in OpenSTA
     - timing only, on the routed netlists of ``top_route_mesh``
     - +22.8 (flat)
     - 0
     - -12.6 as built, +4.5 swapped (flat)
     - not rerouted
     - not rerouted
     - 8,192 strip buffers, 0.378 um each
     - strip_hold.rst
   * - ``release_1_0``
     - both levels, ``make signoff`` from an empty build folder, commit ``49ce8e7``
     - GDS, SIGNOFF PASS at both levels, every own check passes
     - +137.7
     - 0
     - +6.7 (flat +4.2)
     - 0
     - 0
     - 24,948 cells, 54.9%, 3.88% SLVT, IR 1.92% at peak
     - release_1_0.rst, ir_final.rst, clamp_sim.rst
   * - ``release_1_0_rebuild``
     - both levels, ``make signoff`` of commit ``6b7c3e5`` from an empty build folder
     - both sign-offs (SIGNOFF PASS), then stopped by hand before the own checks
     - +137.7
     - 0
     - +6.7 (tile +5.5)
     - 0
     - 0
     - the tile's databases bit for bit as in ``release_1_0``; the databases of the IR
       reconciliation and of the tile hold ECO
     - ir_final.rst, tile_hold_eco.rst
   * - ``tile_hold_eco``
     - tile, hold repaired on the routed database with a 20 ps margin
     - GDS, sign-off timing only
     - +48.1
     - 0
     - +16.1
     - 0
     - 0
     - 3,261 delay cells (1,702 before), 57% utilisation
     - tile_hold_eco.rst
   * - ``release_1_1``
     - both levels, ``make signoff`` from an empty build folder, commit ``8824ab6``
     - GDS, SIGNOFF PASS at both levels; flat timing misses setup at SS
     - +134.6 (flat -20.4)
     - 0 (flat -25.7)
     - +14.3 (tile +16.1, flat +14.3)
     - 0
     - 0
     - 25,771 cells, 54.9%, 3.77% SLVT, IR 1.73% at peak
     - release_1_1.rst, tile_hold_eco.rst
   * - ``shift_sdc_trial``
     - both levels, sign-off's timing checks on the ``release_1_1`` databases with the new
       shift SDC
     - sign-off ``sdc``, ``exceptions``, ``constrained``, ``electrical``
     - not timed
     - not timed
     - not timed
     - as ``release_1_1``
     - as ``release_1_1``
     - tile ``sdc`` failed on the ``scan_en`` shift budget, then passed with the scan budget
     - release_1_2.rst
   * - ``top_slew_trial``
     - top with the slew limits and new views on the 1.1 tile, repair to 0 ps of setup
     - detailed route
     - +68.9 at the tile scan inputs (global route +0.1)
     - 0
     - not timed
     - 0
     - not checked
     - the top's repair margin of 20 ps
     - release_1_2.rst
   * - ``release_1_2``
     - both levels, ``make signoff`` from an empty build folder, commit ``7500964``
     - GDS, SIGNOFF PASS at both levels, every own check passes, flat timing within its 10 ps margins
     - +105.9 (flat +98.1)
     - 0 (flat 0)
     - +10.3 (tile +16.1, flat +10.6)
     - 0
     - 0
     - 25,578 cells, 54.9%, 3.78% SLVT, worst tile pin 205.2 ps at SS
     - release_1_2.rst
   * - ``eco_changed_nets``
     - tile ECO of ``release_1_2`` with only the changed nets unrouted
     - detailed route, crashed in its first iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 860 nets broken
     - the ECO keeps routing every net again
     - hold_cells.rst
   * - ``eco_margin_12``
     - tile ECO of ``release_1_2`` at a 12 ps margin
     - ECO detailed route and extraction
     - +45.2
     - 0
     - +11.1 (12.0 repaired)
     - 0
     - 0
     - 180 new or resized cells; reroute loss 0.9 ps
     - hold_cells.rst, plan Hold margins
   * - ``hold_trial_1``
     - tile, chains ordered by clock branch, ECO at 14 ps, commit ``14d91d5``
     - GDS, sign-off timing only
     - +44.3
     - 0
     - +10.8
     - 0
     - 0
     - 1,431 delay cells (3,261 in ``release_1_2``), 310 in the ECO; reroute loss 3.2 ps
     - hold_cells.rst, hold_trial_1.png
   * - ``release_1_3_a``
     - both levels, ``make signoff`` from an empty build folder, commit ``14d91d5``
     - GDS; SIGNOFF FAIL at both levels (routing, DRC, LVS: patches lost to an extraction
       before the ECO wrote its database)
     - tile +44.3, top +114.5
     - 0
     - tile +10.8, top +11.0
     - 0
     - sign-off: Min_Area and Corner_Spacing in thousands, 4 and 3 wires missing from the GDS
     - 1,431 delay cells a tile (3,261), 27,661 tile cells (29,493)
     - release_1_3_a.rst, release_1_3_a.png
   * - ``eco_patch_fix``
     - tile ECO of commit ``0b10e88`` on the routed tile of ``release_1_3_a``
     - GDS, whole tile sign-off
     - +44.3
     - 0
     - +10.8
     - 0
     - 0: routing, DRC and LVS pass
     - 1,431 delay cells; only ``record`` fails, against release 1.2's recorded cell area
     - release_1_3_a.rst
   * - ``release_1_3_b``
     - both levels, ``make signoff`` from an empty build folder, commit ``dd7a6cb`` moved to
       ``4d14368`` and ``12efbbf``, started three times (SETTLE exit, isolation crossing
       reason, tile hold change, top sign-off patience)
     - GDS, SIGNOFF PASS at both levels, every own check passes, flat timing within its 10 ps margins
     - +102.3 (tile +44.3, flat +94.6)
     - 0 (flat 0)
     - +13.1 (tile +10.8, flat +10.8)
     - 0
     - 0
     - 25,703 cells, 54.9%, 6.98% SLVT; tile 27,661 cells, 54.03%, 1,431 delay cells
     - release_1_3_b.rst, release_1_3.png, release_1_3_tile.png
   * - ``top_signoff_crossing``
     - top, sign-off configuration of ``f117521`` on the databases of ``release_1_3_b``
     - sign-off only, SIGNOFF PASS (29 checks, ``record`` judged)
     - +102.3
     - 0
     - +13.1
     - 0
     - 0
     - same as ``release_1_3_b``
     - top_signoff_crossing.rst
   * - ``bench_status_reset``
     - top RTL and synthesis netlist, bench of ``4c0bab8`` and two spoiled copies of the register block
     - bench, coverage and mutants on the RTL, gate-level runs on the synthesis netlist; no layout
     - not built
     - not built
     - not built
     - not built
     - not built
     - 30 of 30 and 18 of 20 control mutants caught; both spoiled copies fail
     - bench_status_reset.rst
