Revision 1.1 as an ECO on the released top
==========================================

Revision 1.1 lets a dependent hit win a tie of priority and gives ``CAPS`` a
revision field (``eco/rtl.patch``). It is made on release 1.0's routed top,
the database that the release run judged, and the partition keeps its 1.0
layout and views.

.. code-block:: sh

   make eco-layout

Estimate
--------

The patched RTL was synthesized, and its netlist compared with release 1.0's
register by register (``tools/eco_difference.py``). 97 registers differ: the
``best_action``, ``best_leaf`` and ``best_set`` registers of the three merge
columns in both lanes, and bit 8 of ``u_update_engine.read_low_held``, the
register read path that carries ``CAPS``. ``best_priority``, ``best_hit`` and
``best_error`` keep their next state, because a tie changes only which of
two equal priorities wins. The fan-in cones of the 97 registers hold 580
cells in the new netlist and 533 in release 1.0's, and meet the rest of the
design at 415 nets (``scripts/eco_patch.py``).

The goals of ``signoff/pasiphae_acl_eco.toml`` were set from that estimate
with half again for the repair of the new cones: at most 870 cells added
(580), 800 removed (533) and 1,490 nets rerouted (the 580 nets of the new
cones and their 415 leaf nets).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - ECO
   * - Cells added
     - 580
     - 643: 580 of the cones, 43 slew buffers, 20 hold buffers
   * - Cells removed
     - 533
     - 377: 158 gates, 147 hold buffers, 56 rebuffers, 15 remapped gates
       and one slew buffer of the old cones
   * - Cells resized, resized and placed again
     -
     - 51, 11
   * - Nets rerouted
     - 995
     - 1,766
   * - Largest move of a new cell in legalization
     -
     - 38.2 um
   * - Setup at SS, hold at FF (flow)
     - +10.4 ps, +11.0 ps released
     - +9.1 ps, +8.5 ps
   * - Router violations, wiring faults
     -
     - 0, 0
   * - Cells, area, SLVT share
     - 79,872, 10,672.1 um2, 15.5% released
     - 80,138, 10,701.4 um2, 15.8%

The figures of the ECO are those of sign-off's ``frozen`` check, which also
holds the ports, pins and their order, the outline, the clock tree and the
supply straps on M8 and M9 equal to release 1.0's. Its ``placement`` item
takes the 377 removed and 11 moved cells from
``signoff/pasiphae_acl_eco.frozen.toml``, which ``make eco-layout`` holds
equal to the stage's own list.

The nets rerouted stay over their goal (``signoff/pending``). The estimate
left out the 377 nets of the removed cells, which the figure counts. Of the
rest, 641 nets are new, 540 changed pins, and the router rerouted 220
unchanged nets round the new ones in the congested south spine, where the
incremental global route left an overflow of 9.

.. image:: eco-1.png

The picture shows the cells added in red and the places of the cells
removed in blue, over release 1.0's cells in grey and the partitions'
outlines. Most new cells lie at x = 80 to 140 um (the column 0 merge, whose
registers stand at x = 101 um), at x = 280 to 320 um and 480 to 520 um (the
merges of columns 1 and 2), and at x = 40 to 80 um beside the register
``read_low_held[8]`` (x = 58 um).

Bench
-----

``eco/tb.patch`` gives the bench's model the tie rule of revision 1.1 and
``CAPS`` its value 0x102, and adds a run ``+test=revision`` of four tests,
each checked against the specification as well as the model:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - First message on release 1.0's RTL
   * - ``dependent_ties``
     - For each of the six sets and both lanes: an entry at the set's rule's
       priority wins, entries one step above and below win or lose by
       priority, and the set alone, the entry alone and a miss, at
       priorities 0x000 to 0xFFF
     - ``hit 1 index 511 action 1, expected hit 1 index 3072 action 8``
   * - ``merge_ties``
     - All 15 pairs of sets and three groups of three or six sets against
       no entry, two tied entries, an entry one step above or below, and one
       tied entry, with every set at one priority and with sets 3 to 5 one
       step higher
     - ``hit 1 index 1535 action 3, expected hit 1 index 3074 action 10``
   * - ``error_ties``
     - A configuration parity error in each set beats tied hits; an
       uncorrectable rule row in set 3 fails only the keys that reach it
       while the others still tie; a dependent parity error on top gives the
       lowest error index (1536, 3072, then 2560); after the repair the
       entries win the ties again
     - ``hit 1 index 511 action 1, expected hit 1 index 3074 action 10``,
       after its error phases pass, as rule 1 is unchanged
   * - ``caps``
     - ``CAPS`` reads 0x102 (two lanes, revision 1), also after a write and
       in the first access after a core reset
     - ``read of 0001 returned 00000002, expected 00000102``

The tie case of the ``padding`` test (set 1 against entry 5) now expects the
entry, and fails on release 1.0's RTL with ``hit 1 index 1023 action 5,
expected hit 1 index 3077 action 13``. With release 1.0's tie rule put back
into the bench's model, the three tie tests still fail on release 1.0's RTL
through their own expected results. The bench holds twelve runs at most, so
the two random runs of seeds 1 and 2 (60 steps each) became one of 240 steps
with seed 1. On the patched RTL all runs pass (``signoff run --only
lock,design,bench``), the coverage is 99.81% of lines and 99.14% of branches,
and 28 of 30 mutants and 20 of 20 in control logic are caught. Five mutants
fell in ``result_merge.sv`` and were all caught, one of them on the patched
tie line. The two survivors are release 1.0's (``row_corrector.sv:35`` and
``reset_sync.sv:10``). The Python model's 19 tests of revision 1.1
(``tests/eco/``) pass on the patched model, and 18 of them fail on release
1.0's.

