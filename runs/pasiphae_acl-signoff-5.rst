Top sign-off of revision 1.1.1
==============================

Runs 9 and 10 are ``signoff run signoff/pasiphae_acl.toml --record`` on
``pasiphae_acl-route-8``, the top laid out anew from the fixed RTL (commit
``76ae723``), with the partition of ``set_engine-route-3``.

Run 9
-----

Run 9 (four jobs) passed every check but ``levels``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 881 s
   PASS  slack        42 of 42 items passed, 884 s
   PASS  power        4 of 4 items passed, 1966 s
           note: the power of set_engine is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2498 s
   PASS  mutants      2 of 2 items passed, 4145 s
   PASS  drc          3 of 3 items passed, 5964 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail set_engine: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pasiphae_acl (not signed off): 28 passed; failed: levels

The partition's whole run had judged an earlier stream of its GDS. The
first layout of the top streamed the partition's GDS again from the same
DEF, and the stream differs in its time stamps, so sign-off found no run of
the partition's own on the GDS that the top read. Without it each partition
copy counted 0 mW, so run 9 read 51.0 mW of power and a drop of 0.81% on
VDD and 0.94% on VSS for the top's own cells alone. The partition's whole
run was made again on the GDS as it stands (SIGNOFF PASS, 29 passed, the
same figures as in release 1.0's run), and nothing streams it again before
the top's run.

Run 10
------

Run 10 (eight jobs, 46 minutes) followed the partition's new run and ended
SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 365 s
   PASS  power        4 of 4 items passed, 1001 s
           note: each set_engine counts with the 91.75 mW of its own run
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 2682 s
           note: the deck ran on 454 of the die's 2268 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pasiphae_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's figures to ``runs/signoff.csv``. The drop is worst at
the partitions' feed points, 8.88 mV at ``u_set_2`` on VDD and 9.03 mV at
``u_set_0`` on VSS, as on release 1.0's top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route 7)
     - Run 10 (route 8)
   * - Setup slack, hold slack, all modes and corners
     - +8.4 ps, +10.7 ps
     - +11.0 ps, +10.5 ps
   * - Worst setup path at SS
     - ``column_rst_n[1]`` to ``u_set_1/rst_n``
     - ``column_rst_n[1]`` to ``u_set_1/rst_n``
   * - Drop, VDD and VSS
     - 1.269%, 1.290%
     - 1.269%, 1.290%
   * - Power in the workload
     - 599.9 mW
     - 601.5 mW
   * - Worst data and clock slew
     -
     - 63.6 ps at ``load_slew48270/A``, 23.2 ps at TT
   * - Wire length
     - 855,942 um
     - 916,492 um
   * - Coverage, lines and branches
     - 99.81%, 99.14%
     - 99.81%, 99.14%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC
     - 0 violations on 454 of 2,268 windows
     - 0 violations on 454 of 2,268 windows
   * - Bench: scrub pass at 25% free slots
     - 13,870 cycles
     - 14,348 cycles

The loaded scrub pass depends on where the random keys fall against the
pass: the same bench read 13,870 cycles on the RTL without the fixes, and
13,782 and 14,000 with the fixes against 14,044 and 14,087 without them at
seeds 2 and 3. No bound is stated for it; the idle pass, which is bounded,
reads 12,174 cycles as before.

The register bridge's new synchronizer is a reset crossing in sign-off's
list, and the core reset synchronizer's output reaches it with 637.5 ps of
recovery slack at SS against the bound of one core period. A second DRC draw
with ``--seed 2`` was started and stopped unfinished to make room for the
runs above, so the top's DRC rests on one draw.
