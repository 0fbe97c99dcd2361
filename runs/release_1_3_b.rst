Release run 1.3, second attempt
===============================

Run ``release_1_3_b``: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a new
clone of commit ``dd7a6cb`` with an empty build folder, started at 13:27. At 14:40, during
the tile's routing, the clone was moved forward to ``4d14368``. The commits between change
the testbench and its list of runs, the documents and the formal proofs, and no input of
either flow, so no stage was redone. The run did not finish in the session. It ended in the top's ECO, which had repaired hold
and was routing every net again when the session stopped, so the top has no final
database, and the hand-off, both sign-offs of the loop and the own checks did not run.
Release 1.2 stays the current release.

What the commit changes against ``release_1_2``
-----------------------------------------------

- Power-state machine (rtl/pcn_pwr_ctrl.sv, ``dd7a6cb``): ``PWR.on`` = 0 ends SETTLE while
  the synchronized ack is low, with the request low, to WAIT_ACK_LOW (design review
  DR-28). In release 1.2 a rail lost during the settle count holds the block in SETTLE
  until ``fabric_rst_n``.
- The crossing from the isolation enable to the delay-line write registers and the
  read-back capture keeps its ``static`` entry, now with the reason that holds (DR-29).
  The flow SDC's comment and the plan's crossing table say the same.
- The tile's hold delay cells (DR-27): scan chains ordered by clock branch and the tile
  ECO's margin of 14 ps, as in ``release_1_3_a``, with both ECO stages writing their
  database before the extraction that reports the reroute loss (``0b10e88``).

The tile's RTL, the constraints, both outlines and every margin of sign-off and flat
timing are those of ``release_1_2``.

Tests of the change
-------------------

The bench keeps sign-off's twelve runs; two of them now hold two tests each.

- ``settle_rail_loss`` (in the run ``power_faults,settle_rail_loss``): the ack falls 2, 17,
  33 or 50 cycles into SETTLE, at 0.4, 1.9 or 3.3 ns after a ``fabric_clk`` edge, and
  ``PWR`` = 0 follows ten cycles later. Each of the twelve cases must reach OFF through
  WAIT_ACK_LOW with the request low and no ``pwr_error``. On the RTL before ``dd7a6cb``
  it fails:

  .. code-block:: text

     BENCH FAIL power state 0 not reached, last 2 (PWR.on = 0 after the rail was lost in SETTLE)
     (run settle_rail_loss, ack lost 2 cycles into SETTLE, 0.4 ns after a fabric_clk edge, ...)

- ``iso_capture`` (in the run ``power,iso_capture``): isolation raised during a capture,
  by an ack error and by ``fabric_rst_n``, at each sixteenth of the ``trace_clk`` cycle,
  with delay 0 on every tile and on one tile. ``trace_valid`` must be low in every word
  from the fourth ``trace_clk`` edge after isolation rises, and every valid word is
  checked lane by lane. First edge with ``trace_valid`` low, phases 0 to 15:

  .. code-block:: text

     ack error,    delay 0 on every tile: 4 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3
     ack error,    delay 0 on one tile:   4 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3
     fabric_rst_n, delay 0 on every tile: 3 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
     fabric_rst_n, delay 0 on one tile:   3 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2

  At phase 0 isolation rises on a ``trace_clk`` edge and the design meets the bound
  exactly. A scratch copy with a three-stage isolation synchronizer failed the test on
  that phase; it was not kept.
- ``make pwr-proofs`` proves ``pcn_pwr_ctrl`` against the interface's state table, its
  transitions and the exits on ``PWR.on`` = 0, and ``make pwr-proofs-bad`` shows it
  failing on mutant 106 (step 69, isolation still asserted in RELEASE) and on the machine
  without the SETTLE exit (step 4).

Sign-off's function checks at ``4d14368``, in CI (``.ci/run`` from a clean clone with an
empty HOME, 54 minutes beside this run):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 586 s
         note: survivor 91 (control): rtl/pcn_regs.sv:293: u_regs.arm_set inverted ...
         note: survivor 106 (control): rtl/pcn_pwr_ctrl.sv:84: the case match for
               'if (!ack_sync && !pwr_on) begin' inverted, in the logic of u_pwr_ctrl.iso_next

All mutants 30 of 30, control mutants 18 of 20 (bar 70%), line and branch coverage
99.3% and 98.3%. Mutant 91 is the one that ``make mutant-proofs`` proves equivalent.
Mutant 106 changes isolation only outside ON while the tile reset holds every lane at 0,
and the bench's supply never falls, so no port shows it; the state-table proof is its
test. ``signoff run --only gatesim`` on this run's top synthesis netlist passed every run
from the three random starts and from all ones (the final netlist did not exist yet).

Tile
----

The tile's databases repeat those of ``release_1_3_a``: the ECO repaired hold at FF to
+14.00 ps with 310 new or resized cells, and read +10.76 ps on the new routes; setup at SS
went from +53.57 to +41.98 ps on the ECO's own extraction. The GDS merge joined no wire.
``signoff run signoff/pcn_tile.toml`` on this run's tile, outside the ``make signoff``
loop and with its own output folder:

The tile's sign-off outside the loop, which judges ``record`` against release 1.2's
recorded figures because it ran without ``--record``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  gatesim      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       17 of 18 items passed
         fail cell_area_um2: 3472.3, recorded as 3658.7 (within 73.2)
   SIGNOFF FAIL pcn_tile (not signed off): 26 passed; failed: record

Setup +44.3 ps at SS, hold +10.8 ps at FF, 16.29 mW at peak, 3,472.3 um² of cells: the
figures of ``release_1_3_a`` and ``eco_patch_fix``. ``record`` fails only because the
recorded area is release 1.2's, 5% above this tile's; a release run with ``--record``
writes the new figures.

Layout picture: runs/release_1_3_tile.png, drawn by flow/common/layout_png.py from a DEF
of the tile's final database. No picture of the top is made, since it has no final
database.

Run times
---------

On this machine (15 cores at 2.0 GHz) the tile took 73 minutes from synthesis to its
routed database and 51 for its ECO, with CI and a function run beside it. The top's views
and synthesis started at 15:36, global placement ended at 16:00, the tree at 16:13 and
global routing at 16:21; detailed routing ran alone from 16:21 to 17:45
(0 violations, 0 overflow at global routing). The routed top read setup +100.5 ps at SS
and hold +1.7 ps at FF before its ECO, which repaired hold to +16.0 ps with 990 new or
resized cells (938 in ``release_1_3_a``, 868 in ``release_1_2``) and began routing
every net again at 17:55. ``release_1_2`` took
4 hours 5 minutes in all on an earlier machine, where the top's detailed routing took
less than half as long.

Not run
-------

The top's ECO and GDS, the hand-off, both sign-offs inside the loop, flat timing, the
level checks and gap, the tile pins, the scan and four-state simulations and the IR
report did not run, so none of the figures of release 1.2's table is replaced.
