Top sign-off with the isolation crossing restated
=================================================

Run ``top_signoff_crossing``: ``make top-signoff SIGNOFF_JOBS=10`` at commit ``f117521``,
in the clone of release run ``release_1_3_b`` on its final databases. No database was
built again. The run took 71 minutes, with a CI run beside it.

Cause
-----

The release's configuration listed the crossing from the isolation enable
(``u_pwr_ctrl.iso_q``) to the delay-line write registers and the configuration engine's
read-back register as one ``static`` entry. Its reason said that a word taken from a
clamp as it changes is cleared before it reaches the read-data register or
``trace_lane``. That holds for the delay-line words and ``iso_capture`` tests it. It does
not hold for the read-back word. An ack error does not stop a word that is shifting,
the held ``CFG_DATA`` write ends with OKAY, and ``pcn_regs`` copies the word into
``CFG_READBACK`` with 0 in every bit taken after the clamp closed. This was read from
rtl/pcn_cfg_engine.sv and rtl/pcn_regs.sv and was not simulated. Sign-off takes a ``static`` or ``other`` entry on its reason
alone, so the reason must be true of every endpoint it names.

Fix
---

Only signoff/pcn_top.toml changed. The crossing is now two entries of scheme ``other``,
since both reasons say that the source changes while it is sampled:

- ``u_delay_line_*.wdata_q`` keeps the release's reason, without the read-back register.
- ``u_cfg_engine.readback`` says that its word is not cleared and why no user relies on
  it. The chains are lost with the rail and reloaded after the error. The bit taken at
  the clamp's change settles in the read-back register before the acknowledge has
  passed its three-stage synchronizer and the fabric copies the word. After
  ``fabric_rst_n`` the next word replaces all 32 bits before any copy. The entry says
  that it is argued and not tested at the ports.

The plan's crossing table has a row for each, and DR-29 in the design review lists the
coverage of each.

Result
------

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 309 s
           note: listed with a reason, and not verified: other/u_pwr_ctrl.iso_q, other/u_pwr_ctrl.iso_q#2
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pcn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - ``release_1_3_b`` at ``12efbbf``
     - ``top_signoff_crossing`` at ``f117521``
   * - Isolation enable entries
     - ``static``, 513 crossings
     - ``other``, 512 (delay-line write registers) and 1 (read-back register)
   * - Crossings in all
     - 683
     - 683
   * - Verdict
     - SIGNOFF PASS, 28 checks, ``record`` not judged (``--record``)
     - SIGNOFF PASS, 29 checks, ``record`` within its 2% on all 19 figures
   * - Setup at SS and hold at FF
     - +102.3 ps and +13.1 ps
     - +102.3 ps and +13.1 ps

The 33 input files that the report lists have the same SHA-256 in both runs, and every
figure is equal but the RTL simulation time (30.8 s against 35.4 s). ``lock`` found no
locked copy beside that clone to compare with, as in the release run, and
``signoff lock`` passes in the repository at ``f117521``.

Not run
-------

The tile's sign-off and the own checks were not run again, since none of them reads the
top's sign-off configuration. No bench test reads ``CFG_READBACK`` after an ack error,
so the read-back entry's reason is argued and not tested.