How the stage works
-------------------

``flow/pasiphae_acl/eco_functional.tcl`` reads the released ``final.odb`` and
its parasitics, creates the cone cells under new names (``eco_cell_*``) and
their inner nets, and moves each changed register's data pin to its new
cone. A chain of hold buffers that feeds a data pin alone is kept (28 such
buffers). Each cone input joins the copy of its signal, at the source or
behind one of the layout's buffers, whose driver lies nearest to the cell,
and the cells start at the mean of what they connect to. Gates of the old
cones that drive nothing are then removed. The new cells are legalized with
every other cell locked, setup is repaired on the released parasitics with
the changed nets estimated, and the nets whose pins changed lose their
wires and are routed again. On the extracted routes, each hold miss through
a new cone gets buffers in front of the cone's input on the early path, and
slew is repaired once more. Release 1.0's final stage then writes the
netlist, parasitics and DEF.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and change
   * - Cones from the top's plain synthesis, joined at each signal's source
     - Setup -282.1 ps at SS after release 1.0's repair rounds
     - The top's synthesis takes the partition as a black box, so the cones
       behind its outputs were mapped for area. The ECO's synthesis reads
       the partition's released SS view.
   * - With the partition's view
     - Setup -843.6 ps at the placement of the new cells
     - A register output that the old cones reached through three
       rebuffers drove 76 fF directly (1,150 ps of slew). Cone inputs now
       join the nearest buffered copy of their signal.
   * - Nearest copies, hold buffers among them
     - Setup -285.2 ps
     - Copies behind hold buffers added 234 ps on a late path. Hold
       buffers are no longer followed.
   * - Without hold buffers
     - Setup -242.0 ps at placement, -59.4 ps after repair
     - The dependent array's results launch up to 94 ps after the merge
       registers' clock and reach them through buffers, which synthesis
       can't see. The ECO's synthesis takes 200 ps of setup uncertainty on
       ``core_clk`` (``eco/synthesis_margin.sdc``): -16.7 ps at placement,
       +10.6 ps at the end.
   * - Hold repaired in the stage on mixed parasitics
     - 1,000 cells added, 2,423 nets rerouted
     - 368 hold buffers for 10 endpoints.
   * - Hold left to release 1.0's repair rounds
     - 875 cells added, 2,235 nets rerouted
     - The rounds found 11 hold misses but padded 171 endpoints all over the
       die that met hold by a few picoseconds (235 buffers). The stage now
       mends its own misses on the extracted routes (17 buffers) and
       release 1.0's rounds do not run.
   * - Hold on the global routes, one detailed route
     - Hold -0.4 ps at FF after extraction, 196 unchanged nets rerouted
     - Not taken.

Sign-off
--------

``signoff run signoff/pasiphae_acl_eco.toml --record`` on this layout, after a
whole run of the partition on its current GDS (SIGNOFF PASS, 29 checks),
ended SIGNOFF OPEN: 29 checks passed and ``goals`` is open on
``nets_rerouted`` alone, which ``signoff/pending`` lists. It wrote the ECO's
20 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  slack        42 of 42 items passed, 623 s
   PASS  rtl          6 of 6 items passed, 1674 s
   PASS  bench        16 of 16 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 2025 s
   PASS  mutants      2 of 2 items passed, 3933 s
   PASS  drc          3 of 3 items passed, 5617 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 1767 (at most 1490)
   SIGNOFF OPEN pasiphae_acl_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Revision 1.1
   * - Setup, all modes and corners
     - +8.4 ps
     - +8.4 ps
   * - Hold, all modes and corners
     - +10.7 ps
     - +4.8 ps, ``u_set_0/res_leaf[11]`` to ``best_leaf[11]`` of column 0 at FF
   * - Drop, VDD and VSS
     - 1.269%, 1.290%
     - 1.269%, 1.290%
   * - Power in the workload
     - 599.9 mW
     - 600.0 mW
   * - Worst clock slew
     - 22.9 ps
     - 22.9 ps
   * - Coverage, lines and branches
     - 99.81%, 99.14%
     - 99.81%, 99.14%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC
     - 0 violations on 454 of 2,268 windows
     - 0 violations on 454 of 2,268 windows

The project's own checks on the ECO'd top (``make eco-checks``) pass: the
scan shift through all nine chains of the top (51,864 flops with the six
partition copies, 0 wrong bits), the four-state reset simulation (5 control
output bits known for 200 cycles), the equivalence of the ECO's netlist with
the patched RTL (EQUIVALENT), flat timing with the partition copies (func
+10.6 ps setup at SS and +4.6 ps hold at FF, shift +276.3 ps and +4.6 ps,
every loaded net annotated) and the target checks: hold buffers 2.81% of the
top's cell area, SLVT 15.76%, channels 10.512 um, trunk wire 100% on M6 and
M7, 6 partitions and 60 SRAM macros, and drop of both levels added 1.462% on
VDD and 1.468% on VSS.

Hold falls from +10.7 ps to +4.8 ps on a path from a partition's result to a
new cone, where the stage's own hold repair had left +8.5 ps with the
layout's extraction: the sign-off's extraction and the partition's FF view
give it 3.7 ps less. The ``nets_rerouted`` goal can't be met by this stage:
the 643 new nets, 540 nets with changed pins and 377 nets of the removed
cells alone come to 1,560. Because a goal stays open, ``signoff run
--release`` of this configuration can't pass, and it was not run. Release
1.0's top configuration was not run again in this build, and its figures
above are those of ``release-1.0.rst``.
