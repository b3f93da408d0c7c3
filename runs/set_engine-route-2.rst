Partition on the 66% outline
============================

The specification asks for 66% utilization at RTL freeze, and the partition
stood at 65.26% on its 203.04 um outline. The outline's width steps by
0.432 um. At 200.88 um the floorplan reads 65.96%, and one step narrower it
would read 66.11%, so 200.88 um is the narrowest width that meets the
target. Only the pin channels give up width, from 17.118 to 16.578 um,
which still leaves 14.578 um of rows between the macro halos. The derivation
is in ``doc/plan.rst`` (Floorplan).

The layout is that of the scripts at commit ``5816321``, the first with the
new outline, on the frozen RTL. No other partition script changed after it.

.. code-block:: sh

   make layout-set_engine
   signoff run signoff/set_engine.toml -j 4 --record --out build/signoff/set_engine
   signoff run signoff/set_engine.toml -j 2 --only drc --seed 2 --out build/signoff/set_engine-drc2

.. image:: set_engine-route-2.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1, 203.04 um
     - Route 2, 200.88 um
   * - Floorplan utilization
     - 65.26%
     - 65.96%
   * - Placement: setup at SS, cells, utilization
     - +21.5 ps, 49,159, 70.42%
     - +15.0 ps, 49,529, 71.35%
   * - Clock tree after repair: setup, hold, hold cells
     - +23.0 ps, +8.0 ps, 1,099
     - +13.0 ps, +8.0 ps, 1,020
   * - Global route after repair: setup, hold, congested places
     - +13.7 ps, +8.2 ps, 0
     - +20.7 ps, +8.1 ps, 0
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Extracted (flow): setup, hold
     - +20.4 ps, +6.4 ps
     - +24.3 ps, +8.3 ps
   * - Cells, cell area, routed utilization
     - 52,333, 6,785 um2, 71.55%
     - 53,643, 6,950.9 um2, 72.89%
   * - Hold buffers
     - 2,183, 2.60% of cell area
     - 2,281, 2.76%
   * - SLVT cells
     - 19.7%
     - 19.70%
   * - Trunk wire on M5 and M6
     - 99.35%
     - 100.00% of 6,412 um
   * - SRAM clock advance at SS, at FF
     - −8.2 to 93.0 ps, −5.5 to 57.6 ps
     - −0.2 to 81.3 ps, −0.7 to 52.2 ps
   * - View insertion delay, early and late
     - SS 116.3 and 223.0 ps
     - SS 133.6 and 229.9 ps, TT 103.6 and 177.4 ps, FF 87.4 and 150.4 ps

Placement and repair add 5.4 points of utilization to the floorplan, and
routing 1.5 more. The channels and their mouths routed without congestion,
and the worst setup path is again the tree row's correction into the rule
address registers.

Whole sign-off
--------------

The whole run passed every check that applies, in 36 minutes on four jobs,
and wrote the partition's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 231 s
   PASS  routing      6 of 6 items passed, 1166 s
   PASS  ir           2 of 2 items passed, 1693 s
   PASS  gatesim      24 of 24 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 1974 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=29505 core_area_um2=29365 cell_area_um2=6950.9 power_mw=91.682 setup_slack_ns=0.025323 hold_slack_ns=0.007657
   SIGNOFF PASS set_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - Die area, goal at most 29,600 um2
     - 29,505 um2
   * - Setup slack, hold slack
     - +25.3 ps, +7.7 ps
   * - Clock skew, mean latency at SS, clock slew
     - 16.4 ps, 229.8 ps, 23.0 ps
   * - Power at TT on the workload
     - 91.7 mW, of which 68.6 mW in the macros
   * - Static drop
     - 0.33% (2.34 mV), against the partition's 0.6%
   * - DRC
     - 0 violations on 63 of the die's 315 windows, 48,305 markers of
       the kinds that stock blocks show
   * - Wire
     - 485,881 um on M2 to M6

Not checked
-----------

- The SRAM views are typical only, so every path through a macro is an
  estimate, as sign-off notes.
- DRC ran on sign-off's draws of windows only, listed in
  ``pasiphae_acl-signoff-4.rst`` with the second draw.
- The equivalence check proves 21,919 of 22,081 compare points, and the
  other 162 rest on 20,000 random cycles, as sign-off notes.
