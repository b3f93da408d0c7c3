Release 1.0
===========

The release run builds both levels from a clean clone into an empty build
folder and runs the whole sign-off of each level with the release bars,
then the hand-off views:

.. code-block:: sh

   git clone MAIN release && cd release && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release
   make handoff

It ran twice in the same clone. The first invocation, on commit ``80ebaf5``,
built everything from the empty folder, and the partition's release run
failed only ``record``: the bench of ``mutants-2`` prints four new figures
of updates and scrub, which ``runs/signoff.csv`` did not hold yet. A
release run may not record, so ``--only bench --record`` at each level wrote
them (commit ``76688ce``). The second invocation pulled that commit into the
same clone, whose layouts were then up to date, and ran the netlist checks,
both whole sign-off runs, the target checks and ``make handoff``. No file
that the layouts depend on changed between the two commits.

.. list-table:: First invocation, commit ``80ebaf5``, empty build folder
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - Synthesis and layout of the partition, floorplan to views
     - 05:46:09
     - 2 min
   * - Synthesis and layout of the top, floorplan to GDS
     - 05:48:09
     - 5 min
   * - Netlist checks of both levels, beside the layouts
     - 05:47:59
     - 6 min
   * - Flat timing, both modes
     - 05:54:38
     - 2 min
   * - Partition, ``signoff run --release``
     - 05:56:36
     - 39 min, SIGNOFF FAIL on ``record`` alone
   * - Target checks
     - 06:35:44
     - stopped during the top's drop check, with the record fix to come

.. list-table:: Second invocation, commit ``76688ce``, same clone
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - Netlist checks of both levels
     - 06:44:36
     - 1 min
   * - Partition, ``signoff run --release``
     - 06:44:51
     - 37 min, SIGNOFF PASS, 29 passed
   * - Top, ``signoff run --release``
     - 07:22:10
     - 84 min, SIGNOFF PASS, 30 passed
   * - Target checks
     - 08:45:57
     - 1 min, all passed
   * - ``make handoff``
     - 08:46:21
     - 1 min, 56 files, manifest on commit ``76688ce``, tree clean, both
       levels SIGNOFF PASS

.. code-block:: text

   07:22:02 PASS  record       21 of 21 items passed, 0 s
   07:22:02 SIGNOFF PASS set_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   08:45:48 SIGNOFF PASS pasiphae_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   08:46:21 make signoff exit 0
   08:47:17 make handoff exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, hold slack, all modes and corners
     - +21.5 ps, +5.4 ps
     - +8.4 ps, +10.7 ps
   * - Drop, VDD and VSS
     - 0.193%, 0.178%
     - 1.269%, 1.290%
   * - Power in the workload
     - 91.8 mW
     - 599.9 mW
   * - Worst clock slew
     - 23.7 ps
     - 22.9 ps
   * - Coverage, lines and branches
     - 99.44%, 99.35%
     - 99.81%, 99.14%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC
     - 0 violations on 63 of 315 windows
     - 0 violations on 454 of 2,268 windows

A second DRC draw with ``--seed 2`` on the same layouts, in the working
build, passed at both levels on as many windows. The README's figures were
compared with these and corrected to them. Flat timing and the netlist checks
are those of the first invocation on the same layouts (``targets-4.rst``).
