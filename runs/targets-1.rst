Target checks and flat timing, first run
========================================

``scripts/check_targets.py`` measures the targets that sign-off leaves to
the project, on a level's final DEF or on both levels' sign-off reports.
``scripts/flat_timing.tcl`` times the top with its six partition copies as
one netlist. This run shows every check failing on its bad case, gives the
figures of the layouts that exist (the placed DEFs of the RTL at ``bc9f501``,
top run 10), and dry-runs flat timing on the synthesized netlists. The final
DEFs, netlists, parasitics and drop reports do not exist yet.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - What is counted
     - Make target
   * - Hold buffers
     - under 7% of cell area
     - Instances named ``hold<N>``, which is how the router's hold repair
       names the buffers it adds, against all standard cells (logic and ties;
       fill, decap, taps and macros left out), areas from the LEF
     - ``targets-hold``
   * - SLVT
     - at most 32% of cells
     - Standard cells as above whose master ends in ``_SL``
     - ``targets-slvt``
   * - Partition utilization
     - 66% at RTL freeze
     - Cells, taps and macros over the core of the floorplan DEF, held
       between 65% and 66%; the final DEF's figure is given beside it
     - ``targets-utilization``
   * - Channels
     - at most 12 um
     - Gaps between neighbouring partitions of one row, from the placed
       ``u_set_*`` boxes (abstract size and orientation); the spine is given
       as a figure
     - ``targets-channels``
   * - Static drop
     - 2% per rail
     - The worst drop of each rail from the ``ir`` items of each level's
       sign-off report, partition plus top; a missing report or an ``ir``
       check that did not run fails
     - ``targets-ir``
   * - Clock trunk layers
     - 100% of trunk wire
     - Every wire segment of the trunk nets, which drive a buffer, inverter
       or clock gate of the tree, traced from ``core_clk`` (and ``cfg_clk``
       at the top) in the routed DEF; M5 and M6 in the partition, M6 and M7
       at the top
     - ``targets-trunk``

``make targets`` runs all six on ``final.def`` of both levels and is a
prerequisite of ``make signoff``; ``FINAL_STAGE=placed`` points them at the
placed DEFs. ``make check`` runs ``check-targets-bad``, which needs every
check to fail on its case in ``tests/cases/targets`` with the figure worked
out by hand:

.. code-block:: text

   check_targets.py hold rejects its bad case: FAIL: hold buffer area 11.65% of cell area, under 7.0%
   check_targets.py slvt rejects its bad case: FAIL: SLVT 8 of 24 cells, 33.33%, at most 32.0%
   check_targets.py utilization rejects its bad case: FAIL: utilization at the floorplan 77.48%, 65% to 66%
   check_targets.py channels rejects its bad case: FAIL: channel u_set_1 to u_set_2 is 14.000 um, at most 12.0 um
   check_targets.py ir rejects its bad case: FAIL: VDD: partition 0.550% + top 1.520% = 2.070%, at most 2.0%
   check_targets.py ir rejects its bad case: error: no sign-off report tests/cases/targets/ir_missing.json
   check_targets.py trunk rejects its bad case: FAIL: trunk wire on M5/M6: 40.81 of 45.91 um, 88.89% (100% required)

Trunk wire below the trunk layers that stays within one row height
(0.27 um) of a standard cell or port on the net is counted apart as pin
access, because the via stack from a buffer's M1 pin jogs between tracks on
M2 to M4. Wire above the trunk layers, and any wire further out, counts
against the target. A routed test block of 121 flops, built outside the
project by the router's own clock tree, hold repair and detailed routing with
clock nets on M5 and M6, read as follows. Its hold buffers were named
``hold1`` to ``hold100``.

.. code-block:: text

   figure: trunk wire by layer: M5 1.38 um (3.77%), M6 35.14 um (96.23%)
   figure: pin access below M5/M6, within 0.27 um of a cell or port on the net, left out: M2 0.45 um, M3 0.72 um, M4 0.25 um
   pass: trunk wire on M5/M6: 36.51 of 36.51 um, 100.00% (100% required)

Figures on the placed DEFs
--------------------------

Measured with ``make targets-... FINAL_STAGE=placed`` at ``3cbd806``.

.. list-table::
   :header-rows: 1

   * - Target
     - ``set_engine``
     - ``pasiphae_acl``
   * - Hold buffers
     - 9 buffers, 0.66 of 6,374.65 um², 0.01%
     - none, 0.00% of 9,341.42 um²
   * - SLVT
     - 7,565 of 48,449 cells, 15.61%
     - 5,762 of 76,249 cells, 7.56%
   * - Utilization
     - 65.26% at the floorplan, 70.17% after placement
     -
   * - Channels
     -
     - four channels of 10.080 um, spine 64.800 um
   * - Static drop, both levels added
     - not measured
     - not measured
   * - Clock trunk layers
     - not measured, no clock tree or routing
     - not measured, no clock tree or routing

The hold and SLVT figures carry no weight yet, because hold is repaired only
after the clock tree. The drop check fails as it should: sign-off's ``ir``
check, run alone by ``targets-ir``, stops at both levels with "the
configuration has no files.odb", so no drop report exists. The trunk check
fails on the placed DEFs with "the 1 trunk nets carry no routed wire".

Flat timing
-----------

``make flat-timing`` reads the top's ``final.v`` and the partition's, links
``pasiphae_acl``, reads the top's SPEF and the partition's once for each copy
with ``-path u_set_N``, applies the top's functional constraints with the
partitions' SRAM derates, and reports setup at SS and hold at FF in two
sessions, with the worst paths and the worst slack of each copy and of the
top's own endpoints. It fails on negative slack. The dry run
(``make flat-timing-dry``) on the synthesized netlists of the same build,
without parasitics and with ideal clocks, read and linked 218,982 cells in
about 3 s a corner:

.. code-block:: text

   flat setup at SS: WNS -150.5 ps, TNS -13922.0 ps, 162 failing endpoints (ideal clocks, parasitics none)
   u_set_0: worst -150.5 ps, TNS -2320.3 ps, 27 failing endpoints
   top: no failing endpoint
   flat hold at FF: WNS -16.2 ps, TNS -7370.6 ps, 867 failing endpoints (ideal clocks, parasitics none)
   u_set_0: worst -14.4 ps, TNS -538.8 ps, 96 failing endpoints
   top: worst -16.2 ps, TNS -4138.0 ps, 291 failing endpoints

Every copy gives the same figures, as it should without parasitics. These
slacks are those of unrepaired netlists with no clock tree, so they are no
comparison with the levels. Synthesis estimated -201.1 ps for the partition
with its wire estimate.

Not run
-------

* Every check on ``final.def``, which neither level has written yet.
* The summed drop, until sign-off's ``ir`` check runs on routed databases
  at both levels.
* Flat timing with the routed netlists and parasitics. The rules expect
  ``final.v`` and ``final_SS.spef`` and ``final_FF.spef`` from each level's
  routing stage; the comparison with each level's own final timing waits
  for those reports.
