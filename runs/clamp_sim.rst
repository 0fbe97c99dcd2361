Clamp simulation on the release netlist
=======================================

Run ``release_1_0``, step ``clamp-sim``: ``make clamp-sim`` with the top's final ECO
database. scripts/xsim/clamp_sim.py writes the netlist from the database and simulates
it in Icarus with the kit's Verilog models and every tile replaced by a stub whose
outputs are all X. The bench (scripts/xsim/pcn_clamp_tb.sv) goes through power-up and
power-down by the AHB registers and reads ``STATUS``. With isolation asserted every lane,
``trace_valid``, status and scan output must be known in every ``trace_clk`` cycle.

.. code-block:: text

   python3 scripts/xsim/clamp_sim.py --design build/pcn_top/results/asap7/pcn_top/eco/6_final.odb
   design: netlist build/xsim/netlist/top/6_final.v, tiles as the all-X stub
   PASS clamp: 2572 trace_clk cycles checked (1128 before power-up, 1444 after power-down),
     98 STATUS reads, clamp outputs unknown in 340 released cycles

The 340 released cycles are those with isolation released, where the stub's X reaches
the clamp outputs as it must.

Spoiled inputs
--------------

``make xsim-mutants CLAMP_DESIGN=<the same database>`` builds two spoiled netlists from
it, each with one clamp gate's enable tied high, and requires both to fail. The reset
check's spoiled RTL is run with them.

.. code-block:: text

   mutant: pin A of u_clamp_3.g_bit[0].u_and (net3472) tied high
   2400.2 ns: 1 scan_out bits are unknown after 600 preload cycles
   FAIL clamp: 2572 unknown samples, 0 bus or power errors, 1 scan_out bits unknown after the preload, ...
   mutant: pin B of u_clamp_3.g_bit[68].u_and (net3465) tied high
   FAIL clamp: 2572 unknown samples, 0 bus or power errors, 0 scan_out bits unknown after the preload, ...
   mutant: pcn_regs.sv without the reset of bist_done_q
   FAIL reset X (fabric_first): 1200 unknown samples in 1200 trace_clk cycles, unknown after reset: stat_bist_done
   FAIL reset X (trace_first): 1200 unknown samples in 1200 trace_clk cycles, unknown after reset: stat_bist_done
   PASS xsim mutants: every mutant was caught

The spoiled netlists are made by the script from the final netlist on each run, and are
not kept as files. The tile side of the clamps is not simulated here: the stub stands for
every tile output, which is the case that isolation must cover.
