Top sign-off on the fifth layout
================================

One whole run of ``signoff run signoff/pasiphae_acl.toml -j 4 --record`` on
``pasiphae_acl-route-5`` (rail shunts and M4 ties, commit ``dd11b88``),
after the partition's own whole run of the same session,
``signoff run signoff/set_engine.toml -j 4``, which ended SIGNOFF PASS with
28 checks passed in 34 minutes on the unchanged partition layout. Runs 5 and
6 are in ``pasiphae_acl-signoff-2.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed
     - Time
   * - 7 (``--record``)
     - ``pasiphae_acl-route-5``, commit ``dd11b88``
     - SIGNOFF PASS, 29 passed
     - none
     - 85 minutes

A ``--only slack,electrical`` run on the same layout came first (272 s,
both passed), and sign-off's drop check alone had passed on a scratch copy
holding the same final DEF (``pasiphae_acl-route-5.rst``).

Run 7
-----

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 608 s
   PASS  slack        42 of 42 items passed, 794 s
   PASS  power        4 of 4 items passed, 1134 s
   PASS  bench        16 of 16 items passed, 1332 s
   PASS  gatesim      24 of 24 items passed, 1687 s
   PASS  ir           2 of 2 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 3831 s
           note: survivor 14 (all): rtl/row_corrector.sv:35: u_set_2.lane_slice[0].u_lane.u_tree_corrector.uncorrectable stuck at 0 in '!uncorrectable', in the logic of u_set_2.lane_slice[0].u_lane.u_tree_corrector.corrected
           note: survivor 19 (all): rtl/reset_sync.sv:10: u_cfg_reset_sync.stage_first stuck at 1
           note: survivor 108 (control): rtl/table_executor.sv:307: 'pending_left == '0' stuck at 0, in the logic of u_set_4.u_executor.copy
   PASS  drc          3 of 3 items passed, 5061 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
   SIGNOFF PASS pasiphae_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (route 4)
     - Run 7 (route 5)
   * - Setup slack, all modes and corners
     - +9.4 ps
     - +15.7 ps
   * - Hold slack, all modes and corners
     - +10.2 ps
     - +8.0 ps
   * - Drop, VDD and VSS
     - 1.264%, 1.286%
     - 1.264%, 1.286%, at the partitions' feed points
   * - Power in the workload
     - 595.4 mW
     - 596.2 mW
   * - Wire length
     - 848,068 um
     - 879,024 um
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20

The bench of this run is that of commit ``0c1f38b``. DRC ran on the deck's
sample of 454 windows of 2,268; the others were not checked. The run wrote
its figures to ``runs/signoff.csv``.
