Clock tree, routing and sign-off of set_engine
==============================================

This run takes the placed partition through the clock tree, global and
detailed routing, extraction, GDS and the views for the top, and then
through the whole sign-off. The netlist is the synthesis of the RTL at
commit ``3e1dabb``, as in run 6 of ``set_engine-place-2.rst``. The scripts are
those of commit ``46d25f1``:

.. code-block:: sh

   make -o build/synth/set_engine/synth.v final-set_engine views-set_engine gds-set_engine routed-picture-set_engine
   signoff run signoff/set_engine.toml -j 4 --only slack,electrical --out build/pnr/set_engine/so_slack
   signoff run signoff/set_engine.toml -j 4 --out build/signoff/set_engine

.. image:: set_engine-route-1.png
   :width: 600

Every stage is one session of the router's tool from the database of the
stage before. The clock tree and both routing stages run on eight threads,
the rest on four.

Results
-------

Timing is setup at SS and hold at FF with the long-life derates. The clock
tree and routing stages load both corners as scenes, each with its own
reading of the SDC. Placement figures are on estimated wires, the clock tree
on estimated wires with the built tree, global route on the global routes,
and the final figures on the extracted routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Other figures
   * - Placement (run 7)
     - +21.5 ps
     - not timed
     - 49,159 cells, 6,447 um2, 70.42% utilization
   * - Clock tree, before repair
     - +5.8 ps
     - −35.6 ps
     - mean register clock arrival 214.8 ps at SS
   * - Clock tree, after repair
     - +23.0 ps
     - +8.0 ps
     - 1,099 hold buffers (1.38% of cell area)
   * - Global route, before repair
     - −5.6 ps
     - +1.4 ps
     - no overflow
   * - Global route, after repair
     - +13.7 ps
     - +8.2 ps
     - no overflow
   * - Detailed route
     - 
     - 
     - 0 router violations, 0 wiring faults
   * - Extracted (router's tool)
     - +20.4 ps
     - +6.4 ps
     - 52,333 cells, 6,785 um2, 71.55% utilization
   * - Sign-off, slack
     - +26.0 ps
     - +6.3 ps
     - every mode and corner

Other figures of the routed partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Worst clock-pin slew, both corners
     - 29.6 ps
     - 40 ps
   * - Hold buffers
     - 2,183 cells, 176 um2, 2.60% of cell area
     - under 7%
   * - SLVT cells
     - 10,294 of 52,333 (19.7%)
     - at most 32%
   * - Trunk wire on M5 and M6
     - 99.35% of 6,089 um on 159 nets
     - 100%
   * - SRAM clock advance over the mean register arrival
     - −8.2 to 93.0 ps at SS, −5.5 to 57.6 ps at FF
     - 60 ps at SS planned
   * - Clock insertion in the views (early, late)
     - SS 116.3 and 223.0 ps, TT 90.8 and 171.1 ps, FF 77.2 and 144.1 ps
     -

Worst paths
-----------

The worst setup path at SS is the one that the design review named: the
tree row's syndromes at edge 5 through correction and the level-3 compare
into the rule address and enable registers at edge 6.

.. code-block:: text

   Startpoint: lane_slice[0].u_lane.s5_syndromes[7]$_DFFE_PP_
   Endpoint: lane_slice[0].u_lane.rule_enable[0]$_DFF_P_
                         246.3  246.3   clock network delay (propagated)
        4    3.0   42.4   67.6  314.0 ^ lane_slice[0].u_lane.s5_syndromes[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        8    5.3   32.7   23.5  826.0 v remap39389/Y (NOR2x2_ASAP7_75t_SL)
                              857.5   data arrival time
                              877.9   data required time
                               20.4   slack (MET)

The worst hold path at FF is a scan chain link, whose shift path is timed
in the functional mode too because the flow leaves ``scan_en`` free for the
repairs.

.. code-block:: text

   Startpoint: lane_slice[0].u_lane.s2_node_separators[6]$_DFF_P_
   Endpoint: level2[0].u_node.separators[104]$_DFFE_PP_
    30.8  162.3 v lane_slice[0].u_lane.s2_node_separators[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          155.9   data required time
            6.4   slack (MET)

Diagnosis and fixes
-------------------

The first detailed route left three M4 spacing markers, one between the
backs of each pair of neighbouring rule banks. The macros' M4 obstructions
reach their edges, and the banks stood 20 nm apart, under the 24 nm spacing.
The floorplan now puts one M4 spacing between them before snapping to the
placement grid, and the next route had no marker.

In the first clock trees the macros' clock pins, hung straight on a trunk
net or behind one buffer with a long wire, pulled trunk and pin slews to
50 to 100 ps. Each macro now gets a buffer at the trunk's nearest pin, a
repeater every 40 um at most on M5 and M6 under the trunk rule, and a last
buffer at its pin, and only trunk nets under 30 ps of slew are tapped. The
first clock tree was also built on the fast corner's delays, because the
last library read gives the delays until scenes are defined. The tree is now
built with the slow corner alone and the fast corner is read after it. The
clock gates were sized up from ``ICGx1`` to ``ICGx2``, whose output slew had
been 41 ps.

The first ``--only slack,electrical`` run failed ``electrical`` on
``port_buffers``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 285 s
           fail port_buffers: 219 ports meet logic with no buffer or pad between: cmd_data[0], cmd_data[100], ...
   PASS  slack        36 of 36 items passed, 286 s
   figures: period_ns=0.6896 setup_slack_ns=0.022925 hold_slack_ns=0.008088

Every port now gets a buffer before the placement repairs. The rerun passed
both groups at +26.0 ps of setup and +6.3 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations
     - 3 (M4 spacing between banks)
     - 0
   * - Worst clock slew, placement estimate after the tree
     - 108 ps at an SRAM clock pin
     - within 40 ps
   * - Unbuffered ports
     - 219
     - 0
   * - Sign-off setup, hold
     - +22.9 ps, +8.1 ps
     - +26.0 ps, +6.3 ps

Whole sign-off
--------------

The whole sign-off ran in 36 minutes on four jobs. Every check that applies
passed but ``record``, which found no row for the partition in
``runs/signoff.csv``, since no run had recorded its figures yet.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1548 s
   PASS  drc          3 of 3 items passed, 1957 s
   PASS  lvs          7 of 7 items passed, 167 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  clocks       10 of 10 items passed, 1379 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for set_engine: run once with --record, and commit it
   SIGNOFF FAIL set_engine (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - Setup slack, hold slack
     - +26.0 ps, +6.3 ps
   * - Clock skew, mean latency at SS, clock slew
     - 14.4 ps, 222.9 ps, 22.1 ps
   * - Utilization (cells, taps and macros over the core)
     - 71.55%
   * - Power at TT on the workload
     - 91.0 mW, of which 68.7 mW in the macros
   * - Static drop
     - 0.27% (1.9 mV), against the partition's 0.6%
   * - DRC
     - 0 violations, 46,736 markers of the kinds that stock blocks show
   * - Wire
     - 476,112 um on M2 to M6

The GDS holds the two fakeram macros as empty cells, because the kit has no
layout for them, and the stream step fails on any other cell without a
layout. LVS takes the macros as black boxes at their LEF pins.

A second whole run with ``--record`` wrote the partition's 15 main figures to
``runs/signoff.csv``, the same as the first run's within rounding (power
91.0 mW), so that later runs are held to them. In that run the random bench
run with seed 1 failed on a register read at the top (``read of 000a
returned 820001fc, expected 0 or 820101fc``), and with it ``bench``,
``coverage`` and ``gatesim``. The bench and the top's RTL changed while
that run went on, and the same run had passed in the first. Reruns on the
tree as committed afterwards passed all three:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 94 s
   PASS  coverage     4 of 4 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 569 s

A third whole run, on the frozen RTL (``3b288fe``) and the layout that
``make layout-set_engine`` builds from it, passed every check, ``record``
among them, in 38 minutes on four jobs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1686 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS set_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not checked
-----------

- The SRAM views are typical only, so every path through a macro is an
  estimate, as sign-off notes.
- The SRAM clock advance depends on the trunk nets that lie near each macro.
  Three macros came out under 20 ps at SS, and their inputs rely on hold
  buffers.
- The trunk share counts the via landings at the tree buffers' pins on M2 to
  M4 (0.65% of the trunk wire), which no routing rule can lift to M5.
- The ASAP7 technology LEF has no antenna rules, so the antenna repair has
  nothing to act on and sign-off's antenna check is not applicable.
- The fakeram macros have no layout in the kit, so the GDS holds them as
  empty cells and LVS takes them as black boxes at their LEF pins.
