Release 1.1
===========

The release run of revision 1.1 builds both release 1.0 levels and revision
1.1's ECO from a clean clone into an empty build folder, runs the whole
sign-off of the partition, of release 1.0's top and of the ECO'd top with the
release bars, the project's own checks of both revisions, and then the
hand-off views of both revisions. It ran once, in one invocation of each
command, on commit ``19f5f50``:

.. code-block:: sh

   git clone MAIN release && cd release && ln -s EMPTY_FOLDER build
   make -k signoff SIGNOFF_FLAGS=--release
   make handoff

``runs/signoff.csv`` already held every figure that the three runs record,
so no second invocation was needed (release 1.0's run needed one, see
``release-1.0.rst``). The stages are those of the Makefile, in the order
make ran them; each start is the time stamp of the stage's first command in
the run's log.

.. list-table:: Commit ``19f5f50``, empty build folder, started 20:32:05 UTC
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - Cell models and the long-life timing views
     - 20:32:05
     - under 1 min
   * - Synthesis and layout of the partition, floorplan to views
     - 20:32:13
     - 2 min
   * - Synthesis and layout of release 1.0's top, floorplan to final
     - 20:33:53
     - 4 min
   * - Netlist checks of both levels (scan shift, reset, equivalence, each
       also on its bad copy)
     - 20:37:34
     - 3 min, all passed, every bad copy rejected
   * - Flat timing of release 1.0, both modes
     - 20:40:11
     - 1 min, setup +10.7 ps, hold +4.6 ps
   * - GDS, drop estimate and pictures of both levels
     - 20:41:09
     - 1 min
   * - ECO stage: patched RTL, its synthesis and difference, the patch on
       the released routed top, placement and routing of the changes, final,
       the ``[frozen]`` exception list, GDS and pictures
     - 20:41:54
     - 2 min; 97 registers changed, 580 cone cells; setup +9.1 ps, hold
       +8.5 ps in the layout's own timing; the frozen exception list equals
       the committed one
   * - Partition, ``signoff run --release``
     - 20:43:41
     - 36 min, SIGNOFF PASS, 29 passed
   * - Release 1.0's top, ``signoff run --release``
     - 21:19:54
     - 92 min, SIGNOFF PASS, 30 passed
   * - Revision 1.1's top, ``signoff run --release``
     - 22:51:44
     - 94 min, SIGNOFF FAIL on ``goals`` alone (``nets_rerouted``), 30 passed
   * - Target checks of release 1.0
     - 00:26:07
     - under 1 min, all passed
   * - Revision 1.1's own checks: scan shift, reset, equivalence with the
       patched RTL, flat timing in both modes, target checks
     - 00:26:37
     - 3 min, all passed; flat setup +10.6 ps, hold +4.6 ps
   * - ``make handoff``
     - 00:29:02
     - 2 min, 83 files, 56 of each revision; manifest on commit ``19f5f50``,
       tree clean
   * - Whole run
     - 20:32:05
     - 3 h 59 min

The equivalence check of revision 1.1's routed netlist with the patched RTL
ended equivalent at 00:27:25, with its proof certificate accepted.
``make -k signoff`` ended with exit status 2, from the ECO configuration's
verdict alone; with ``-k`` make went on to every check after it, and all of
them passed. ``make handoff`` ended with exit status 0.

.. code-block:: text

   21:19:49 SIGNOFF PASS set_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   22:51:33 SIGNOFF PASS pasiphae_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   22:55:43 PASS  frozen       10 of 10 items passed, 240 s
   00:25:52 FAIL  goals        5 of 6 items passed, 0 s
   00:25:52         fail nets_rerouted: 1767 (at most 1490) [open: 1767 nets rerouted against the goal of 1490 (eco-1), ...]
   00:25:53 SIGNOFF FAIL pasiphae_acl_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   00:29:01 TARGET CHECK ir PASSED                   (revision 1.1: VDD 1.462%, VSS 1.468% of both levels, at most 2.0%)
   00:30:47 pasiphae_acl (revision 1.0): SIGNOFF PASS (signoff 1.6d)
   00:30:47 pasiphae_acl_eco (revision 1.1): SIGNOFF FAIL (signoff 1.6d)

The ECO configuration's pending row lists the goal, so a run with
``--record`` gives SIGNOFF OPEN on it (``eco-1.rst``); ``--release`` does not
accept an open row and gives SIGNOFF FAIL. The goal was set from the estimate
before the ECO was run and is not changed after it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Revision
     - Verdict with the release bars
   * - ``set_engine``
     - 1.0 and 1.1
     - SIGNOFF PASS, 29 passed
   * - ``pasiphae_acl``
     - 1.0
     - SIGNOFF PASS, 30 passed
   * - ``pasiphae_acl_eco``
     - 1.1
     - SIGNOFF FAIL, 30 passed, ``goals`` failed on ``nets_rerouted``
       (1,767 against at most 1,490); ``frozen`` passed with 10 of 10 items,
       and the goals ``cells_added`` (643, at most 870) and ``cells_removed``
       (377, at most 800) passed

Figures
-------

All from the run's sign-off reports, at every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top, release 1.0
     - Top, revision 1.1
   * - Setup, hold slack
     - +21.5 ps, +5.4 ps
     - +8.4 ps, +10.7 ps
     - +8.4 ps, +4.8 ps
   * - Drop, VDD and VSS
     - 0.193%, 0.178%
     - 1.269%, 1.290%
     - 1.269%, 1.290%
   * - Power in the workload
     - 91.8 mW
     - 599.9 mW
     - 600.0 mW
   * - Worst clock slew
     - 23.7 ps
     - 22.9 ps
     - 22.9 ps
   * - Coverage, lines and branches
     - 99.44%, 99.35%
     - 99.81%, 99.14%
     - 99.81%, 99.14% (patched bench on the patched RTL)
   * - Mutants, all and control
     - 100%, 100%
     - 93.3%, 100%
     - 93.3%, 100%
   * - DRC
     - 0 violations on 63 of 315 windows
     - 0 violations on 454 of 2,268 windows
     - 0 violations on 454 of 2,268 windows
   * - ECO: cells added, removed, resized, moved; nets rerouted
     -
     -
     - 643, 377, 51, 11; 1,767

The top's two surviving mutants are the same in both revisions,
``row_corrector.sv:35`` and ``reset_sync.sv:10`` (``mutants-2.rst``). The
figures equal those of the working build's runs (``release-1.0.rst``,
``eco-1.rst``).
