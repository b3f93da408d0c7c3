Top sign-off of revision 1.1.2
==============================

Run 11 is ``signoff run signoff/pasiphae_acl.toml --record -j 8`` on
``pasiphae_acl-route-9``, the top laid out anew with the register bridge's
sampling of the core reset, with the partition of ``set_engine-route-3``
and its whole run of revision 1.1.1 (SIGNOFF PASS, 29 passed), which judged
the partition's GDS as it stands.

.. code-block:: sh

   make signoff-levels SIGNOFF_CONFIGS=pasiphae_acl SIGNOFF_FLAGS="--record -j 8"

Run 11 took 48 minutes and ended SIGNOFF PASS:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 484 s
   PASS  slack        42 of 42 items passed, 488 s
   PASS  bench        16 of 16 items passed, 641 s
   PASS  ir           2 of 2 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 2091 s
   PASS  drc          3 of 3 items passed, 2876 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pasiphae_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The crossing list names the bridge's ``cfg_clk`` copy of the core reset as
before (``reset/u_core_reset_sync.stage_second``, 2 crossings), with the
reason that now gives the one flop that takes its fall as data. The drop
is worst at the partitions' feed points, 8.88 mV at ``u_set_2`` on VDD and
9.03 mV at ``u_set_0`` on VSS, as on the earlier tops.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (route 8, revision 1.1.1)
     - Run 11 (route 9, revision 1.1.2)
   * - Setup slack, hold slack, all modes and corners
     - +11.0 ps, +10.5 ps
     - +14.7 ps, +10.5 ps
   * - Worst setup path at SS
     - ``column_rst_n[1]`` to ``u_set_1/rst_n``
     - ``column_rst_n[1]`` to ``u_set_4/rst_n``
   * - Drop, VDD and VSS
     - 1.269%, 1.290%
     - 1.269%, 1.290%
   * - Power in the workload
     - 601.5 mW
     - 599.8 mW
   * - Worst data and clock slew
     - 63.6 ps, 23.2 ps
     - 57.9 ps at ``rebuffer34726/A`` (SS), 21.5 ps
   * - Wire length
     - 916,492 um
     - 868,974 um
   * - Coverage, lines and branches
     - 99.81%, 99.14%
     - 99.81%, 99.14%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC
     - 0 violations on 454 of 2,268 windows
     - 0 violations on 454 of 2,268 windows
   * - Bench: scrub pass at 25% free slots
     - 14,348 cycles
     - 14,101 cycles

The surviving mutant is ``row_corrector.sv:35`` again, which needs three
upsets in one tree row. The bench's runs took 54 s of processor time
together while other runs shared the machine, over sign-off's aim of 40 s.

A second draw of the DRC windows on the same layout, ``signoff run
signoff/pasiphae_acl.toml --only drc --seed 2 -j 8``, passed as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1892 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
