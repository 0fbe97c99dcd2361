Status outputs in the fabric reset
==================================

Run ``bench_status_reset``: the bench of commit ``4c0bab8`` on the RTL, on two spoiled
copies of rtl/pcn_regs.sv made outside the repository, and on the top's synthesis
netlist. No layout was built.

Check
-----

The bench's fabric-side monitor (``fabric_loop`` in tb/pcn_top_tb.sv) fails a run when
``stat_irq``, ``stat_bist_done`` or ``stat_bist_fail`` is not 0 at a ``fabric_clk`` edge
that follows an edge with ``fabric_rst_n`` low. That is every edge of the reset after its
first and the first edge after the release, as the interface specification states
(Reset of one domain alone). At a run's first reset the monitor waits one edge more,
since a netlist that starts from random values has seen no falling edge of
``fabric_rst_n``. ``reset_fabric`` sets ``IRQ_ENABLE`` to 0x0B and starts BIST while
armed before its first fabric reset, so ``stat_irq`` is 1 when that reset comes
(checked by ``irq_expect``).

Commands
--------

.. code-block:: text

   signoff run signoff/pcn_top.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/pcn_top.function
   # spoiled copy A: line 397 of rtl/pcn_regs.sv, "stat_irq_q <= 1'b0;" made "stat_irq_q <= 1'b1;"
   # spoiled copy B: stat_irq_q taken out of the reset branch, loaded with |(irq_status_q & irq_enable_q) in reset too
   signoff run signoff/pcn_top.toml -j 5 --only design,bench --out build/signoff/bench_mut

Result
------

On the RTL of ``4c0bab8``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 484 s
           note: survivor 91 (control): rtl/pcn_regs.sv:293: u_regs.arm_set inverted ...
           note: survivor 106 (control): rtl/pcn_pwr_ctrl.sv:84: the case match for 'if (!ack_sync && !pwr_on) begin' inverted ...

The mutant draw caught 30 of 30 and 18 of 20 control mutants, with the same survivors as
``release_1_3_b``.

.. list-table::
   :header-rows: 1

   * - Spoiled copy
     - Bench of ``ab9c7b9``
     - Bench of ``4c0bab8``
   * - A, reset value 1
     - 12 of 12 runs pass
     - 12 of 12 runs fail, at 9.370 ns in the first reset (10.186 and 10.359 ns in the
       reset runs): ``status outputs not at their reset value in fabric reset: stat_irq 1``
   * - B, no reset
     - 12 of 12 runs pass
     - ``reset_fabric`` fails at 19,018.359 ns, in its first fabric reset; the other 11
       runs pass, since none has ``stat_irq`` high when a fabric reset comes

Synthesis netlist
-----------------

In a clone of commit ``216e769`` after its CI run, which had built the top's synthesis
netlist (1_2_yosys.v), ``signoff run signoff/pcn_top.toml -j 8 --only gatesim`` ran the
bench with the monitor on that netlist. All 12 runs passed from seed1, seed2, seed3 and
all ones; the check itself ended in ERROR, 12 of 13 items, since the final netlist
(``eco/6_final.odb``) was not built:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 81 s
           error final/build: files.odb: there is no file build/pcn_top/results/asap7/pcn_top/eco/6_final.odb

Not run
-------

The monitor has not run on the final netlist, which needs the whole flow; the runs on
it are part of the next release run.
