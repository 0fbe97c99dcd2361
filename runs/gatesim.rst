Gate-level simulation
=====================

Runs ``top_gatesim`` and ``tile_gatesim``: the ``pcn_top`` testbench on the
synthesized netlist and on the routed netlist of each level, every
run from three random starts and from all ones, as the gatesim check runs it. On the
tile level only ``u_tile_0`` is a netlist and the rest of the top is RTL.

Failure
-------

Before the fix every run failed on both top netlists, although the rtl and equiv checks
prove them equal to the RTL. The ``ahb`` run failed in its first burst of reads, and every
other run hung on a write to ``0x02C``:

.. code-block:: text

   BENCH FAIL read of DELAY0, script step 8 returned 0x50434e01, expected 0x00000000 under mask 0xffffffff (run ahb, 213.670 ns, trace cycle 214)
   BENCH FAIL transfer at 0x02c held for more than 200 cycles (run workload, 19501.370 ns, trace cycle 19501)

With ``+verbose`` the reads were not out of step. ``DELAY0`` (``0x020``) returned the
``ID`` value and ``DELAY7`` (``0x03C``) returned ``IRQ_ENABLE`` (``0x1F``), while the
other delays read 0 as expected. Every address with ``ahb_haddr[5]`` set was decoded as
the address without it. The hung write is the same fault, since ``DELAY3`` (``0x02C``)
decoded as ``ARM`` (``0x00C``) is a held write that waits for the trace side.

First divergent cycle
---------------------

The AHB ports were printed on every ``fabric_clk`` edge in the RTL run and in the run on
the synthesized netlist, with the same seed and start. Apart from the outputs before
reset (random starts), the first difference is the read data at edge 43, the data phase
of the ``DELAY0`` read whose address was taken at edge 42 (165.370 ns):

.. code-block:: text

   RTL    EDGE 43 169.370 ns sel=1 addr=024 trans=11 write=0 ready=1 readyout=1 resp=0 rdata=00000000
   synth  EDGE 43 169.370 ns sel=1 addr=024 trans=11 write=0 ready=1 readyout=1 resp=0 rdata=50434e01

Every gate in the cone of ``u_ahb_slave.ahb_hrdata[0]`` was printed at edge 42 and
recomputed from its inputs. One gate disagreed: the NOR2 ``_15142_``
(``~ahb_haddr[5] & ~|ahb_haddr[11:7]``) still held 1, its value for address ``0x01C``,
although ``ahb_haddr`` had changed to ``0x020`` at 161.670 ns.

Cause
-----

The bench class drives the design's inputs through its virtual interface. In the model
that Verilator 5.046 builds from the netlist, the gate above is assigned only in the
start-up settle code, and the input-combinational phase, where logic that reads only
inputs belongs, sets triggers and evaluates nothing. Gates that read only interface
variables therefore keep their start-up value. Logic that also reads a register output
is evaluated with that register and stays correct.

The RTL has no such logic. Each use of ``ahb_haddr`` shares an expression with
``state`` or ``addr_q`` (the ``READ_HOLD`` multiplexer and the access checks), so the
RTL bench passed. Synthesis split the address decode into gates, and some of them read
the address bits alone. The bench's own sampling and drive timing played no part: the
AHB signals change 0.3 ns after ``fabric_clk`` and the probes 0.1 ns after
``trace_clk``, and the hready multiplexer and the interconnect registers are module
processes that were not involved.

Fix
---

The bench module now connects the design to copies of its inputs (resets, probes, AHB
inputs and ``prb_pwr_ack``), which one process of the module writes with nonblocking
assignments whenever an interface variable changes. A copy changes in the same time
step as the bench's drive, so no drive or sampling time moved, and no check of the
bench changed. The process copies at time 0 before it first waits, so random and
all-ones starts of the interface variables reach the design as they stand until the
bench drives them, as before. The RTL was not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - gatesim, top, synthesized netlist
     - 0 of 12 runs pass
     - 12 of 12 from every start
   * - gatesim, top, routed netlist
     - 0 of 12 runs pass
     - 12 of 12 from every start
   * - gatesim, tile, both netlists
     - 3 of 3 runs pass
     - 3 of 3 from every start
   * - bench (RTL), top
     - 12 of 12
     - 12 of 12
   * - bench (RTL), tile
     - 3 of 3
     - 3 of 3
   * - mutants, top
     - 30 of 30 caught, control 19 of 20
     - 30 of 30 caught, control 19 of 20 (same survivor)

The pending row of the top's gatesim check is removed, since nothing fails under it.

Probe activity in the power run
-------------------------------

The power check counts toggles through a sampler that reads groups of 64 nets, and
the same fault hid the probe ports from it. In the tile's power run 960 of the 1,024
probe ports had no toggle. Only ``probe[0]`` to ``probe[56]`` and ``probe[1017]`` to
``probe[1023]`` counted, the two groups that also hold pins driven from registers. The
tile's input registers still took every probe value, which is why the tile's gatesim
passed.

With the fix, and with the power window set to the toggle phase of the workload
(``peak_from_ns`` to ``peak_to_ns``, 2,000 cycles), every probe port and every lane port
of the tile toggles once a cycle.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - Whole workload, before
     - Toggle phase, after
   * - Probe ports with toggles
     - 64 of 1,024
     - 1,024 of 1,024, at 1 per ns
   * - Annotated pins
     - 100% of 99,699
     - 100% of 99,699
   * - Power
     - 9.938 mW
     - 16.17 mW
   * - Static drop on VDD
     - 0.296%
     - 0.519% (limit 0.4%)

The 16.17 mW at peak is below the 17.21 mW that the grid analysis of the top assumes
for each tile, but the tile's drop on VDD now exceeds its 0.4% share.

The top's power run over the same window gives 184.1 mW on the routed top. It counts
each tile at 9.938 mW, the figure of the tile's last recorded sign-off run over the whole
workload, so with the tile at its peak the top would be about 49.9 mW higher.

Not checked
-----------

The Verilator behaviour was read from the generated model of this design and not
reduced to a small case, and a small interface and class test did not show it.

The top's IR check at the new window did not run on the present routed top. A source
point of the top's IR sources (M9 at 54.352, 111.04) lies on no VDD wire,
and VDD_PRB and VSS are not in one piece on the flow grid. Its figure waits for the
replaced grid.
