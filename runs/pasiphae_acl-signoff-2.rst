Top sign-off on the fourth layout
=================================

Two whole runs of ``signoff run signoff/pasiphae_acl.toml -j 4`` on the
second power grid, with the partition's routed views and its own whole run
(``set_engine-route-1.rst``, SIGNOFF PASS). Runs 1 to 4 are in
``pasiphae_acl-signoff-1.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed
     - Time
   * - 5
     - ``pasiphae_acl-route-3``, commit ``2f9d439``
     - SIGNOFF FAIL, 29 passed
     - ``slack``: setup/func/SS -1.4 ps, ``column_tag[1][31]`` to
       ``column_tag[2][31]``, 1 of 25,360 endpoints
     - 100 minutes
   * - 6 (``--record``)
     - ``pasiphae_acl-route-4``, commit ``9cd61e2``
     - SIGNOFF PASS, 29 passed
     - none
     - 99 minutes

Run 5 was the first whole run on the second grid: DRC, LVS and the drop
passed there, and its one miss led to ``pasiphae_acl-route-4``. A start of
run 6 without ``--record`` was stopped after three minutes and begun again
with it, so that the run writes its figures to ``runs/signoff.csv``.

Run 6
-----

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 731 s
   PASS  slack        42 of 42 items passed, 825 s
           setup/func/SS pass 0.009404 ns (at least 0), column_tag[1][31]$_DFF_P_/QN to column_tag[2][31]$_DFF_P_/D
   PASS  power        4 of 4 items passed, 848 s
           total pass 595.4 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1453 s
           drop/VDD pass 1.2639 % (at most 1.4), 8.85 mV at u_set_2 (527.76, 286.448)
           drop/VSS pass 1.2859 % (at most 1.4), 9 mV at u_set_0 (101.52, 284.272)
   PASS  routing      6 of 6 items passed, 2187 s
   PASS  gatesim      24 of 24 items passed, 2307 s
   PASS  mutants      2 of 2 items passed, 4873 s
           all pass 90 % (at least 85), 27 of 30 caught
           control pass 90 % (at least 70), 18 of 20 caught
   PASS  drc          3 of 3 items passed, 5955 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
           note: 461668 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pasiphae_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Read from the run's report (``build/signoff/pasiphae_acl/report.json``):
hold is met with +10.2 ps, 78,961 cells of 10,538.5 um2 are placed, the
signal wire is 848,068 um with 0 opens, shorts or rule violations, and the
power is 595.4 mW, of which the partitions' macros and cells give 546.3 mW.

What the run leaves out, by its own notes: the DRC deck ran on a sample of
454 of the die's 2,268 windows; the partitions are timed by their Liberty
views, not flat (flat timing is in ``targets-2.rst``); the power's activity
comes from a run without cell delays, so glitch power is left out; the drop
is static, with ideal supplies at the bump points. The project's own open
rows (global route's congested places, the flat ``scan_out`` setup, the
partition's trunk wire) are not sign-off checks and stay in
``signoff/pending``.
