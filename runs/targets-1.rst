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

Figures on the routed layouts
-----------------------------

``make targets`` on each level's ``final.def`` (partition at RTL freeze
``3b288fe`` as ``set_engine-route-1`` built it, top as
``pasiphae_acl-route-1`` run M built it):

.. code-block:: text

   pass: hold buffer area 2.60% of cell area, under 7.0%          (set_engine, 2,183 buffers)
   pass: hold buffer area 2.62% of cell area, under 7.0%          (pasiphae_acl, 3,230 buffers)
   pass: SLVT 10294 of 52333 cells, 19.67%, at most 32.0%
   pass: SLVT 13622 of 78028 cells, 17.46%, at most 32.0%
   pass: utilization at the floorplan 65.26%, 65% to 66%          (71.55% routed)
   pass: channel u_set_0 to u_set_1 is 10.080 um, at most 12.0 um  (all four channels)
   FAIL: trunk wire on M5/M6: 6004.90 of 6005.14 um, 100.00% (100% required)
   pass: trunk wire on M6/M7: 7517.12 of 7517.12 um, 100.00% (100% required)

The partition's 0.24 um lie on M3 and M4 of ``clknet_leaf_0_core_clk``, a
net that drives clock gates, beyond the 0.27 um of pin access that the check
leaves out. It stands in ``signoff/pending``. The summed drop waits for the
top's sign-off ``ir`` check.

Flat timing of the routed hierarchy
-----------------------------------

``make flat-timing`` on both levels' ``final.v`` and SPEF, 421,651 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat, inputs one by one
     - Flat, joined inputs together
     - Top's own
     - Partition's own
   * - Setup at SS
     - -24.5 ps, 3 endpoints (``scan_out``)
     - -40.6 ps, 78 endpoints
     - +1.0 ps
     - +20.4 ps
   * - Hold at FF
     - -9.1 ps, 60 endpoints (key inputs)
     - -9.1 ps
     - +10.6 ps
     - +6.4 ps

No endpoint inside a partition copy misses in either corner. A session that
reads netlists alone times the inputs of a gate that carry one signal as
switching together, which added 14 to 17 ps to each of the OA332 gates on
the result merge's compare (``gen_merge[1]`` hop to merge, -40.6 ps) and
which neither the levels' own timing nor sign-off applies. The script now
turns it off (``set_joint_inputs 0``), and the merge path then reads
+34.0 ps, as in the top's own timing (+33.7 ps). What remains are the
``scan_out`` ports, whose SPEF nodes the netlist's view of those nets lacks
(``STA-1654`` on each), and the key inputs' hold, whose budget follows a
mean clock arrival that now includes the partitions' registers. Both stand
in ``signoff/pending``.

Not run
-------

* The summed drop, until sign-off's ``ir`` check has run on the top.
